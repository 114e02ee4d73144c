# ==============================================================================
# floorplan_wrong_aspect.mk  Floorplan settings with a wrong aspect
# ==============================================================================
# The settings of flow/config.mk that the floorplan check reads, with the
# core at 1.2:1 instead of 1.4:1, so the check must fail on it.

export CORE_UTILIZATION        = 52
export CORE_WIDTH_TO_HEIGHT    = 1.2
export MACRO_HALO              = 10
export MIN_ROUTING_LAYER       = Metal2
export MAX_ROUTING_LAYER       = TopMetal1
export SCAN_CHAINS             = 8
