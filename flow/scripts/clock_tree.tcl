# ==============================================================================
# clock_tree.tcl  Clock tree built level by level from sized buffers
# ==============================================================================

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
# CTS_LEVEL_SPANS in um, so that scattered loads get their own branch.
proc tree_levels {loads size {levels 0}} {
    set spans $::env(CTS_LEVEL_SPANS)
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
# up what is left.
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

proc balance_by_sizing {roots threshold max_span} {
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
        estimate_parasitics -placement
        sta::worst_slack -max
        set offset {}
        foreach scene {slow fast} {
            set times  [lmap iterm $registers {clock_arrival $iterm $scene}]
            set target [mean $times]
            set budget [dict get $::skew_budget $scene]
            foreach iterm $registers time $times {
                dict set offset [$iterm getInst] $scene [expr {($time - $target) / $budget}]
            }
        }
        set faster 0
        set slower 0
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
            if {$late > $threshold && $index < [llength $sizes] - 1} {
                replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]
                incr faster
            } elseif {$late < -$threshold && $index > 0 && $span <= $max_span} {
                replace_cell [$inst getName] [lindex $sizes [expr {$index - 1}]]
                incr slower
            }
        }
        lappend report [format "level %d  %4d stronger  %4d weaker" $height $faster $slower]
    }
    return $report
}
