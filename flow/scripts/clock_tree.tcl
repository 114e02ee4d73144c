# ==============================================================================
# clock_tree.tcl  Clock tree built level by level from sized buffers
# ==============================================================================

# ------------------------------------------------------------------------------
# Wire RC of the clock nets
# ------------------------------------------------------------------------------
# The platform's per-layer values come from a correlation on other designs,
# and price Metal2 at 5.8 and Metal3 at 3.5 times the resistance that
# sign-off's extraction gives this block's clock nets; Metal2 capacitance is
# 1.36 times too high. On run R1.1.1 the global-route estimate put the
# register arrivals 0.287 ns apart where sign-off's extraction found 0.532 ns.
# set_clock_rc lays the values of FILE (flow/clock_rc.tcl, fitted by
# flow/scripts/fit_clock_rc.py to a routed run) over the platform's, scaled
# to each corner (or to those of CORNERS) by the factors of set_corner_rc.
proc set_clock_rc {file {corners {}}} {
    if {![file exists $file]} {
        error "clock RC file $file not found"
    }
    set lines [split [exec cat $file] "\n"]
    set applied 0
    set count 0
    foreach {corner factors} $::rc_corner_factors {
        if {[llength $corners] && $corner ni $corners} {
            continue
        }
        incr count
        foreach line $lines {
            if {[regexp {^\s*(#.*)?$} $line]} {
                continue
            }
            if {![regexp {^\s*set_layer_rc\s+(.*)$} $line -> arguments]} {
                error "$file: unparsed line: $line"
            }
            set scaled {}
            foreach word $arguments {
                if {[info exists quantity]} {
                    set word [expr {$word * [dict get $factors $quantity]}]
                    unset quantity
                } elseif {$word in {-resistance -capacitance}} {
                    set quantity [string range $word 1 end]
                }
                lappend scaled $word
            }
            set_layer_rc {*}$scaled -corner $corner
            incr applied
        }
    }
    if {!$applied} {
        error "$file sets no layer"
    }
    puts "clock RC: [expr {$applied / $count}] values from $file at $count corners"
}

# ------------------------------------------------------------------------------
# Clock network queries
# ------------------------------------------------------------------------------
# The RTL's clock gates are the pts_clock_gate wrappers around sg13g2_slgcp_1.
proc clock_gates {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match */u_clock_gate/u_gate [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc is_clock_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Clock pins of the registers and macros below a net, through the tree's
# buffers and inverters but not through another clock gate.
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_repeater $inst]} {
            set below [output_net $inst]
            if {$below ne "NULL"} {
                lappend found {*}[clock_sinks $below]
            }
        } elseif {![string match */u_clock_gate/u_gate [$inst getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc sta_pin {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

# Arrival of the rising clock edge at a pin in one scene, midway between its
# early and late values, in ns.
proc clock_arrival {iterm scene} {
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [split [$path tag]] 1] eq $scene} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no clock arrival at [$iterm getName] in scene $scene"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {name pins} for the ungated registers and for each gate's subtree
proc clock_groups {} {
    # arrivals are searched only on demand
    sta::worst_slack -max
    set groups [list ungated [clock_sinks [[block] findNet core_clk]]]
    foreach gate [clock_gates] {
        lappend groups [string map {/u_clock_gate/u_gate ""} [$gate getName]] \
            [clock_sinks [[$gate findITerm GCLK] getNet]]
    }
    return $groups
}

# ------------------------------------------------------------------------------
# Arrivals by group
# ------------------------------------------------------------------------------
# Port registers are those on a path from or to a stream, reset or scan port.
proc port_cells {} {
    set found {}
    set inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready core_rst_n scan_in[*]}]
    set outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[*]}]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                         [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
        dict set found [sta::sta_to_db_inst $cell] 1
    }
    return $found
}

proc report_arrivals {stream scene label pins} {
    set times [lmap pin $pins {clock_arrival $pin $scene}]
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    puts $stream [format "  %-6s %-28s %6d  %6.3f  %6.3f  %6.3f  %6.3f" \
        $scene $label [llength $times] $low [mean $times] $high [expr {$high - $low}]]
}

# Arrivals of the registers by clock gate, of all registers, of the port
# registers and of the macros, at each corner, with the parasitics as they
# stand
proc report_clock_arrivals {file} {
    set port_cells [port_cells]
    set stream [open $file w]
    puts $stream [format "  %-6s %-28s %6s  %6s  %6s  %6s  %6s" scene group sinks min mean max spread]
    foreach scene $::env(CORNERS) {
        set registers {}
        set ports     {}
        set macro_pins {}
        foreach {name pins} [clock_groups] {
            set group_registers {}
            foreach pin $pins {
                if {[[[$pin getInst] getMaster] isBlock]} {
                    lappend macro_pins $pin
                } else {
                    lappend group_registers $pin
                    if {[dict exists $port_cells [$pin getInst]]} {
                        lappend ports $pin
                    }
                }
            }
            lappend registers {*}$group_registers
            report_arrivals $stream $scene $name $group_registers
        }
        report_arrivals $stream $scene "all registers"  $registers
        report_arrivals $stream $scene "port registers" $ports
        report_arrivals $stream $scene "macros"         $macro_pins
        puts $stream [format "  %-6s mean clock arrival %6.3f ns" $scene [mean_clock_arrival core_clk $scene]]
    }
    close $stream
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Items are {x y payload}. The set is cut across its longer side into halves
# that each hold a whole number of groups, down to groups of at most size, so
# every group is compact and all groups of a level are nearly equal. A group
# wider than max_span (half perimeter, dbu) is cut again, which keeps scattered
# registers off a shared leaf.
proc bisect {items size {max_span 0}} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$max_span > 0 && $count > 1 && $dx + $dy > $max_span}]
    if {$count <= $size && !$wide} {
        return [list $items]
    }
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set left   [expr {round(double($count) * ($groups / 2) / $groups)}]
    set axis   [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    return [concat [bisect [lrange $sorted 0 [expr {$left - 1}]] $size $max_span] \
                   [bisect [lrange $sorted $left end] $size $max_span]]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] valid x y
    if {!$valid} {
        error "no location for [$iterm getName]"
    }
    return [list $x $y]
}

# Middle of the loads' extent, which keeps the longest branch of a net short
proc midpoint {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# ------------------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------------------
# insert_buffer names the cell after the hierarchy of its loads, so the new
# cell is found as the driver of its loads' net.
proc clock_buffer {cell loads} {
    lassign [midpoint $loads] x y
    incr ::clock_tree_cells
    set name clocktree_$::clock_tree_cells
    insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads {sta_pin $iterm}] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
    set net    [[lindex $loads 0] getNet]
    set buffer [[$net getFirstOutput] getInst]
    $net setSigType CLOCK
    dict incr ::clock_tree_masters $cell
    return $buffer
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "no input pin on [$inst getName]"
}

# One level: the loads are grouped by location and each group gets a buffer
# in the middle of its extent. The buffers' inputs are the loads of the next level.
proc tree_level {loads cell size {max_span 0}} {
    set items [lmap iterm $loads {list {*}[pin_location $iterm] $iterm}]
    set inputs {}
    foreach group [bisect $items $size $max_span] {
        lappend inputs [input_pin [clock_buffer $cell [lmap item $group {lindex $item 2}]]]
    }
    return $inputs
}

# Levels from the registers up, until levels are built or, with levels 0, at
# most size loads are left. A cluster of level i spans at most the i-th of
# spans in um (CTS_LEVEL_SPANS unless given), so that scattered loads get
# their own branch.
proc tree_levels {loads size {levels 0} {spans {}}} {
    if {![llength $spans]} {
        set spans $::env(CTS_LEVEL_SPANS)
    }
    set level 0
    while {$levels > 0 ? $level < $levels : ($level == 0 || [llength $loads] > $size)} {
        set span [expr {$level < [llength $spans] ? [dbu [lindex $spans $level]] : 0}]
        set loads [tree_level $loads [level_cell $level] $size $span]
        incr level
    }
    return [list $level $loads]
}

proc level_cell {level} {
    if {$level == 0} {
        return $::env(CTS_LEAF_CELL)
    } elseif {$level <= $::env(CTS_INNER_LEVELS)} {
        return $::env(CTS_INNER_CELL)
    }
    return $::env(CTS_TRUNK_CELL)
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# Repeaters on the straight run from the clock port to the root, spaced
# evenly and no further apart than spacing.
proc trunk_repeaters {root cell spacing} {
    set port [[block] findBTerm core_clk]
    lassign [$port getFirstPinLocation] valid port_x port_y
    lassign [pin_location [input_pin $root]] root_x root_y
    set length [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
    set count  [expr {int(ceil(double($length) / [dbu $spacing])) - 1}]
    set load   [input_pin $root]
    for {set step $count} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($count + 1)}]
        set x [expr {round($port_x + ($root_x - $port_x) * $fraction)}]
        set y [expr {round($port_y + ($root_y - $port_y) * $fraction)}]
        incr ::clock_tree_cells
        set name clocktree_$::clock_tree_cells
        insert_buffer -buffer_cell $cell -load_pins [sta_pin $load] \
            -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
        set net [$load getNet]
        $net setSigType CLOCK
        set load [input_pin [[$net getFirstOutput] getInst]]
        dict incr ::clock_tree_masters $cell
    }
    return $count
}

# ------------------------------------------------------------------------------
# Balance by sizing
# ------------------------------------------------------------------------------
# Wire spans differ from cluster to cluster, so equal depth leaves the means
# of the subtrees apart. Level by level from the top, a buffer whose
# registers arrive late on average is made one size stronger, and one whose
# registers arrive early one size weaker, while the slew allows. A change
# higher up moves many registers and is made first, so the leaves only take
# up what is left. At the tree stage each level is timed on new placement
# estimates. On global routes (estimate global_routing) the resizing of each
# level is routed again incrementally before the next level is timed. A
# master swapped in the database alone drops the parasitics of its nets, and
# their registers then seem early (0.3 ns at the slow corner in run K11).
proc tree_loads {inst} {
    set found {}
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Buffer levels above the registers, and the registers below each buffer
proc tree_heights {roots} {
    set ::tree_height    {}
    set ::tree_registers {}
    foreach root $roots {
        tree_height $root
    }
}

proc tree_height {inst} {
    set name [$inst getName]
    if {[dict exists $::tree_height $name]} {
        return [dict get $::tree_height $name]
    }
    set height    0
    set registers {}
    foreach iterm [tree_loads $inst] {
        set load [$iterm getInst]
        if {[is_clock_repeater $load] || [string match */u_clock_gate/u_gate [$load getName]]} {
            set height [expr {max($height, [tree_height $load] + 1)}]
            lappend registers {*}[dict get $::tree_registers [$load getName]]
        } elseif {![[$load getMaster] isBlock]} {
            lappend registers $iterm
        }
    }
    dict set ::tree_height    $name $height
    dict set ::tree_registers $name $registers
    return $height
}

proc size_steps {inst} {
    set cell [[$inst getMaster] getName]
    if {[tree_height $inst] == 0} {
        set sizes $::env(CTS_LEAF_SIZES)
    } else {
        set sizes $::env(CTS_INNER_SIZES)
    }
    return [list $sizes [lsearch -exact $sizes $cell]]
}

proc resize_clock_cell {inst cell} {
    replace_cell [$inst getName] $cell
}

# Mean clock arrival of registers over the slow and fast corners, each in
# parts of its skew budget, as timed now.
proc below_mean {registers} {
    sta::worst_slack -max
    set sum 0.0
    foreach scene {slow fast} {
        set budget [dict get $::skew_budget $scene]
        set sum [expr {$sum + [mean [lmap iterm $registers {clock_arrival $iterm $scene}]] / $budget}]
    }
    return [expr {$sum / 2}]
}

proc balance_by_sizing {roots threshold max_span {estimate placement} {target mean}} {
    tree_heights $roots
    set buffers {}
    dict for {name height} $::tree_height {
        set inst [[block] findInst $name]
        if {[is_clock_repeater $inst] && [lindex [size_steps $inst] 1] >= 0} {
            dict lappend buffers $height $inst
        }
    }
    set registers [dict get $::tree_registers [[lindex $roots 0] getName]]
    set report {}
    foreach height [lsort -integer -decreasing [dict keys $buffers]] {
        # "extracted" keeps the parasitics read from an extraction: a resized
        # driver leaves its net's extracted wire as it was.
        if {$estimate ne "extracted"} {
            estimate_parasitics -$estimate
        }
        sta::worst_slack -max
        set offset {}
        foreach scene {slow fast} {
            set times  [lmap iterm $registers {clock_arrival $iterm $scene}]
            if {$target eq "midrange"} {
                set centre [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
            } else {
                set centre [mean $times]
            }
            set budget [dict get $::skew_budget $scene]
            foreach iterm $registers time $times {
                dict set offset [$iterm getInst] $scene [expr {($time - $centre) / $budget}]
            }
        }
        set faster 0
        set slower 0
        set unchanged 0
        if {$estimate eq "global_routing"} {
            global_route -start_incremental
        }
        foreach inst [dict get $buffers $height] {
            set below [dict get $::tree_registers [$inst getName]]
            if {![llength $below]} {
                continue
            }
            # offsets in parts of each corner's skew budget, both corners alike
            set late [mean [lmap iterm $below {
                expr {([dict get $offset [$iterm getInst] slow] + [dict get $offset [$iterm getInst] fast]) / 2}
            }]]
            lassign [size_steps $inst] sizes index
            set box  [[output_net $inst] getTermBBox]
            set span [microns [expr {[$box dx] + [$box dy]}]]
            if {$estimate ne "extracted"} {
                # Untimed step under estimates (see below)
                if {$late > $threshold && $index < [llength $sizes] - 1} {
                    resize_clock_cell $inst [lindex $sizes [expr {$index + 1}]]
                    incr faster
                } elseif {$late < -$threshold && $index > 0 && $span <= $max_span} {
                    resize_clock_cell $inst [lindex $sizes [expr {$index - 1}]]
                    incr slower
                }
                continue
            }
            if {$late > $threshold} {
                set wanted -1
            } elseif {$late < -$threshold} {
                set wanted 1
            } else {
                continue
            }
            # On an extraction each step is timed. A stronger buffer is
            # usually the earlier, but not at a light load: behind a
            # one-load sg13g2_buf_4, a one-register leaf came 0.010 ns later
            # at the fast corner as sg13g2_buf_4 than as sg13g2_buf_2 (run
            # R1.1.3's routed database). The step that the rule expects is
            # tried first and kept only where its registers' mean arrival
            # moves the wanted way; otherwise the other step is tried the
            # same way, and the size is put back if neither helps. A weaker
            # step stays bounded by the net's span. Under the placement and
            # global-route estimates the steps stay untimed: timed there in
            # run K26, the balance stage left 0.345 / 0.170 ns against
            # 0.271 / 0.145 ns untimed (run K22).
            set steps [expr {$wanted < 0 ? {1 -1} : {-1 1}}]
            set cell  [lindex $sizes $index]
            set start [below_mean $below]
            set kept  ""
            foreach step $steps {
                set next [expr {$index + $step}]
                if {$next < 0 || $next >= [llength $sizes] || ($step < 0 && $span > $max_span)} {
                    continue
                }
                resize_clock_cell $inst [lindex $sizes $next]
                if {($wanted < 0 && [below_mean $below] < $start) ||
                    ($wanted > 0 && [below_mean $below] > $start)} {
                    set kept $step
                    break
                }
                resize_clock_cell $inst $cell
            }
            if {$kept eq ""} {
                incr unchanged
            } elseif {$wanted < 0} {
                incr faster
            } else {
                incr slower
            }
        }
        if {$estimate eq "global_routing"} {
            global_route -end_incremental
        }
        if {$estimate eq "extracted"} {
            lappend report [format "level %d  %4d earlier  %4d later  %4d left, no timed step moved them the wanted way" \
                $height $faster $slower $unchanged]
        } else {
            lappend report [format "level %d  %4d stronger  %4d weaker" $height $faster $slower]
        }
    }
    return $report
}

# ------------------------------------------------------------------------------
# Gated subtrees against the ungated registers
# ------------------------------------------------------------------------------
# A gated subtree joins the trunk at the depth of its levels, which counts
# buffers, not wire. The CFAR's registers spread over most of the spine's
# height, so the net after its gate spans 1,850 um, and their mean arrival lay
# 0.11 to 0.19 ns after the ungated registers' at the tree stage, at global
# route and on sign-off's extraction of run R1.1.2, beyond what resizing could
# take back. A gate whose registers' mean lies later than the ungated mean by
# more than half the step to the trunk net one level up takes its clock from
# that net. Returns one line per gate.
proc raise_late_subtrees {scene} {
    set groups [clock_groups]
    set ungated [lmap iterm [dict get $groups ungated] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        clock_arrival $iterm $scene
    }]
    set reference [mean $ungated]
    set lines {}
    foreach gate [clock_gates] {
        set times [lmap iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            clock_arrival $iterm $scene
        }]
        set late   [expr {[mean $times] - $reference}]
        set clock  [$gate findITerm CLK]
        set driver [[[$clock getNet] getFirstOutput] getInst]
        set action "kept"
        set step   0
        if {[is_clock_repeater $driver]} {
            set step [expr {[clock_arrival $clock $scene] - [clock_arrival [input_pin $driver] $scene]}]
            if {$late > $step / 2} {
                set above [[input_pin $driver] getNet]
                $clock disconnect
                $clock connect $above
                set action "moved above [$driver getName]"
            }
        }
        lappend lines [format "%-34s mean %6.3f ns after the ungated registers, step %6.3f ns  %s" \
            [$gate getName] $late $step $action]
    }
    return $lines
}

# ------------------------------------------------------------------------------
# Macro clock offsets
# ------------------------------------------------------------------------------
# A macro's offset is the earlier of two means, that of its capture registers
# (reached from A_DOUT) and that of the registers that drive its other inputs,
# less the arrival at its clock pin (doc/plan.rst, section 5.3). Registers are
# given as a dict of instance and clock pin.
proc macro_clock_pin {macro} {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "no clock pin on [$macro getName]"
}

proc macro_offset {macro registers scene} {
    set outputs {}
    set inputs  {}
    set clock   [macro_clock_pin $macro]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal] && [string match A_DOUT* [[$iterm getMTerm] getName]]} {
            lappend outputs [sta_pin $iterm]
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [sta_pin $iterm]
        }
    }
    set means {}
    foreach ends [list [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] \
                       [get_fanin -to $inputs -startpoints_only -flat -trace_arcs all]] {
        set found {}
        foreach pin $ends {
            if {[$pin is_top_level_port] || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            if {[dict exists $registers $inst]} {
                dict set found $inst [dict get $registers $inst]
            }
        }
        if {[dict size $found]} {
            lappend means [mean [lmap iterm [dict values $found] {clock_arrival $iterm $scene}]]
        }
    }
    if {![llength $means]} {
        error "no registers around [$macro getName]"
    }
    return [expr {[tcl::mathfunc::min {*}$means] - [clock_arrival $clock $scene]}]
}

proc tree_registers {} {
    set registers {}
    foreach {name pins} [clock_groups] {
        foreach pin $pins {
            if {![[[$pin getInst] getMaster] isBlock]} {
                dict set registers [$pin getInst] $pin
            }
        }
    }
    return $registers
}

# A macro whose offset leaves the window moves by the step that is predicted
# to bring it nearest the window's middle, from the arrivals as timed:
# - clocked too late, it takes its clock from the net one level up, ahead of
#   its driver;
# - clocked too early, from the nearest buffer one level further down that
#   has a free load.
# One level moves the offset by about 0.25 ns at the slow corner, more than
# the window, so a move that would overshoot is made through a buffer of its
# own (CTS_LEAF_CELL) beside the clock pin, whose delay takes back part of the
# step: fed from the net one level up for a late macro, from its own net for
# an early one. A macro that has such a buffer moves by resizing it within
# CTS_LEAF_SIZES, and, where no size is left, by moving the buffer's input.
# Without this, the rule moved u_peak_list_b one level up and back down in run
# R1.1.2 and left it 0.001 ns under the window. Returns one line per macro.
proc macro_clock_buffer_name {macro} {
    return [string map {/u_sram/u_sram "" / _} [$macro getName]]_macro_clock_buffer
}

proc macro_clock_buffer {macro clock feed} {
    set name [macro_clock_buffer_name $macro]
    set halo [dbu $::env(MACRO_HALO)]
    set box  [$macro getBBox]
    lassign [pin_location $clock] x y
    # just outside the halo on the pin's edge
    set edges [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                    [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    set edge [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
    switch $edge {
        0 { set y [expr {[$box yMin] - $halo - [dbu 4]}] }
        1 { set y [expr {[$box yMax] + $halo + [dbu 1]}] }
        2 { set x [expr {[$box xMin] - $halo - [dbu 8]}] }
        3 { set x [expr {[$box xMax] + $halo + [dbu 1]}] }
    }
    # Made in the database, since insert_buffer on a macro's clock pin stopped
    # with a floating-point exception.
    set master [[ord::get_db] findMaster $::env(CTS_LEAF_CELL)]
    set buffer [odb::dbInst_create [block] $master $name]
    set net    [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $clock disconnect
    $clock connect $net
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    [input_pin $buffer] connect $feed
    dict incr ::clock_tree_masters $::env(CTS_LEAF_CELL)
    return $buffer
}

proc set_macro_offsets {low high scene} {
    set registers [tree_registers]
    set lines {}
    foreach macro [macros] {
        set offset  [macro_offset $macro $registers $scene]
        set clock   [macro_clock_pin $macro]
        set net     [$clock getNet]
        set driver  [[$net getFirstOutput] getInst]
        set arrival [clock_arrival $clock $scene]
        set own     [expr {[$driver getName] eq [macro_clock_buffer_name $macro]}]
        set action  "kept"
        if {$offset >= $low && $offset <= $high} {
            # inside the window
        } elseif {$own} {
            set sizes [split $::env(CTS_LEAF_SIZES)]
            set index [lsearch -exact $sizes [[$driver getMaster] getName]]
            set step  [expr {$offset > $high ? -1 : 1}]
            set next  [expr {$index + $step}]
            set input [input_pin $driver]
            set feed_driver [[[$input getNet] getFirstOutput] getInst]
            if {$index >= 0 && $next >= 0 && $next < [llength $sizes]} {
                resize_clock_cell $driver [lindex $sizes $next]
                set action "own buffer resized to [lindex $sizes $next]"
            } elseif {$offset < $low && [is_clock_repeater $feed_driver]} {
                set above [[input_pin $feed_driver] getNet]
                $input disconnect
                $input connect $above
                set action "own buffer moved above [$feed_driver getName]"
            } else {
                set action "kept, own buffer has no step left"
            }
        } elseif {$offset < $low && [is_clock_repeater $driver]} {
            set above     [[input_pin $driver] getNet]
            set predicted [expr {$offset + $arrival - [clock_arrival [input_pin $driver] $scene]}]
            if {$predicted <= $high} {
                $clock disconnect
                $clock connect $above
                set action [format "moved above %s (predicted %.3f ns)" [$driver getName] $predicted]
            } else {
                set buffer [macro_clock_buffer $macro $clock $above]
                set action [format "own buffer %s fed above %s (one level up predicted %.3f ns)" \
                    [[$buffer getMaster] getName] [$driver getName] $predicted]
            }
        } elseif {$offset > $high} {
            lassign [pin_location $clock] pin_x pin_y
            set best ""
            foreach iterm [tree_loads $driver] {
                set load [$iterm getInst]
                if {![is_clock_repeater $load] || [llength [tree_loads $load]] >= $::env(CTS_CLUSTER_SIZE)} {
                    continue
                }
                lassign [$load getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $load
                    set best_distance $distance
                }
            }
            set predicted ""
            if {$best ne ""} {
                set below [lmap iterm [tree_loads $best] {clock_arrival $iterm $scene}]
                set predicted [expr {$offset - ([mean $below] - $arrival)}]
            }
            if {$predicted ne "" && $predicted >= $low} {
                $clock disconnect
                $clock connect [output_net $best]
                set action [format "moved below %s (predicted %.3f ns)" [$best getName] $predicted]
            } else {
                set buffer [macro_clock_buffer $macro $clock $net]
                set action [format "own buffer %s on its net (one level down predicted %s)" \
                    [[$buffer getMaster] getName] [expr {$predicted eq "" ? "none" : [format %.3f $predicted]}]]
            }
        }
        lappend lines [format "%-34s offset %6.3f ns  %s" [$macro getName] $offset $action]
    }
    if {[llength $lines]} {
        # offsets after the moves, as timed before the nets are routed again
        sta::worst_slack -max
        set registers [tree_registers]
        foreach macro [macros] {
            lappend lines [format "%-34s offset %6.3f ns after the moves" [$macro getName] \
                [macro_offset $macro $registers $scene]]
        }
    }
    return $lines
}
