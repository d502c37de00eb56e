# ============================================================================
# table_memory.sdc  Out-of-context clocks of the table store
# ============================================================================
create_clock -period 7.519  [get_ports sdram_clock]
create_clock -period 7.519  [get_ports fit_clock]
create_clock -period 14.925 [get_ports qspi_sck]
