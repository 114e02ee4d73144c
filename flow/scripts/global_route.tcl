# ==============================================================================
# global_route.tcl  Macro antenna diodes, global route and antenna repair
# ==============================================================================

source flow/scripts/common.tcl

set ::clock_tree_built 1
open_stage 4_1_cts
set_corner_rc

# ------------------------------------------------------------------------------
# Diodes at the macros
# ------------------------------------------------------------------------------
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
