# ==============================================================================
# floorplan_wrong_outline.mk  Floorplan settings with another outline
# ==============================================================================
# The settings of flow/config.mk that the floorplan check reads, with the
# outline that a netlist's own area gave before the outline was fixed
# (2,368.32 x 1,697.22 um), so the check must fail on it.

export DIE_AREA                = 0 0 2368.32 1697.22
export CORE_AREA               = 10.08 11.34 2358.24 1685.88
export MACRO_HALO              = 10
export MIN_ROUTING_LAYER       = Metal2
export MAX_ROUTING_LAYER       = TopMetal1
export SCAN_CHAINS             = 8
