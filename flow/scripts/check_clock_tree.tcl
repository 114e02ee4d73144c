# ==============================================================================
# check_clock_tree.tcl  Clock tree report and bounds at one corner
# ==============================================================================

source flow/scripts/common.tcl
source flow/scripts/signoff_parasitics.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/clock_tree.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set started [clock seconds]

# ------------------------------------------------------------------------------
# Database, constraints and parasitics
# ------------------------------------------------------------------------------
# One corner a session, as sign-off times them.
set corner   [setting CLOCK_TREE_CORNER [lindex $::env(CORNERS) 0]]
set odb      [setting CLOCK_TREE_ODB $build_dir/6_final.odb]
set sdc      [setting CLOCK_TREE_SDC flow/constraints/pts_func.sdc]
set spef     [setting CLOCK_TREE_SPEF ""]
set estimate [setting CLOCK_TREE_ESTIMATE placement]
set case     [setting CLOCK_TREE_CASE ""]
set rc_file  [setting CLOCK_TREE_RC_FILE ""]
set report   [setting CLOCK_TREE_REPORT $reports_dir/clock_tree_$corner.txt]
foreach file [list $odb $sdc] {
    if {![file exists $file]} {
        error "$file not found"
    }
}
if {$estimate ni {placement global_routing}} {
    error "CLOCK_TREE_ESTIMATE is $estimate, not placement or global_routing"
}

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $odb
set ::clock_tree_built 1
set ::env(SDC_FILE) $sdc
read_constraints

# A SPEF path may hold CORNER, which stands for sign-off's corner name.
if {$spef ne ""} {
    set file [corner_file $spef $corner]
    set renamed [plain_names]
    set annotation [read_signoff_spef $corner $file]
    set parasitics "SPEF $file ([dict get $annotation nets] nets, every loaded driver annotated, $renamed names with plain slashes)"
    set routed 1
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_corner_rc $corner
    if {$rc_file ne ""} {
        set_clock_rc $rc_file $corner
    }
    estimate_parasitics -$estimate
    set parasitics "[string map {_ " "} $estimate] estimate, RC scaled as sign-off extracts it"
    if {$rc_file ne ""} {
        append parasitics ", layer RC of $rc_file"
    }
    set routed 0
}

# A bad input of the check's own test changes the design here.
if {$case ne ""} {
    source $case
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set header [list "Clock tree of $odb at $corner ([signoff_corner $corner])"]
lappend header [format "  %-14s %s" constraints $sdc]
lappend header [format "  %-14s %s" parasitics $parasitics]
lappend header [format "  %-14s %s" clock "$clock_tree::clock, propagated, arrivals midway between early and late"]
if {$case ne ""} {
    lappend header [format "  %-14s %s" "bad input" $case]
}

set failed [clock_tree::report $corner $report $header $routed]
puts "clock tree report of $corner written to $report in [expr {[clock seconds] - $started}] s"
if {[llength $failed]} {
    error "clock tree at $corner: [llength $failed] bounds failed"
}
