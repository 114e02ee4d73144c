# ==============================================================================
# cts.tcl  Clock tree, post-tree timing repair and legalisation
# ==============================================================================

source flow/scripts/common.tcl

open_stage 3_place

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The kit's Liberty limits every net to a fanout of 8, clock nets included, so
# leaf clusters hold at most 8 sinks and the root gets a buffer every
# CTS_BUF_DISTANCE. The RTL's own sg13g2_slgcp_1 gates (the eight macros with
# their capture registers, the CFAR and each lane) stay where they are and get
# a subtree each.
repair_clock_inverters

clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -repair_clock_nets

report_cts -out_file $reports_dir/cts.txt

detailed_placement

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# exists only now. The SDC is read again with the tree marked built, so that
# it propagates the clock and takes a reference register for every port delay.
set ::clock_tree_built 1
read_constraints
set_corner_rc
estimate_parasitics -placement

set stream [open $reports_dir/cts_clock.txt w]
foreach scene $::env(CORNERS) {
    puts $stream [format "%-6s mean clock arrival %6.3f ns" $scene [mean_clock_arrival core_clk $scene]]
}
close $stream
foreach scene $::env(CORNERS) {
    report_clock_latency -clocks core_clk -scenes $scene -digits 3 >> $reports_dir/cts_clock.txt
    report_clock_skew -setup -scenes $scene -digits 3 >> $reports_dir/cts_clock.txt
    report_clock_skew -hold  -scenes $scene -digits 3 >> $reports_dir/cts_clock.txt
}

proc report_slack {file title} {
    set stream [open $file a]
    puts $stream $title
    foreach scene $::env(CORNERS) {
        puts $stream [format "  %-6s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %9.3f ns" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    close $stream
}

set summary $reports_dir/cts_timing.txt
file delete $summary
report_slack $summary "after the tree, before repair"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup first, then hold at both corners. Hold already carries 0.05 ns of
# uncertainty from the SDC, and HOLD_SLACK_MARGIN adds a little on top for the
# step from estimated to extracted parasitics.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

global_connect

estimate_parasitics -placement
report_slack $summary "after setup and hold repair"
puts [exec cat $summary]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $reports_dir/cts_setup_slow.txt
foreach scene $::env(CORNERS) {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $reports_dir/cts_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_drv.txt

set counts [cell_counts]
report_cell_counts $counts $reports_dir/cts_cells.txt "Design after the clock tree and repair"

save_stage 4_1_cts
