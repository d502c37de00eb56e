# ============================================================================
# block_buffer.f  Sources of one block buffer
# ============================================================================
rtl/common/sync_bit.v
rtl/top/block_buffer.v
