# ============================================================================
# bank-down-not-closed.sed
# Port that is not locked is not closed with the other
# ============================================================================
# model: bank_messages.links
# expect: deadlock
/procedure close_to/,/^end;/{
  s/^    if q != p & port\[q\]\.link = Unlocked then$/    if q != p \& port[q].link = Unlocked \& false then/
}
