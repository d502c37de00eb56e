# ============================================================================
# sdram_pins_top.f  Sources of the table store pin harness
# ============================================================================
tb/sdram/sdram_pins_top.v
rtl/clocking/core_clocks.v
rtl/clocking/reset_sync.v
rtl/common/sync_bit.v
rtl/common/flush_handshake.v
rtl/common/dual_clock_fifo.v
rtl/control/qspi_port.v
rtl/sdram/sdram_controller.v
rtl/sdram/table_loader.v
rtl/sdram/table_memory.v
