# ============================================================================
# output_framer.f  Sources of the output framer
# ============================================================================
rtl/common/crc16_word.v
rtl/output/output_framer.v
