# ==============================================================================
# bad_clock_tree_late_leaf.tcl  Earliest leaf buffer made the latest
# ==============================================================================
# Sourced by check_clock_tree.tcl after the parasitics are read. The earliest
# leaf buffer (one that drives registers only) is slowed until its earliest
# register arrives 0.5 ns after the latest register of the tree. The spread
# bound must then fail with this buffer named as the latest register's. It
# drives no latest register on the tree as built, so the name shows that the
# failure comes from this change.

proc case_is_leaf {inst} {
    if {$inst eq "NULL" || ![clock_tree::is_repeater $inst]} {
        return 0
    }
    foreach iterm [clock_tree::loads [clock_tree::output_net $inst]] {
        set load [$iterm getInst]
        if {[clock_tree::is_repeater $load] || [clock_tree::is_gate $load] || [[$load getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

set case_network [clock_tree::network]
sta::worst_slack -max
set case_arrivals {}
dict for {domain pins} [dict get $case_network registers] {
    foreach iterm $pins {
        dict set case_arrivals $iterm [clock_tree::arrival $iterm $corner]
    }
}
lassign [clock_tree::spread $case_arrivals] - - - - case_spread - case_latest

set case_leaf NULL
foreach {iterm time} [lsort -real -stride 2 -index 1 $case_arrivals] {
    set driver [[ord::get_db_block] findInst [dict get $case_network driver [$iterm getInst]]]
    if {[case_is_leaf $driver]} {
        set case_leaf $driver
        break
    }
}
if {$case_leaf eq "NULL"} {
    error "case: no leaf buffer found"
}
if {[$case_leaf getName] eq [dict get $case_network driver [$case_latest getInst]]} {
    error "case: the earliest leaf also drives the latest register"
}

foreach iterm [$case_leaf getITerms] {
    if {[$iterm isInputSignal]} {
        set case_from [clock_tree::sta_pin $iterm]
    } elseif {[$iterm isOutputSignal]} {
        set case_to [clock_tree::sta_pin $iterm]
    }
}
set case_edge  [lindex [get_timing_edges -from $case_from -to $case_to] 0]
set case_delay [get_property $case_edge delay_max_rise]
set case_added [expr {$case_spread + 0.5}]
set_assigned_delay -cell -from $case_from -to $case_to -scene $corner [expr {$case_delay + $case_added}]
puts [format "case: leaf %s slowed by %.3f ns (spread %.3f ns plus 0.500 ns)" \
    [clock_tree::unescaped [$case_leaf getName]] $case_added $case_spread]
