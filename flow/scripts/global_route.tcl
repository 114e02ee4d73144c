# ==============================================================================
# global_route.tcl  Global route, hold repair and antenna repair
# ==============================================================================

source flow/scripts/common.tcl

set ::clock_tree_built 1
open_stage 4_2_balance
set_corner_rc

# ------------------------------------------------------------------------------
# Routing settings
# ------------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2    $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3    $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4    $::env(GRT_ADJUSTMENT_UPPER)
set_global_routing_layer_adjustment Metal5    $::env(GRT_ADJUSTMENT_UPPER)
set_global_routing_layer_adjustment TopMetal1 $::env(GRT_ADJUSTMENT_UPPER)

# The block is routed afresh. The balance stage's saved routes had been
# routed again incrementally 22 times round each other, and detailed route
# on them needed 30 passes and 9,708 s (run R1.1.1, 1,788 markers after pass
# 5); on a fresh route of the same placement and tree it had 40 markers
# after pass 5 (run D1). A fresh route can move a clock net away from the
# route that the tree was balanced on (runs K12 and K14); on run K21 it kept
# the spread (0.296 against 0.304 ns slow, fitted clock RC), and the ECO
# stage sizes the tree again on the extraction.
foreach net [[block] getNets] {
    $net clearGuides
}
grt::clear
global_route -congestion_report_file $reports_dir/grt_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# Routed wires move a few hold endpoints below zero, mostly on scan inputs and
# macro inputs. Only hold is repaired here, and the moved cells are routed
# again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/grt_congestion_hold.rpt
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS)
check_placement -verbose
global_connect
check_antennas -report_file $reports_dir/grt_antennas.txt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing

set summary [open $reports_dir/grt_timing.txt w]
foreach scene $::env(CORNERS) {
    puts $summary [format "%-6s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %9.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $summary
puts [exec cat $reports_dir/grt_timing.txt]

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $reports_dir/grt_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports_dir/grt_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/grt_drv.txt
report_wire_length -global_route -summary > $reports_dir/grt_wire_length.txt

save_stage 5_1_grt
