# ==============================================================================
# views.tcl  Liberty, abstract, netlists and SPEF of the routed block
# ==============================================================================

source flow/scripts/common.tcl
source flow/scripts/signoff_parasitics.tcl

# One corner a session. With both loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views  $build_dir/views
set design $::env(DESIGN_NAME)
set spef   [corner_file $::env(VIEW_SPEF) $corner]
file mkdir $views

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $build_dir/6_final.odb
set renamed [plain_names]

# The port delays count from the register nearest the mean clock arrival,
# which is picked while the SDC is read, so the extraction comes first, as in
# sign-off. Read after the SDC, the pick lay 22 ps before the mean at both
# corners of release 1.0.
read_signoff_spef $corner $spef

# The SDC's driving cells are skipped while it is read, because
# write_timing_model would count the clock port's driver into every arc. The
# chip level gives its own drivers. Its port loads are held back until the
# model is written, because the model's output arcs would count them twice
# (0.028 ns at the slow corner on m_axis_tdata[0]).
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_load sdc_set_load
set port_loads {}
proc set_load {args} { lappend ::port_loads $args }

set ::clock_tree_built 1
read_sdc flow/constraints/pts_func.sdc

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_load {}
rename sdc_set_load set_load

set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Clock at the registers
# ------------------------------------------------------------------------------
# Latencies are midway between early and late, as the port budgets count
# them. Macro and clock-gate clock pins are left out. report_clock_skew is not
# used, because it counts the clock gates' pins as sinks and reads about
# three times the spread of the registers.
lassign [::clock_arrival::measure core_clk] name latencies means
set times {}
dict for {pin corners} $latencies {
    lappend times [dict get $corners $corner]
}
set times [lsort -real $times]
set stream [open $views/${design}_$corner.clock.txt w]
puts $stream [format "%-8s %-22s %8s %8s %8s %8s %8s" corner name registers min mean max spread]
puts $stream [format "%-8s %-22s %8d %8.3f %8.3f %8.3f %8.3f" $corner [signoff_corner $corner] [llength $times] \
    [sta::time_sta_ui [lindex $times 0]] [mean_clock_arrival core_clk $corner] \
    [sta::time_sta_ui [lindex $times end]] [sta::time_sta_ui [expr {[lindex $times end] - [lindex $times 0]}]]]
close $stream

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Port loads
# The extraction is read again after the loads are set, because a net keeps
# the load that its parasitics were reduced with, and a later set_load
# changes no delay.
foreach load $port_loads {
    set_load {*}$load
}
read_signoff_spef $corner $spef

# ------------------------------------------------------------------------------
# Port paths for the model comparison
# ------------------------------------------------------------------------------
# The worst setup and hold slack of a few port paths, with the constraints as
# read and again without derates, which write_timing_model leaves out of the
# model's arcs.
set compared {s_axis_tdata[0] s_axis_tdata[63] s_axis_tvalid m_axis_tready core_rst_n
              m_axis_tdata[0] m_axis_tdata[63] m_axis_tvalid s_axis_tready scan_out[0]}

proc port_slack {port delay} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths -path_delay $delay -scenes $::corner $side $port] 0]
    if {$path eq ""} {
        error "port [get_full_name $port] has no timed $delay path"
    }
    return [get_property $path slack]
}

set slacks {}
foreach name $compared {
    set port [get_ports $name]
    dict set slacks $name derated [list [port_slack $port max] [port_slack $port min]]
}
unset_timing_derate
foreach name $compared {
    set port [get_ports $name]
    dict set slacks $name nominal [list [port_slack $port max] [port_slack $port min]]
}

set stream [open $views/${design}_$corner.ports.txt w]
puts $stream "# port paths of the block at $corner, slack in ns"
puts $stream [format "mean_clock_arrival %.4f" [mean_clock_arrival core_clk $corner]]
dict for {name kinds} $slacks {
    puts $stream [format "%-18s %9.4f %9.4f %9.4f %9.4f" $name {*}[dict get $kinds derated] {*}[dict get $kinds nominal]]
}
close $stream

# ------------------------------------------------------------------------------
# Abstract, netlists and parasitics
# ------------------------------------------------------------------------------
# Names carry plain slashes here, as in sign-off's SPEF, so that the netlists
# and the SPEF views agree.
file copy -force $spef $views/${design}_$corner.spef

if {$corner eq [lindex $::env(CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $::env(FILL_MASTERS) $views/$design.v
    write_verilog -remove_cells $::env(FILL_MASTERS) -include_pwr_gnd $views/$design.pg.v
}
puts "views of $corner written, $renamed names with plain slashes"
