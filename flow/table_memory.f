# ============================================================================
# table_memory.f  Sources of the constant table store
# ============================================================================
rtl/clocking/reset_sync.v
rtl/common/sync_bit.v
rtl/common/flush_handshake.v
rtl/common/dual_clock_fifo.v
rtl/sdram/sdram_controller.v
rtl/sdram/table_loader.v
rtl/sdram/table_memory.v
