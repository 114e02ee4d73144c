# ==============================================================================
# global_place.tcl  Global placement
# ==============================================================================

source flow/scripts/common.tcl

open_stage 2_5_region

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Timing-driven, because the worst paths were weak drivers on nets that cross
# the claim-loop region's edge. It takes four times as long and leaves the
# repair stages little to do.
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# ------------------------------------------------------------------------------
# Claim-loop region
# ------------------------------------------------------------------------------
set region  [[block] findRegion claim_loop]
set box     [lindex [$region getBoundaries] 0]
set inside  0
set members [[[block] findGroup claim_loop] getInsts]
foreach inst $members {
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        incr inside
    }
}
set others 0
foreach inst [[block] getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            incr others
        }
    }
}
puts [format "claim-loop region: %d of %d cells inside, %d other cells inside" $inside [llength $members] $others]

save_stage 3_1_global_place
