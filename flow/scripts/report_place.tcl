# ==============================================================================
# report_place.tcl  Checks and reports of the placed design
# ==============================================================================
# Sourced by detail_place.tcl with the placed database open.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraint coverage
# ------------------------------------------------------------------------------
# Any unconstrained endpoint, unclocked register, clock conflict or loop stops
# the flow.
tee -variable findings -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set stream [open $reports_dir/check_setup.txt w]
puts -nonewline $stream $findings
close $stream
if {[string trim $findings] ne ""} {
    puts $findings
    error "check_setup found unconstrained or inconsistent timing, see $reports_dir/check_setup.txt"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set claim_flops {}
foreach path [unit_paths pts_claim_table] {
    lappend claim_flops {*}[get_cells -filter "ref_name =~ sg13g2_sdf*" $path/*]
}

set summary [open $reports_dir/place_timing.txt w]
foreach scene {slow fast} {
    puts $summary [format "%-6s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene]]
}
close $summary
puts [exec cat $reports_dir/place_timing.txt]

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $reports_dir/place_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports_dir/place_hold_fast.txt
# The loop starts at the claim index and at the entries, so the worst path
# into the tables' registers is reported, then the worst between entries.
set stream [open $reports_dir/place_claim_loop.txt w]
foreach scene {slow fast} {
    set path [lindex [find_timing_paths -path_delay max -scenes $scene -to $claim_flops] 0]
    puts $stream [format "%-6s claim-table endpoints: worst slack %8.3f ns" $scene [get_property $path slack]]
}
close $stream
report_checks -path_delay max -scenes slow -to $claim_flops -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 >> $reports_dir/place_claim_loop.txt
report_checks -path_delay max -scenes slow -from $claim_flops -to $claim_flops -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 >> $reports_dir/place_claim_loop.txt
report_checks -path_delay max -scenes fast -to $claim_flops -format full_clock_expanded \
    -digits 3 >> $reports_dir/place_claim_loop.txt
puts [exec head -2 $reports_dir/place_claim_loop.txt]

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------
set counts [cell_counts]
report_cell_counts $counts $reports_dir/place_cells.txt "Placed design"
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set stream [open $reports_dir/place_cells.txt a]
puts $stream [format "  %-30s %12.2f %%" "utilisation" \
    [expr {100.0 * ([dict get $counts cell_area] + [dict get $counts macro_area]) / $core_area}]]
close $stream
report_design_area

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
write_def $build_dir/3_place.def
exec $::env(PYTHON_EXE) flow/scripts/layout_image.py $build_dir/3_place.def $reports_dir/3_place.png \
    $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) >& $build_dir/logs/layout_image.log
