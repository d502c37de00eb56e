# ============================================================================
# pipe-probe-after-write.sed
# Probe kept after a table write
# ============================================================================
# model: prefetch_pipeline
# expect: victim line is still being filled
s/^  next\.valid := q < QUEUE & a = QUEUE & !completing & !inval & !written;$/  next.valid := q < QUEUE \& a = QUEUE \& !completing \& !inval;/
