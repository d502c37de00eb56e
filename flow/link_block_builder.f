# ============================================================================
# link_block_builder.f  Sources of the receiver's block builder
# ============================================================================
rtl/link/link_block_builder.v
