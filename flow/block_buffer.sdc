# ============================================================================
# block_buffer.sdc  Out-of-context clocks of one block buffer
# ============================================================================
create_clock -period 10.00 [get_ports clock]
create_clock -period  6.25 [get_ports port_clock]
