# ============================================================================
# pipe-probe-on-pop.sed
# Probe kept in the cycle a read leaves
# ============================================================================
# model: prefetch_pipeline
# expect: slot attached to a read that has gone
s/^  next\.valid := q < QUEUE & a = QUEUE & !completing & !inval & !written;$/  next.valid := q < QUEUE \& a = QUEUE \& !inval \& !written;/
