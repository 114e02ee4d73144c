# ==============================================================================
# detail_route.tcl  Detailed route and antenna repair on the routed design
# ==============================================================================

source flow/scripts/common.tcl

set ::clock_tree_built 1
open_stage 5_2_fill

if {![grt::have_routes]} {
    error "the database holds no global route"
}

# TopMetal2 belongs to the chip, so nothing is routed above TopMetal1.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set route_arguments [list \
    -output_drc           $reports_dir/drt_drc.rpt \
    -output_maze          $build_dir/logs/drt_maze.log \
    -droute_end_iter      $::env(DRT_END_ITERATION) \
    -drc_report_iter_step 5 \
    -verbose 1]

detailed_route {*}$route_arguments

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The fill leaves no room for a diode, so each round takes the fill out,
# repairs, fills again and routes what moved.
set rounds 0
while {$rounds < $::env(DRT_ANTENNA_ROUNDS) && [check_antennas] > 0} {
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 1
    filler_placement $::env(FILL_MASTERS)
    global_connect
    detailed_route {*}$route_arguments
    incr rounds
}

save_stage 5_3_drt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# The database is saved first, so that a routed design with markers or open
# nets is still there to be judged.
check_antennas -report_file $reports_dir/drt_antennas.txt
check_placement -verbose

set markers 0
if {[file exists $reports_dir/drt_drc.rpt]} {
    set markers [regexp -all -line {^violation type} [exec cat $reports_dir/drt_drc.rpt]]
}
puts "router DRC markers: $markers"
puts "all nets routed: [design_is_routed -verbose]"

report_wire_length -detailed_route -summary > $reports_dir/drt_wire_length.txt
report_design_area
