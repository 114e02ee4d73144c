# ==============================================================================
# repair_timing.tcl  Setup repair with ideal clocks
# ==============================================================================

source flow/scripts/common.tcl

open_stage 3_3_repair_design

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Clocks are still ideal, so only setup is repaired here. Hold is repaired
# once the clock tree is built.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

save_stage 3_4_repair_timing
