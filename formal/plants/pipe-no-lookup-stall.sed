# ============================================================================
# pipe-no-lookup-stall.sed
# Lookup overlaps the action stage
# ============================================================================
# model: prefetch_pipeline
# expect: slot overwritten while a group uses it
s/^  next\.valid := q < QUEUE & a = QUEUE & !completing & !inval & !written;$/  next.valid := q < QUEUE \& !completing \& !inval \& !written;/
