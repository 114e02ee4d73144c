# ==============================================================================
# eco_hold.tcl  Delay cells at the hold endpoints that the ECO stage leaves
# ==============================================================================
# The ECO stage's hold repair times each net that it evaluates on its own
# Steiner estimate. On an endpoint whose routed net is faster than that
# estimate it can find nothing to repair while the extraction still reads a
# miss: run R1.2.1 left u_spectrum_b_const/u_sram/u_sram/A_DIN[34] at -0.010
# ns fast on two rounds' extractions, and the repair read +0.029 ns there.
#
# This stage times the ECO stage's database on its own extraction, puts one
# ECO_HOLD_CELL in front of every endpoint whose hold slack lies under
# ECO_HOLD_MARGIN at either corner, routes the changed nets and extracts
# again. It stops with an error when an endpoint has too little setup slack
# for the cell, and when the second extraction still reads a setup or hold
# miss, a router marker or an antenna net. With no endpoint under the margin
# it saves the ECO stage's database unchanged.

source flow/scripts/common.tcl

set ::clock_tree_built 1
open_stage 5_4_eco

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set hold_dir $build_dir/eco_hold
file mkdir $hold_dir
set figures_file $reports_dir/eco_hold.txt
file delete $figures_file

proc note {text} {
    set stream [open $::figures_file a]
    puts $stream $text
    close $stream
    puts "eco_hold: $text"
}

# Extraction rewrites the routed wires, so it runs in a session of its own on
# the saved database, as in the ECO stage.
proc extract {odb prefix} {
    set script [join [list \
        "source flow/scripts/common.tcl" \
        "read_db $odb" \
        "write_corner_spefs $prefix"] "\n"]
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) << $script \
        > $prefix.log 2>@1
    read_corner_spefs $prefix
}

proc figures {title} {
    note $title
    foreach scene $::env(CORNERS) {
        note [format "  %-6s setup WNS %8.3f ns  hold WNS %8.3f ns" $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
}

# Endpoints under the margin, each with its worst hold slack over the corners.
proc hold_endpoints {margin} {
    set worst {}
    foreach scene $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                          -group_path_count 10000 -endpoint_path_count 1] {
            set pin   [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 1]} {
                dict set worst $pin [list $scene $slack]
            }
        }
    }
    return $worst
}

proc setup_slack {pin} {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -scenes slow] 0]
    if {$path eq ""} {
        error "endpoint $pin has no timed setup path"
    }
    return [get_property $path slack]
}

# Net signatures, locking and wire removal as in the ECO stage: only new
# cells move, and only nets whose pins changed or moved are routed again.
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

proc inst_names {} {
    set names {}
    foreach inst [[block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Cells named in before are locked; new cells (insert_buffer names them on
# its own, inside the load's module) stay free for the legaliser.
proc lock_cells {before} {
    set statuses {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[dict exists $before [$inst getName]]} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } else {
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
    note "  nets to route again: $touched"
}

proc route {} {
    detailed_route -output_drc $::hold_dir/drc.rpt -output_maze $::build_dir/logs/eco_hold_maze.log \
        -droute_end_iter $::env(ECO_DRT_END_ITERATION) -verbose 1
}

proc marker_count {file} {
    if {![file exists $file]} {
        error "router report $file is missing"
    }
    return [regexp -all -line {^violation type:} [exec cat $file]]
}

# One delay cell in front of each endpoint, then route, fill and extract.
proc mend {endpoints} {
    global build_dir hold_dir
    set cell_master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
    if {$cell_master eq "NULL"} {
        error "ECO_HOLD_CELL $::env(ECO_HOLD_CELL) is not in the libraries"
    }
    dict for {pin figures} $endpoints {
        lassign $figures scene slack
        set setup [setup_slack $pin]
        note [format "  %-50s hold %8.3f ns (%s)  setup %8.3f ns (slow)" $pin $slack $scene $setup]
        if {$setup < $::env(ECO_HOLD_SETUP_RESERVE)} {
            error "endpoint $pin has $setup ns of setup slack, under the reserve of $::env(ECO_HOLD_SETUP_RESERVE) ns for a delay cell"
        }
    }

    # Delay cells, placed at their pins with every other cell locked
    remove_fillers
    set signatures_before [net_signatures]
    global_route -start_incremental

    set names_before [inst_names]
    set added 0
    set index 0
    dict for {pin figures} $endpoints {
        set separator [string last / $pin]
        set inst  [[block] findInst [string range $pin 0 [expr {$separator - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
        set box   [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set name eco_hold_$index
        insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $pin] -location [list $x $y] -buffer_name $name -net_name eco_hold_net_$index
        incr added
        incr index
    }
    note "delay cells added: $added $::env(ECO_HOLD_CELL)"

    set statuses [lock_cells $names_before]
    detailed_placement
    unlock_cells $statuses
    check_placement -verbose

    destroy_changed_wires $signatures_before
    global_route -end_incremental
    global_connect
    route

    set antenna_round 0
    while {$antenna_round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0} {
        incr antenna_round
        set signatures [net_signatures]
        set statuses [lock_cells [inst_names]]
        repair_antennas $::env(ANTENNA_CELL) -iterations 1
        unlock_cells $statuses
        check_placement -verbose
        global_connect
        destroy_changed_wires $signatures
        route
    }

    filler_placement $::env(FILL_MASTERS)
    check_placement -verbose
    global_connect
    save_stage 5_5_hold

    # Result on a new extraction
    set markers  [marker_count $hold_dir/drc.rpt]
    set antennas [check_antennas]
    extract $build_dir/5_5_hold.odb $hold_dir/after
    figures "after the delay cells, extracted"
    note "  router markers $markers, antenna nets $antennas"

    set misses {}
    foreach scene $::env(CORNERS) {
        foreach check {max min} {
            if {[sta::worst_slack -$check -scene $scene] < 0} {
                lappend misses "$check-delay slack at $scene"
            }
        }
    }
    if {$markers > 0}  { lappend misses "$markers router markers" }
    if {$antennas > 0} { lappend misses "$antennas antenna nets" }
    if {[llength $misses]} {
        file rename -force $build_dir/5_5_hold.odb $build_dir/5_5_hold.failed.odb
        error "eco_hold: [join $misses {, }]"
    }
}

# ------------------------------------------------------------------------------
# Endpoints on the ECO stage's extraction
# ------------------------------------------------------------------------------
extract $build_dir/5_4_eco.odb $hold_dir/before
figures "ECO stage's database, extracted"
set endpoints [hold_endpoints $::env(ECO_HOLD_MARGIN)]
note "endpoints under the hold margin of $::env(ECO_HOLD_MARGIN) ns: [dict size $endpoints]"

if {[dict size $endpoints] == 0} {
    save_stage 5_5_hold
    note "nothing to mend, database saved unchanged"
} else {
    mend $endpoints
}
