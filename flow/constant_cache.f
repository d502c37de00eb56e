# ============================================================================
# constant_cache.f  Sources of the sector constant cache
# ============================================================================
rtl/constants/constant_cache.v
rtl/constants/constant_cache_skid.v
