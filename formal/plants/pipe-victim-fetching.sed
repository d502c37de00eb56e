# ============================================================================
# pipe-victim-fetching.sed
# Miss evicts a line that is still being filled
# ============================================================================
# model: prefetch_pipeline
# expect: victim line is still being filled
s/^        next\.victim := usable\[pick_line\];$/        next.victim := true;/
