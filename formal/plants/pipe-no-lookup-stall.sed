# ============================================================================
# pipe-no-lookup-stall.sed
# Lookup overlaps the action stage
# ============================================================================
# model: prefetch_pipeline
# expect: slot overwritten while a group uses it
s/^  if q < QUEUE & a = QUEUE & !completing then$/  if q < QUEUE \& !completing then/
