# ============================================================================
# pipe-release-late-fill.sed
# Release leaves a late-filled line fetching
# ============================================================================
# model: prefetch_pipeline.resets
# expect: invariant "fetching lines have a read or a late write" failed
s/^    if filled_drop | (releasing & line\[filled_line\]\.bank = inval_bank) then$/    if filled_drop then/
s/^      line\[filled_line\]\.state := Valid;$/      if !(releasing \& line[filled_line].bank = inval_bank) then line[filled_line].state := Valid; end;/
