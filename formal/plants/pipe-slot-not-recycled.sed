# ============================================================================
# pipe-slot-not-recycled.sed
# Only empty slots are granted
# ============================================================================
# model: prefetch_pipeline
# expect: deadlock
s/^  return slot\[k\]\.users = 0 & !taken\[k\] & slot\[k\]\.state != Filling$/  return slot[k].state = Empty \& !taken[k]/
