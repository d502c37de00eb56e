# ============================================================================
# bank-stalled-port.sed
# Locked port that stops inside an event is never retrained
# ============================================================================
# model: bank_messages.links
# expect: deadlock
/rule "scheduler retrains port holding the swap"/,/==>/{
  s/^    drain = DrainEvent & port\[p\]\.link != Unlocked & port\[p\]\.stopped$/    false \& drain = DrainEvent \& port[p].link != Unlocked \& port[p].stopped/
}
