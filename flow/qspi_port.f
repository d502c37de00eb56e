# ============================================================================
# qspi_port.f  Sources of the quad-SPI register and table port
# ============================================================================
rtl/clocking/reset_sync.v
rtl/common/sync_bit.v
rtl/control/qspi_port.v
