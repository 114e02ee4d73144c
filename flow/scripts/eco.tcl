# ==============================================================================
# eco.tcl  Timing and electrical repair on the routed database
# ==============================================================================

source flow/scripts/common.tcl
source flow/scripts/clock_tree.tcl

set ::clock_tree_built 1
open_stage 5_3_drt

if {![grt::have_routes]} {
    error "the database holds no global route"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set eco_dir $build_dir/eco
set ::skew_budget [dict create slow $::env(CTS_SKEW_SLOW) fast $::env(CTS_SKEW_FAST)]
file mkdir $eco_dir
set steps_file   $reports_dir/eco_steps.txt
set figures_file $reports_dir/eco_figures.txt
file delete $steps_file $figures_file

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc timed {round name script} {
    set start [clock milliseconds]
    uplevel 1 $script
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set stream [open $::steps_file a]
    puts $stream [format "round %d  %-28s %8.1f s" $round $name $seconds]
    close $stream
    puts [format "eco round %d: %s took %.1f s" $round $name $seconds]
}

# Extraction rewrites the routed wires and drops the router's patches, so it
# runs in a session of its own on the saved database.
proc extract_round {odb prefix} {
    set script [join [list \
        "source flow/scripts/common.tcl" \
        "read_db $odb" \
        "write_corner_spefs $prefix"] "\n"]
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) << $script \
        > $prefix.log 2>@1
    read_corner_spefs $prefix

    # The resizer puts its own estimate in place of the extraction on every
    # net that it evaluates, so the extraction serves the figures between
    # rounds and the repairs see Steiner trees with the corner RC. Estimates
    # from the incremental global route stopped the repair on R2 (RSZ-0074, a
    # route that reached one of a net's two pins).
    set_corner_rc
    est::set_parasitics_src placement
}

# A port that switches must meet a buffer on the inside. The clock has its
# tree, and a diode on a port net is not logic.
proc unbuffered_ports {} {
    set found {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "core_clk"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            set cell [get_lib_cells -quiet */[$master getName]]
            if {$cell eq "" || ![[lindex $cell 0] is_buffer]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

# The port keeps its net, and every cell pin on it moves to a new net on the
# other side of the buffer. insert_buffer -net would leave an output port on
# the driver's side with the buffer hanging from it.
proc buffer_port {bterm name} {
    set net    [$bterm getNet]
    set inner  [odb::dbNet_create [block] ${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)] $name]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    set core [[block] getCoreArea]
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The markers over the macros come from the floorplan, not from this stage,
# so markers are counted inside and outside the macro outlines with halo.
proc marker_counts {file} {
    set boxes {}
    set halo [dbu $::env(MACRO_HALO)]
    foreach inst [macros] {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set inside 0
    set outside 0
    if {[file exists $file]} {
        set text [exec cat $file]
        foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
            set x [dbu [expr {($x0 + $x1) / 2.0}]]
            set y [dbu [expr {($y0 + $y1) / 2.0}]]
            set over 0
            foreach box $boxes {
                lassign $box xl yl xh yh
                if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
                    set over 1
                    break
                }
            }
            incr [expr {$over ? "inside" : "outside"}]
        }
    }
    return [list $inside $outside]
}

proc violation_count {kind} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -no_line_splits
    set text [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)$} $text]
}

proc report_figures {round title} {
    set stream [open $::figures_file a]
    puts $stream "round $round, $title"
    foreach scene $::env(CORNERS) {
        puts $stream [format "  %-6s setup WNS %8.3f ns  TNS %9.3f ns  hold WNS %8.3f ns  TNS %8.3f ns" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    puts $stream [format "  %-28s %6d" "slew violations"        [violation_count max_slew]]
    puts $stream [format "  %-28s %6d" "capacitance violations" [violation_count max_capacitance]]
    puts $stream [format "  %-28s %6d" "fanout violations"      [violation_count max_fanout]]
    puts $stream [format "  %-28s %6d" "ports without a buffer" [llength [unbuffered_ports]]]
    puts $stream [format "  %-28s %6d" "antenna nets"           [check_antennas -report_file $::eco_dir/antennas_$round.txt]]
    close $stream
    puts [exec cat $::figures_file]
}

proc open_figures {} {
    foreach scene $::env(CORNERS) {
        if {[sta::worst_slack -max -scene $scene] < 0 || [sta::worst_slack -min -scene $scene] < 0} {
            return 1
        }
    }
    expr {[violation_count max_slew] + [violation_count max_capacitance] +
          [llength [unbuffered_ports]] + [check_antennas] + [clock_over_budget] > 0}
}

# The signal nets that the extraction finds over a slew or capacitance limit,
# each with its pins. repair_design sees Steiner trees in place of the routed
# wires, so a net whose route detours far beyond its Steiner tree looks clean
# to it: on run R1.1.1 an sg13g2_o21ai_1 drove 0.173 pF of routed wire over a
# 325 um span and stayed 0.10 ns over the slow slew limit for two rounds.
proc drv_violator_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
    set text [sta::redirect_string_end]
    set nets {}
    foreach {match name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            puts "eco: $name is a port, left to the port buffers"
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set nets [$net getName] [net_pins $net]
    }
    return $nets
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    return [lsort $pins]
}

# A buffer beside the driver takes over the routed wire: the driver moves to a
# new net that reaches only the buffer's input, and the buffer drives every
# load of the old net. Only nets whose pins repair_design left as they were
# are buffered.
proc buffer_detours {nets round} {
    set count 0
    dict for {name pins} $nets {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [net_pins $net] ne $pins} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "eco: $name has no cell driver, not buffered"
            continue
        }
        set buffer_name eco_detour_buffer_${round}_$count
        set inner  [odb::dbNet_create [block] ${buffer_name}_net]
        $driver disconnect
        $driver connect $inner
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(ECO_DETOUR_BUFFER)] $buffer_name]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "eco: $buffer_name drives $name for [[$driver getInst] getName]"
        incr count
    }
    puts "eco: $count detour buffers"
}

# The balance stage sizes the tree on global-route estimates, and the routed
# wires time it differently: on run R1.1.1 the register arrivals spread by
# 0.287 ns slow on the estimate and by 0.532 ns on sign-off's extraction. Each
# round sizes the tree's buffers once more on the extraction, level by level
# from the root towards the middle of the arrival range, as the balance stage
# does (clock_tree.tcl, balance_by_sizing), and moves the clock pin of a macro
# whose offset has left its window. A resized buffer keeps its net's
# extracted wire until the round's route builds it again.
# Antenna diodes that the routed stages put on clock nets are loads of the
# tree, and tree_height (clock_tree.tcl) takes every load that is not a
# buffer, a gate or a macro for a register. The diode's pin has no clock
# arrival of its own kind: in run R1.1.3 two diodes on clock nets made the
# spread read 0.889 ns slow and 0.423 ns fast where the registers spread by
# 0.267 and 0.157 ns, and the first round's sizing made 618 leaves stronger.
# The tree stage and the balance stage see no diode on a clock net, so the
# filter stands here, over the registers that tree_heights collects.
rename tree_heights clock_tree_heights
proc tree_heights {roots} {
    clock_tree_heights $roots
    dict for {name pins} $::tree_registers {
        dict set ::tree_registers $name [lmap iterm $pins {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            set iterm
        }]
    }
}

proc clock_registers {} {
    set root [list [[lindex [[[block] findNet core_clk] getITerms] 0] getInst]]
    tree_heights $root
    return [list $root [dict get $::tree_registers [[lindex $root 0] getName]]]
}

proc clock_spreads {registers} {
    sta::worst_slack -max
    set spreads {}
    foreach scene {slow fast} {
        set times [lmap iterm $registers {clock_arrival $iterm $scene}]
        dict set spreads $scene [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    }
    return $spreads
}

proc clock_over_budget {} {
    lassign [clock_registers] root registers
    dict for {scene spread} [clock_spreads $registers] {
        if {$spread > [dict get $::skew_budget $scene]} {
            return 1
        }
    }
    return 0
}

proc balance_on_extraction {round} {
    lassign [clock_registers] root registers
    set before [clock_spreads $registers]
    set lines [balance_by_sizing $root $::env(CTS_BALANCE_THRESHOLD) $::env(CTS_WEAKER_SPAN) \
                   extracted $::env(BALANCE_TARGET)]
    set after [clock_spreads $registers]
    lappend lines {*}[set_macro_offsets {*}$::env(BALANCE_MACRO_OFFSET) slow]
    set stream [open $::figures_file a]
    puts $stream "round $round, clock tree sized on the extraction"
    puts $stream [format "  spread slow %.3f -> %.3f ns, fast %.3f -> %.3f ns (before the round's route)" \
        [dict get $before slow] [dict get $after slow] [dict get $before fast] [dict get $after fast]]
    foreach line $lines {
        puts $stream "  $line"
    }
    close $stream
}

# Each net is signed by its pins, their cells and places, so that a net whose
# pins changed or moved is found by comparing two signatures.
proc net_signatures {} {
    set signatures {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Cells that existed before a step are locked around its legaliser and get
# their own status back afterwards, so that only new and resized cells move.
proc lock_cells {masters} {
    set statuses {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            dict set statuses $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } elseif {![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    return $statuses
}

proc unlock_cells {statuses} {
    dict for {name status} $statuses {
        [[block] findInst $name] setPlacementStatus $status
    }
}

# The wire of every net whose pins changed or moved is taken out, so that the
# router builds it again from its new guide.
proc destroy_changed_wires {before} {
    set touched 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [[block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "eco: $touched nets to route again"
}

# One iteration only, because the checker reads the old wires until the
# router has run, and a second would add the same diodes again.
proc repair_antennas_locked {} {
    set masters    [inst_masters]
    set signatures [net_signatures]
    set statuses   [lock_cells $masters]
    repair_antennas $::env(ANTENNA_CELL) -iterations 1
    unlock_cells $statuses
    check_placement -verbose
    global_connect
    destroy_changed_wires $signatures
}

proc inst_masters {} {
    set masters {}
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set route_arguments [list \
    -output_drc           $eco_dir/drc.rpt \
    -output_maze          $build_dir/logs/eco_maze.log \
    -droute_end_iter      $::env(ECO_DRT_END_ITERATION) \
    -drc_report_iter_step 5 \
    -verbose 1]

# A pin without an access point (DRT-1231) can stop the router on a net that
# was not edited. That net's wire is taken out and the route is run again.
proc detailed_route_eco {} {
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        if {![catch {detailed_route {*}$::route_arguments} message]} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
            error $message
        }
        set separator [string last / $pin_name]
        set inst [[block] findInst [string range $pin_name 0 [expr {$separator - 1}]]]
        set net  [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
        puts "eco: $pin_name has no access point, rerouting [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    error "detailed route stopped on pins without access points five times"
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
set odb $build_dir/5_3_drt.odb

for {set round 1} {$round <= $::env(ECO_ROUNDS) + 1} {incr round} {

    # Parasitics
    timed $round "extraction" {
        extract_round $odb $eco_dir/round_$round
    }
    report_figures $round "extracted, before the edits"

    if {$round > $::env(ECO_ROUNDS) || ![open_figures]} {
        break
    }
    set drv_nets [drv_violator_nets]

    remove_fillers

    # Antennas on the routed wires
    # Diodes first, while every net still has its wire: the checker reads
    # routed wires once any net has them, and would pass over a net that
    # waits for its new route.
    timed $round "antenna repair" {
        repair_antennas_locked
    }

    set masters_before    [inst_masters]
    set signatures_before [net_signatures]
    global_route -start_incremental

    # Port buffers
    timed $round "port buffers" {
        set port_buffers {}
        foreach bterm [unbuffered_ports] {
            set name eco_port_buffer_${round}_[llength $port_buffers]
            buffer_port $bterm $name
            lappend port_buffers $name
        }
        puts "eco: [llength $port_buffers] port buffers"
    }

    # The port buffers are held through timing repair, which could otherwise
    # remove them again.
    if {[llength $port_buffers]} {
        set_dont_touch [get_cells $port_buffers]
    }

    # Clock tree on the extraction, ahead of the repairs that time through it.
    # The last round only repairs, so that its hold repair sees the tree that
    # the last extraction timed.
    if {$round < $::env(ECO_ROUNDS)} {
        timed $round "clock balance" {
            balance_on_extraction $round
        }
    }

    # Slew, capacitance and fanout
    timed $round "repair_design" {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    }
    timed $round "detour buffers" {
        buffer_detours $drv_nets $round
    }

    # Setup, then hold at both corners
    timed $round "repair_timing setup" {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    }
    timed $round "repair_timing hold" {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    }
    if {[llength $port_buffers]} {
        unset_dont_touch [get_cells $port_buffers]
    }

    # Placement of the changed cells
    timed $round "detailed placement" {
        set statuses [lock_cells $masters_before]
        detailed_placement
        unlock_cells $statuses
        check_placement -verbose
    }

    # Incremental global route
    timed $round "global route" {
        destroy_changed_wires $signatures_before
        global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_$round.rpt
        global_connect
    }

    # Detailed route
    timed $round "detailed route" {
        detailed_route_eco
    }

    # Antennas of the nets routed again
    set antenna_round 0
    while {$antenna_round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0} {
        incr antenna_round
        timed $round "antenna round $antenna_round" {
            repair_antennas_locked
            detailed_route_eco
        }
    }

    lassign [marker_counts $eco_dir/drc.rpt] inside outside
    set stream [open $figures_file a]
    puts $stream "round $round, routed"
    puts $stream [format "  %-28s %6d" "router markers over macros" $inside]
    puts $stream [format "  %-28s %6d" "router markers elsewhere" $outside]
    close $stream

    # Fill
    timed $round "fill" {
        filler_placement $::env(FILL_MASTERS)
        check_placement -verbose
        global_connect
    }

    set odb $build_dir/5_4_eco.odb
    save_stage 5_4_eco
}

save_stage 5_4_eco

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $reports_dir/eco_setup_slow.txt
foreach scene $::env(CORNERS) {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $reports_dir/eco_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_drv.txt
puts [exec cat $steps_file]
