# ==============================================================================
# clock_leaves.tcl  Clock arrival of every leaf buffer after the tree
# ==============================================================================

source flow/scripts/common.tcl

read_libraries
read_db $::env(LEAVES_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_constraints
set_corner_rc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Queries, as in the tree stage
# ------------------------------------------------------------------------------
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

proc sta_pin {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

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

proc depth {inst} {
    set levels 0
    while 1 {
        set input NULL
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set driver NULL
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        incr levels
        set inst $driver
    }
    return $levels
}

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------
# A leaf is a tree buffer that drives register or macro clock pins directly.
sta::worst_slack -max
set rows {}
foreach inst [[block] getInsts] {
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![is_clock_repeater $inst]} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_clock_repeater $load] || [string match */u_clock_gate/u_gate [$load getName]]} {
            continue
        }
        lappend sinks $iterm
    }
    if {![llength $sinks]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend rows [list [mean [lmap pin $sinks {clock_arrival $pin slow}]] \
        [mean [lmap pin $sinks {clock_arrival $pin fast}]] [microns $x] [microns $y] \
        [[$inst getMaster] getName] [depth $inst] [llength $sinks] \
        [lindex [split [[[lindex $sinks 0] getInst] getName] /] 0] [$inst getName]]
}

set stream [open $::env(LEAVES_REPORT) w]
puts $stream [format "%6s %6s %7s %7s %-16s %5s %5s %-20s %s" slow fast x y cell depth sinks unit leaf]
foreach row [lsort -real -index 0 $rows] {
    puts $stream [format "%6.3f %6.3f %7.0f %7.0f %-16s %5d %5d %-20s %s" {*}$row]
}
close $stream
puts "[llength $rows] leaves written to $::env(LEAVES_REPORT)"
