# ============================================================================
# record_fifo.f  Sources of the record FIFO from fit to tx
# ============================================================================
rtl/common/sync_bit.v
rtl/common/flush_handshake.v
rtl/common/dual_clock_fifo.v
flow/record_fifo.v
