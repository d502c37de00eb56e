# ============================================================================
# pipe-attach-leaving.sed
# Lookup attaches to a read that leaves the queue
# ============================================================================
# model: prefetch_pipeline
# expect: slot attached to a read that has gone
s/^  if probe\.valid & q < QUEUE & a = QUEUE & !completing then$/  if probe.valid \& q < QUEUE \& a = QUEUE then/
