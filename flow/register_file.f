# ============================================================================
# register_file.f  Sources of the host register file
# ============================================================================
rtl/common/sync_bit.v
rtl/control/counter_bank.v
rtl/control/register_file.v
