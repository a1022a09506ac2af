# ------------------------------------------------------------------
# bad_floorplan.mk
# Flow settings that break the floorplan targets
# ------------------------------------------------------------------

export TARGET_UTILIZATION = 60
export TARGET_ASPECT      = 1.0
export SCAN_CHAINS        = 2
export MAX_ROUTING_LAYER  = M9
export IO_PLACER_V        = M5 M9
export FROZEN_CORE_SIZE   = 611.280 122.040
