# ==============================================================================
# clock_balance.tcl  Clock tree balanced again on global routes
# ==============================================================================
# The tree stage balances its subtrees on placement estimates, which price
# every clock wire alike and know no detour round a macro: in the release 1.1
# run the register arrivals spread by 0.442 ns slow on those estimates, 0.377
# ns on global routes and 0.393 ns on sign-off's extraction. This stage
# places the macro antenna diodes, routes the block globally, times the tree
# on the routes, and resizes the tree's buffers again level by level, in
# rounds, towards the middle of the arrival range (plan section 5.3). It then
# moves the clock pin of a macro whose offset lies outside the window by one
# tree level. Each change is routed again incrementally before the next level
# is timed. The global-route stage routes the block afresh (run D1).

source flow/scripts/common.tcl
source flow/scripts/clock_tree.tcl

set ::clock_tree_built 1
open_stage 4_1_cts
set_corner_rc
set_clock_rc $::env(BALANCE_RC_FILE)

# ------------------------------------------------------------------------------
# Diodes at the macros
# ------------------------------------------------------------------------------
# They are placed here, ahead of the first global route, so that the global
# route stage routes the same placement as this one but for the resized
# buffers.
# check_antennas judges a macro pin only by what its LEF states, so a diode is
# placed beside every macro input that logic drives and beside every cell
# input that a macro output drives. Tied inputs get none, because their tie
# cell stands beside the pin and its diffusion already protects the gate. The
# clock pins get none either, to keep the tree's loads as built.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set tie_masters  [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set halo         [dbu $::env(MACRO_HALO)]
set row_height   [[[lindex [[block] getRows] 0] getSite] getHeight]
set diodes       0

proc add_diode {net x y} {
    global diode_master diodes
    set inst [odb::dbInst_create [block] $diode_master macro_antenna_$diodes]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}

proc net_driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getMaster]
        }
    }
    return NULL
}

foreach macro [macros] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            set driver [net_driver_master $net]
            if {$driver eq "NULL" || [$driver getName] in $tie_masters} {
                continue
            }
            # just outside the halo on the pin edge
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $halo - $row_height}]
            } else {
                set y [expr {[$box yMax] + $halo}]
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
                    lassign [$inst getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "macro antenna diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2    $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3    $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4    $::env(GRT_ADJUSTMENT_UPPER)
set_global_routing_layer_adjustment Metal5    $::env(GRT_ADJUSTMENT_UPPER)
set_global_routing_layer_adjustment TopMetal1 $::env(GRT_ADJUSTMENT_UPPER)

pin_access
global_route -congestion_report_file $reports_dir/balance_congestion.rpt
estimate_parasitics -global_routing
report_clock_arrivals $reports_dir/balance_clock_before.txt

# ------------------------------------------------------------------------------
# Resizing
# ------------------------------------------------------------------------------
set ::skew_budget [dict create slow $::env(CTS_SKEW_SLOW) fast $::env(CTS_SKEW_FAST)]
set root [list [[lindex [[[block] findNet core_clk] getITerms] 0] getInst]]
set lines {}
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
    lappend lines "round $round"
    lappend lines {*}[balance_by_sizing $root $::env(CTS_BALANCE_THRESHOLD) $::env(CTS_WEAKER_SPAN) global_routing $::env(BALANCE_TARGET)]
}

# ------------------------------------------------------------------------------
# Macro clock offsets
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
sta::worst_slack -max
lappend lines "macro clock offsets at the slow corner"
global_route -start_incremental
lappend lines {*}[set_macro_offsets {*}$::env(BALANCE_MACRO_OFFSET) slow]
global_route -end_incremental

set stream [open $reports_dir/balance.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [exec cat $reports_dir/balance.txt]

# Resized buffers may overlap their neighbours. Legalising them moves a few
# cells, whose nets are routed again, so that the arrivals reported below are
# those of routes that cover every pin.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/balance_congestion_legal.rpt
check_placement -verbose
global_connect

# Arrivals after the resizing, on the routes as saved
estimate_parasitics -global_routing
report_clock_arrivals $reports_dir/balance_clock_after.txt
puts "before"
puts [exec cat $reports_dir/balance_clock_before.txt]
puts "after"
puts [exec cat $reports_dir/balance_clock_after.txt]

set counts [cell_counts]
report_cell_counts $counts $reports_dir/balance_cells.txt "Design after the clock tree is balanced on global routes"

save_stage 4_2_balance
