# ============================================================================
# record_fifo.sdc  Out-of-context clocks of the record FIFO
# ============================================================================
create_clock -period 7.519 [get_ports write_clock]
create_clock -period 6.250 [get_ports read_clock]
