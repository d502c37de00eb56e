# ============================================================================
# sector_scheduler.f  Sources of the sector scheduler
# ============================================================================
rtl/scheduler/sector_scheduler.v
