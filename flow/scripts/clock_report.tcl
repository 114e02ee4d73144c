# ==============================================================================
# clock_report.tcl  Clock tree figures, bounds and report
# ==============================================================================
# A stage may source this file and call clock_tree::report in its own session
# on estimated parasitics. On the release tree, a session with both corners
# gave the same figures there as a session for each. Sign-off's extraction is
# read one corner a session, by check_clock_tree.tcl.

namespace eval clock_tree {
    variable clock      core_clk
    variable gate_name  */u_clock_gate/u_gate
    variable data_out   A_DOUT*

    # port registers as the tree stage finds them
    variable port_inputs  {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready core_rst_n scan_in[*]}
    variable port_outputs {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[*]}
}

# ------------------------------------------------------------------------------
# Cells and pins
# ------------------------------------------------------------------------------
proc clock_tree::is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc clock_tree::is_gate {inst} {
    variable gate_name
    return [string match $gate_name [$inst getName]]
}

proc clock_tree::is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc clock_tree::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_tree::pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_tree::sta_pin {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin eq "NULL"} {
        error "no timing pin for [pin_name $iterm]"
    }
    return $pin
}

# Loads of a net other than antenna diodes
proc clock_tree::loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_diode [$iterm getInst]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc clock_tree::unescaped {name} {
    return [string map {\\ {}} $name]
}

proc clock_tree::mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
# The network is walked from the clock port through buffers, inverters and
# clock gates. Every gate starts a domain of its own. A load that is no
# register clock pin, macro, gate clock pin, repeater or antenna diode is
# kept as a stray and fails the check.
proc clock_tree::network {} {
    variable clock
    set block [ord::get_db_block]
    set port  [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock port $clock has no net"
    }

    # register clock pins, each marked once the walk reaches it
    set register_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock] && ![is_gate $inst]} {
            dict set register_clock_pins [get_full_name $pin] 0
        }
    }

    set nets      {}
    set repeaters {}
    set gates     {}
    set dummies   {}
    set strays    {}
    set diodes    0
    set registers [dict create ungated {}]
    set macros    [dict create ungated {}]
    set domains   {}
    set driver    {}
    set work [list [list [$port getNet] ungated]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net domain
        lappend nets $net
        set source [$port getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [[$iterm getInst] getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_diode $inst]} {
                incr diodes
            } elseif {[[$inst getMaster] isBlock]} {
                dict lappend macros $domain $iterm
                dict set driver $inst $source
            } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates $inst
                set name [string map [list /u_clock_gate/u_gate ""] [$inst getName]]
                lappend domains $name
                lappend work [list [output_net $inst] $name]
            } elseif {[is_repeater $inst]} {
                lappend repeaters $inst
                set below [output_net $inst]
                if {![llength [loads $below]]} {
                    lappend dummies $inst
                } else {
                    lappend work [list $below $domain]
                }
            } elseif {[dict exists $register_clock_pins [unescaped [pin_name $iterm]]]} {
                dict lappend registers $domain $iterm
                dict set driver $inst $source
                dict set register_clock_pins [unescaped [pin_name $iterm]] 1
            } else {
                lappend strays "[pin_name $iterm] ([[$inst getMaster] getName])"
            }
        }
    }

    set unreached [llength [lsearch -all -exact [dict values $register_clock_pins] 0]]
    set macro_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr macro_count
        }
    }

    # gated domains in name order after the ungated one
    set ordered_registers [dict create ungated [dict get $registers ungated]]
    set ordered_macros    [dict create ungated [dict get $macros ungated]]
    foreach name [lsort $domains] {
        dict set ordered_registers $name [expr {[dict exists $registers $name] ? [dict get $registers $name] : {}}]
        dict set ordered_macros    $name [expr {[dict exists $macros $name] ? [dict get $macros $name] : {}}]
    }
    return [dict create nets $nets repeaters $repeaters gates $gates dummies $dummies strays $strays \
                diodes $diodes registers $ordered_registers macros $ordered_macros driver $driver \
                unreached $unreached macro_count $macro_count]
}

# Routed length of a net's wire in database units, from its path segments.
# Vias and the router's patches add none.
proc clock_tree::wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length   0
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set previous [$wire getCoord [$decoder getJunctionValue]]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    return $length
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Arrival of the rising edge at a pin in one scene, midway between its early
# and late values, in ns from the source edge that launched it.
proc clock_tree::arrival {iterm scene} {
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            lassign [split [$path tag]] - path_scene - clock mark
            if {$path_scene ne $scene || $mark ni {^ v}} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no clock arrival at [pin_name $iterm] in scene $scene"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

# {count min mean max spread earliest latest} of a dict of pins and arrivals
proc clock_tree::spread {arrivals} {
    if {![dict size $arrivals]} {
        return {}
    }
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    set low  [lindex $sorted 1]
    set high [lindex $sorted end]
    return [list [dict size $arrivals] $low [mean [dict values $arrivals]] $high [expr {$high - $low}] \
                [lindex $sorted 0] [lindex $sorted end-1]]
}

# ------------------------------------------------------------------------------
# Registers around the macros
# ------------------------------------------------------------------------------
# Capture registers are reached from the macro's data outputs, input
# registers reach its other inputs, both through combinational cells only.
# Traced over all arcs, so that no mode or constant hides one.
proc clock_tree::registers_of {pins direction registers} {
    set found {}
    if {![llength $pins]} {
        return $found
    }
    if {$direction eq "fanout"} {
        set ends [get_fanout -from $pins -endpoints_only -flat -trace_arcs all]
    } else {
        set ends [get_fanin -to $pins -startpoints_only -flat -trace_arcs all]
    }
    foreach pin $ends {
        if {[$pin is_top_level_port] || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $registers $inst]} {
            dict set found $inst 1
        }
    }
    return [dict keys $found]
}

# Buffers and delay cells in series ahead of a pin, which is how hold repair
# lengthens a short path into a macro input
proc clock_tree::cells_ahead {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            break
        }
        set inst [$driver getInst]
        lappend found [[$inst getMaster] getName]
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return $found
}

proc clock_tree::macro_figures {macro clock_nets registers arrivals scene} {
    variable data_out
    set outputs {}
    set inputs  {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $clock_nets $net]} {
            continue
        }
        if {[$iterm isOutputSignal] && [string match $data_out [[$iterm getMTerm] getName]]} {
            lappend outputs $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }

    set capture [registers_of [lmap iterm $outputs {sta_pin $iterm}] fanout $registers]
    set driving [registers_of [lmap iterm $inputs {sta_pin $iterm}] fanin $registers]

    # largest load on a data output net, pins and wire
    set load 0.0
    set load_pin ""
    set sta_scene [sta::find_scene $scene]
    foreach iterm $outputs {
        set net [get_nets -of_objects [sta_pin $iterm]]
        set value [expr {[$net capacitance $sta_scene max] * 1e15}]
        if {$value > $load} {
            set load $value
            set load_pin [[$iterm getMTerm] getName]
        }
    }

    set delay_cells 0
    set buffers     0
    foreach iterm $inputs {
        foreach master [cells_ahead $iterm] {
            if {[string match *dlygate* $master]} {
                incr delay_cells
            } else {
                incr buffers
            }
        }
    }

    set figures [dict create outputs [llength $outputs] inputs [llength $inputs] \
                     capture [llength $capture] driving [llength $driving] load $load load_pin $load_pin \
                     delay_cells $delay_cells buffers $buffers]
    foreach key {capture driving} {
        set group [set $key]
        if {[llength $group]} {
            dict set figures ${key}_mean [mean [lmap inst $group {dict get $arrivals [dict get $registers $inst]}]]
        }
    }
    return $figures
}

# ------------------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------------------
# A bound is given by corner in its setting. A corner that the setting does
# not name is reported without a bound.
proc clock_tree::bound {name scene} {
    if {![info exists ::env($name)]} {
        error "setting $name is not given, see flow/config.mk"
    }
    set values $::env($name)
    if {[llength $values] == 1} {
        return $values
    }
    if {[dict exists $values $scene]} {
        return [dict get $values $scene]
    }
    return {}
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Writes the figures of one scene to file and prints them. Returns the bound
# lines that failed, and any figure that could not be computed is one of
# them. routed says whether the database's wires are to be measured.
proc clock_tree::report {scene file header routed} {
    variable clock
    variable port_inputs
    variable port_outputs
    set failed {}
    set lines  $header
    lappend lines ""

    # network and arrivals
    sta::worst_slack -max
    set network [network]
    set clock_nets {}
    foreach net [dict get $network nets] {
        dict set clock_nets $net 1
    }
    set registers {}
    set arrivals  {}
    dict for {domain pins} [dict get $network registers] {
        foreach iterm $pins {
            dict set arrivals $iterm [arrival $iterm $scene]
            dict set registers [$iterm getInst] $iterm
        }
    }
    set macro_pins {}
    dict for {domain pins} [dict get $network macros] {
        foreach iterm $pins {
            dict set arrivals $iterm [arrival $iterm $scene]
            lappend macro_pins [list [unescaped [[$iterm getInst] getName]] $iterm]
        }
    }

    set port_cells {}
    foreach cell [concat [get_fanout -from [get_ports $port_inputs] -endpoints_only -only_cells -flat] \
                         [get_fanin -to [get_ports $port_outputs] -startpoints_only -only_cells -flat]] {
        dict set port_cells [sta::sta_to_db_inst $cell] 1
    }

    # register groups
    set groups [dict create "all registers" {} "port registers" {}]
    dict for {domain pins} [dict get $network registers] {
        set times {}
        foreach iterm $pins {
            set time [dict get $arrivals $iterm]
            dict set times $iterm $time
            dict set groups "all registers" $iterm $time
            if {[dict exists $port_cells [$iterm getInst]]} {
                dict set groups "port registers" $iterm $time
            }
        }
        dict set groups [unescaped $domain] $times
    }

    lappend lines "Register clock arrivals in ns. The mean of all registers is the insertion delay."
    lappend lines ""
    lappend lines [format "%-6s %-28s %9s %7s %7s %7s %7s" corner group registers min mean max spread]
    set figures {}
    dict for {group times} $groups {
        set figure [spread $times]
        dict set figures $group $figure
        if {![llength $figure]} {
            lappend lines [format "%-6s %-28s %9d %7s %7s %7s %7s" $scene $group 0 - - - -]
            continue
        }
        lappend lines [format "%-6s %-28s %9d %7.3f %7.3f %7.3f %7.3f" $scene $group {*}[lrange $figure 0 4]]
    }
    lappend lines ""

    lappend lines "Earliest and latest registers, with the clock cell that drives each."
    lappend lines ""
    lappend lines [format "%-6s %-15s %-8s %7s  %-56s %s" corner group end arrival "clock pin" "clock cell"]
    set ends {}
    foreach group {"all registers" "port registers"} {
        set figure [dict get $figures $group]
        if {![llength $figure]} {
            continue
        }
        foreach end {earliest latest} iterm [lrange $figure 5 6] {
            set driver [unescaped [dict get $network driver [$iterm getInst]]]
            dict set ends $group $end "[unescaped [pin_name $iterm]] behind $driver"
            lappend lines [format "%-6s %-15s %-8s %7.3f  %-56s %s" $scene $group $end \
                [dict get $arrivals $iterm] [unescaped [pin_name $iterm]] $driver]
        }
    }
    lappend lines ""

    # macros
    lappend lines "Macros, times in ns. The offset is the earlier of the two register means less the"
    lappend lines "macro's clock arrival (positive when the macro is clocked early). The load is the"
    lappend lines "largest on a data output net, pins and wire, in fF."
    lappend lines ""
    lappend lines [format "%-6s %-34s %7s %8s %7s %8s %7s %7s %7s  %s" corner macro clock capture mean input mean offset load "output"]
    set offsets {}
    foreach item [lsort -index 0 $macro_pins] {
        lassign $item name iterm
        set macro [$iterm getInst]
        set macro_arrival [dict get $arrivals $iterm]
        set figure [macro_figures $macro $clock_nets $registers $arrivals $scene]
        set means {}
        foreach key {capture_mean driving_mean} {
            if {[dict exists $figure $key]} {
                lappend means [dict get $figure $key]
            }
        }
        if {[llength $means] == 2} {
            set offset [expr {[tcl::mathfunc::min {*}$means] - $macro_arrival}]
            dict set offsets $name $offset
            set offset [format %.3f $offset]
        } else {
            dict set offsets $name ""
            set offset -
        }
        foreach key {capture_mean driving_mean} {
            set $key -
            if {[dict exists $figure $key]} {
                set $key [format %.3f [dict get $figure $key]]
            }
        }
        lappend lines [format "%-6s %-34s %7.3f %8d %7s %8d %7s %7s %7.1f  %s" $scene $name $macro_arrival \
            [dict get $figure capture] $capture_mean [dict get $figure driving] $driving_mean \
            $offset [dict get $figure load] [dict get $figure load_pin]]
    }
    lappend lines ""

    # cells ahead of the macro inputs
    lappend lines "Buffers and delay cells in series ahead of the macros' inputs."
    lappend lines ""
    lappend lines [format "%-6s %-34s %7s %12s %8s" corner macro inputs "delay cells" buffers]
    set total_delay 0
    set total_buffers 0
    foreach item [lsort -index 0 $macro_pins] {
        lassign $item name iterm
        set figure [macro_figures [$iterm getInst] $clock_nets $registers $arrivals $scene]
        lappend lines [format "%-6s %-34s %7d %12d %8d" $scene $name [dict get $figure inputs] \
            [dict get $figure delay_cells] [dict get $figure buffers]]
        incr total_delay   [dict get $figure delay_cells]
        incr total_buffers [dict get $figure buffers]
    }
    lappend lines [format "%-6s %-34s %7s %12d %8d" $scene "all macros" "" $total_delay $total_buffers]
    lappend lines ""

    # inventory
    set masters {}
    foreach inst [dict get $network repeaters] {
        dict incr masters [[$inst getMaster] getName]
    }
    set gate_masters {}
    foreach inst [dict get $network gates] {
        dict incr gate_masters [[$inst getMaster] getName]
    }
    set dummy_masters {}
    foreach inst [dict get $network dummies] {
        dict incr dummy_masters [[$inst getMaster] getName]
    }
    set length 0
    set unrouted {}
    foreach net [dict get $network nets] {
        set net_length [wire_length $net]
        incr length $net_length
        if {!$net_length && [llength [loads $net]]} {
            lappend unrouted [unescaped [$net getName]]
        }
    }
    set block [ord::get_db_block]
    set millimetres [expr {double($length) / [$block getDbUnitsPerMicron] / 1000}]

    lappend lines "Clock network of $clock, walked from its port through buffers, inverters and gates."
    lappend lines "A dummy load is a buffer or inverter whose output drives no clock sink or clock cell."
    lappend lines ""
    lappend lines [format "  %-36s %8s %8s" "buffers and inverters" tree dummy]
    foreach master [lsort [dict keys $masters]] {
        set dummy [expr {[dict exists $dummy_masters $master] ? [dict get $dummy_masters $master] : 0}]
        lappend lines [format "  %-36s %8d %8d" $master [expr {[dict get $masters $master] - $dummy}] $dummy]
    }
    lappend lines [format "  %-36s %8d %8d" total \
        [expr {[llength [dict get $network repeaters]] - [llength [dict get $network dummies]]}] [llength [dict get $network dummies]]]
    lappend lines ""
    dict for {master count} $gate_masters {
        lappend lines [format "  %-36s %8d" "clock gates, $master" $count]
    }
    lappend lines [format "  %-36s %8d" "clock nets" [llength [dict get $network nets]]]
    if {$routed} {
        lappend lines [format "  %-36s %8.1f" "routed clock wire (mm)" $millimetres]
        lappend lines [format "  %-36s %8d" "clock nets with loads and no wire" [llength $unrouted]]
    } else {
        lappend lines [format "  %-36s %8s" "routed clock wire (mm)" "not read"]
    }
    lappend lines [format "  %-36s %8d" "registers off the clock network" [dict get $network unreached]]
    lappend lines [format "  %-36s %8d" "macros off the clock network" [expr {[dict get $network macro_count] - [llength $macro_pins]}]]
    lappend lines [format "  %-36s %8d" "antenna diodes on clock nets" [dict get $network diodes]]
    lappend lines [format "  %-36s %8d" "other loads of clock nets" [llength [dict get $network strays]]]
    foreach stray [lrange [dict get $network strays] 0 9] {
        lappend lines "    $stray"
    }
    lappend lines ""

    # bounds
    set checks {}
    set limit [bound CLOCK_TREE_SPREAD $scene]
    foreach group {"all registers" "port registers"} {
        set figure [dict get $figures $group]
        if {![llength $figure]} {
            lappend checks [list 0 "$scene spread of $group: no register found"]
        } elseif {$limit ne ""} {
            set value [lindex $figure 4]
            lappend checks [list [expr {$value <= $limit}] [format "%s spread of %s %.3f ns, at most %.2f ns (latest %s)" \
                $scene $group $value $limit [dict get $ends $group latest]]]
        }
    }
    set limit [bound CLOCK_TREE_INSERTION $scene]
    set figure [dict get $figures "all registers"]
    if {$limit ne "" && [llength $figure]} {
        set value [lindex $figure 2]
        lappend checks [list [expr {$value <= $limit}] [format "%s insertion delay %.3f ns, at most %.2f ns" $scene $value $limit]]
    }
    set limits [bound CLOCK_TREE_MACRO_OFFSET $scene]
    if {![dict size $offsets]} {
        lappend checks [list 0 "$scene macro offset: no macro clock pin found"]
    }
    dict for {name value} $offsets {
        if {$value eq ""} {
            lappend checks [list 0 "$scene macro offset of $name cannot be computed: a register group is empty"]
        } elseif {[llength $limits] == 2} {
            lassign $limits low high
            lappend checks [list [expr {$value >= $low && $value <= $high}] \
                [format "%s macro offset of %s %.3f ns, between %.2f and %.2f ns" $scene $name $value $low $high]]
        }
    }
    set limit [bound CLOCK_TREE_DUMMY_LOADS $scene]
    set value [llength [dict get $network dummies]]
    lappend checks [list [expr {$value <= $limit}] "dummy loads $value, at most $limit"]
    if {[dict get $network unreached]} {
        lappend checks [list 0 "[dict get $network unreached] registers are off the clock network"]
    }
    if {[llength $macro_pins] != [dict get $network macro_count]} {
        lappend checks [list 0 "[expr {[dict get $network macro_count] - [llength $macro_pins]}] macros are off the clock network"]
    }
    if {[llength [dict get $network strays]]} {
        lappend checks [list 0 "[llength [dict get $network strays]] clock net loads are no clock sink or clock cell"]
    }
    if {$routed && ($length == 0 || [llength $unrouted])} {
        lappend checks [list 0 "routed clock wire cannot be measured: [llength $unrouted] clock nets with loads have no wire"]
    }

    lappend lines "Bounds"
    lappend lines ""
    foreach check $checks {
        lassign $check pass text
        set line "[expr {$pass ? "PASS" : "FAIL"}] $text"
        lappend lines $line
        if {!$pass} {
            lappend failed $line
        }
    }
    lappend lines ""

    set stream [open $file w]
    puts $stream [join $lines "\n"]
    close $stream
    puts [join $lines "\n"]
    return $failed
}
