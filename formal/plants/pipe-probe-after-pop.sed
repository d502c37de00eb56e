# ============================================================================
# pipe-probe-after-pop.sed
# Probe kept in the cycle after a read leaves
# ============================================================================
# model: prefetch_pipeline
# expect: invariant "one line per set" failed
s/^  written := a < QUEUE | popped | releasing;$/  written := a < QUEUE | releasing;/
