# ==============================================================================
# cts.tcl  Clock tree, post-tree timing repair and legalisation
# ==============================================================================

source flow/scripts/common.tcl
source flow/scripts/clock_tree.tcl

open_stage 3_place

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock cells on their loads' side of a macro
# ------------------------------------------------------------------------------
# The tree builder places a buffer where its topology puts it and legalising
# then takes it to the nearest free row, which can be on the far side of a
# macro: in run T8 the upper levels of the gated subtrees of the spectrum
# buffers sat in the channel above their macro while all their registers sit
# along the macro's pin edge below it. With Metal4, Metal5 and TopMetal1
# blocked over the macros, global route took each such net round the 784 um
# macro (up to 0.36 pF), and fast-corner hold fell to -1.2 ns.
# A cell that a macro separates from most of its loads, or that stands in a
# macro's halo, goes to the row just outside the macro on its loads' side. One
# with loads on both sides stays: sent to the spine, the branches of run T9
# spread their registers' arrivals by 1.08 ns. The passes repeat, so that a
# move walks up the tree to the clock gate, which is put on its registers'
# side before the tree is built.
proc clock_buffers {} {
    set found {}
    foreach inst [[block] getInsts] {
        set net [output_net $inst]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [is_clock_repeater $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc loads_side_of_macros {insts} {
    set halo       [dbu $::env(MACRO_HALO)]
    set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
    set moved      0
    set blocks     [macros]
    foreach inst $insts {
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        set load_y {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] valid x y
                lappend load_y $y
            }
        }
        if {![llength $load_y]} {
            continue
        }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        foreach macro $blocks {
            set box [$macro getBBox]
            if {$x + $width < [$box xMin] - $halo || $x > [$box xMax] + $halo} {
                continue
            }
            set low    [expr {[$box yMin] - $halo}]
            set high   [expr {[$box yMax] + $halo}]
            set below  0
            set above  0
            foreach value $load_y {
                if {$value < $low} {
                    incr below
                } elseif {$value > $high} {
                    incr above
                }
            }
            set inside [expr {$y + $row_height > $low && $y < $high}]
            if {($inside || $y >= $high) && $below > $above} {
                $inst setLocation $x [expr {$low - $row_height}]
            } elseif {($inside || $y < $low) && $above > $below} {
                $inst setLocation $x $high
            } else {
                continue
            }
            $inst setPlacementStatus PLACED
            incr moved
            break
        }
    }
    return $moved
}

proc trees_beside_macros {insts} {
    set total 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        set moved [loads_side_of_macros $insts]
        incr total $moved
        if {!$moved} {
            break
        }
    }
    return $total
}

# ------------------------------------------------------------------------------
# Clock gates beside their loads
# ------------------------------------------------------------------------------
# Each gate goes to the centroid of its sink pins and is legalised there, so
# that its subtree starts in the middle of its registers rather than beside
# the enable logic. The lane gates sat up to 470 um and the CFAR gate 670 um
# from their sinks.
foreach gate [clock_gates] {
    set sinks [[[$gate findITerm GCLK] getNet] getITerms]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm $sinks {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] valid x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $gate setPlacementStatus PLACED
}
puts "clock gates moved to their registers' side of a macro: [loads_side_of_macros [clock_gates]]"

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Built from the leaves up (doc/plan.rst, section 5.3). Every level groups its
# loads by location into clusters of at most CTS_CLUSTER_SIZE, the kit's
# fanout limit, and puts a buffer in the middle of each cluster's extent. A
# gated subtree ends in a buffer after its gate, whose own output cannot
# drive the subtree within the slew limit. The macro's clock pin is taken
# from that buffer's net, two levels above its registers, so that it is
# clocked early. The subtrees then join the trunk at the depth that balances
# them, and the trunk runs from the root to the clock port through
# repeaters.
set cluster_size        $::env(CTS_CLUSTER_SIZE)
set leaf_cell           $::env(CTS_LEAF_CELL)
set inner_cell          $::env(CTS_INNER_CELL)
set trunk_cell          $::env(CTS_TRUNK_CELL)
set ::clock_tree_cells   0
set ::clock_tree_masters {}

# depth of each subtree root in buffer levels above its registers
set roots {}

foreach gate [clock_gates] {
    set net       [[$gate findITerm GCLK] getNet]
    set registers {}
    set macro_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
        } else {
            lappend registers $iterm
        }
    }
    lassign [tree_levels $registers $cluster_size] levels top
    foreach iterm $macro_pins {
        $iterm disconnect
    }
    set after_gate [clock_buffer $::env(CTS_GATE_BUFFER) $top]
    foreach iterm $macro_pins {
        $iterm connect [output_net $after_gate]
    }
    $gate setLocation {*}[$after_gate getLocation]
    dict lappend roots [expr {$levels + $::env(CTS_GATE_LEVELS)}] [$gate findITerm CLK]
}

set registers {}
foreach iterm [[[block] findNet core_clk] getITerms] {
    if {![$iterm isOutputSignal] && ![string match */u_clock_gate/u_gate [[$iterm getInst] getName]]} {
        lappend registers $iterm
    }
}
lassign [tree_levels $registers $cluster_size $::env(CTS_UNGATED_LEVELS) $::env(CTS_UNGATED_SPANS)] levels top
dict lappend roots $levels {*}$top

# Trunk levels. The loads of each depth are grouped, and the next depth's
# roots join the buffers so made, until one root is left.
set depth [tcl::mathfunc::min {*}[dict keys $roots]]
set loads [dict get $roots $depth]
while {[llength $loads] > 1 || $depth < [tcl::mathfunc::max {*}[dict keys $roots]]} {
    set loads [tree_level $loads $trunk_cell $cluster_size]
    incr depth
    if {[dict exists $roots $depth]} {
        lappend loads {*}[dict get $roots $depth]
    }
}
set root [[lindex $loads 0] getInst]
if {![is_clock_repeater $root]} {
    set root [clock_buffer $trunk_cell $loads]
}
set repeaters [trunk_repeaters $root $trunk_cell $::env(CTS_TRUNK_SPACING)]

puts "clock tree: [expr {$depth + $repeaters + 1}] levels from the port, $::clock_tree_cells buffers"
dict for {cell count} $::clock_tree_masters {
    puts [format "  %-16s %6d" $cell $count]
}

puts "tree buffers moved beside their loads: [trees_beside_macros [clock_buffers]]"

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

# ------------------------------------------------------------------------------
# Gated subtrees raised where their registers are late
# ------------------------------------------------------------------------------
set raise_log $reports_dir/cts_raise.txt
set stream [open $raise_log w]
puts $stream "gated subtrees against the ungated registers, slow corner, placement estimate"
puts $stream [join [raise_late_subtrees slow] "\n"]
close $stream
puts [exec cat $raise_log]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Subtrees balanced by sizing
# ------------------------------------------------------------------------------
set balance_log $reports_dir/cts_balance.txt
set stream [open $balance_log w]
set ::skew_budget [dict create slow $::env(CTS_SKEW_SLOW) fast $::env(CTS_SKEW_FAST)]
puts $stream [join [balance_by_sizing [list [[lindex [[[block] findNet core_clk] getITerms] 0] getInst]] \
    $::env(CTS_BALANCE_THRESHOLD) $::env(CTS_WEAKER_SPAN)] "\n"]
close $stream
puts [exec cat $balance_log]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# The spread of the register arrivals is measured directly, because
# report_clock_skew counts the uncertainty and derates of the worst pair.
report_clock_arrivals $reports_dir/cts_clock.txt
puts [exec cat $reports_dir/cts_clock.txt]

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
repair_timing -setup -setup_margin $::env(CTS_SETUP_SLACK_MARGIN) -verbose

# A second pass without buffering follows the removal of any buffer chain.
source flow/scripts/buffer_chains.tcl
if {[remove_buffer_chains $::env(BUFFER_CHAIN_LENGTH)]} {
    repair_timing -setup -setup_margin $::env(CTS_SETUP_SLACK_MARGIN) -skip_buffering -verbose
}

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
