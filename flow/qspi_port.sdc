# ============================================================================
# qspi_port.sdc  Out-of-context clocks of the quad-SPI port
# ============================================================================
create_clock -period 14.925 [get_ports qspi_sck]
create_clock -period 7.519  [get_ports fit_clock]
