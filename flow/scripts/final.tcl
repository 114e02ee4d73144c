# ==============================================================================
# final.tcl  Final database, DEF, netlist, parasitics and reports
# ==============================================================================

source flow/scripts/common.tcl

set ::clock_tree_built 1
open_stage 5_5_hold

global_connect
save_stage 6_final

# The database and the DEF are written ahead of extraction, because
# extract_parasitics drops the router's patches.
write_def $build_dir/6_final.def

set physical_only {}
foreach master $::env(FILL_MASTERS) {
    lappend physical_only $master
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The nominal extraction stays in 6_final.spef. The corner files carry the
# maximum RC at the slow corner and the minimum RC at the fast corner, as
# sign-off extracts them, and the reports below read those.
write_corner_spefs $build_dir/6_final
read_corner_spefs  $build_dir/6_final

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set summary [open $reports_dir/final_timing.txt w]
foreach scene $::env(CORNERS) {
    puts $summary [format "%-6s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %9.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $summary
puts [exec cat $reports_dir/final_timing.txt]

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $reports_dir/final_setup_slow.txt
foreach scene $::env(CORNERS) {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $reports_dir/final_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_drv.txt

set stream [open $reports_dir/final_clock.txt w]
foreach scene $::env(CORNERS) {
    puts $stream [format "%-6s mean clock arrival %6.3f ns" $scene [mean_clock_arrival core_clk $scene]]
}
close $stream
foreach scene $::env(CORNERS) {
    report_clock_latency -clocks core_clk -scenes $scene -digits 3 >> $reports_dir/final_clock.txt
    report_clock_skew -setup -scenes $scene -digits 3 >> $reports_dir/final_clock.txt
}

# claim loop, worst path into the tables at each corner
set claim_flops {}
foreach path [unit_paths pts_claim_table] {
    lappend claim_flops {*}[get_cells -filter "ref_name =~ sg13g2_sdf*" $path/*]
}
set stream [open $reports_dir/final_claim_loop.txt w]
foreach scene $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay max -scenes $scene -to $claim_flops] 0]
    puts $stream [format "%-6s claim-table endpoints: worst slack %8.3f ns" $scene [get_property $path slack]]
}
close $stream
report_checks -path_delay max -scenes slow -to $claim_flops -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 >> $reports_dir/final_claim_loop.txt

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------
# Filler cells are counted as logic by cell_counts, so their area is given
# apart.
set counts [cell_counts]
report_cell_counts $counts $reports_dir/final_cells.txt "Routed design"

set fill_count 0
set fill_area  0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::env(FILL_MASTERS)} {
        incr fill_count
        set fill_area [expr {$fill_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set stream [open $reports_dir/final_cells.txt a]
puts $stream [format "  %-30s %12s" "filler cells" $fill_count]
puts $stream [format "  %-30s %12.1f" "filler area (um2)" $fill_area]
close $stream
report_design_area
