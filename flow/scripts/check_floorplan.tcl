# ==============================================================================
# check_floorplan.tcl  Floorplan and scan targets of the placed design
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Each input can be replaced from the environment, so that CI can show that a
# bad pin order or bad settings fail.
set odb_file      [setting CHECK_ODB build/pts/3_place.odb]
set settings_file [setting CHECK_SETTINGS flow/config.mk]
set pins_file     [setting CHECK_PINS_ORDER flow/pins.order]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set frozen_die          {0 0 2368.80 1701.00}
set frozen_core         {10.08 11.34 2358.72 1689.66}
set target_utilization  52.0
set utilization_margin  0.5
set target_aspect       1.4
set aspect_margin       0.005
set target_chains       8
set min_channel         80.0
set pin_band            38.8
set signal_layers       {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set chip_layer          TopMetal2

# Every missed target prints FAIL, and the script then exits with status 1.
set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
set settings {}
set stream [open $settings_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $stream

proc value {name} {
    if {![dict exists $::settings $name]} {
        verdict "setting $name" 0 "missing from $::settings_file"
        return ""
    }
    return [dict get $::settings $name]
}

# The outline fixed at RTL freeze (doc/plan.rst, Table 17), die and core as
# x0 y0 x1 y1 in um. The settings must give it as numbers, and the database
# must hold it to the database unit.
proc same_outline {a b} {
    if {[llength $a] != 4 || [llength $b] != 4} {
        return 0
    }
    foreach x $a y $b {
        if {![string is double -strict $x] || ![string is double -strict $y] || abs($x - $y) > 1e-6} {
            return 0
        }
    }
    return 1
}
set die_setting [value DIE_AREA]
verdict "setting DIE_AREA" [same_outline $die_setting $frozen_die] \
    "$die_setting in $settings_file (frozen $frozen_die)"
set core_setting [value CORE_AREA]
verdict "setting CORE_AREA" [same_outline $core_setting $frozen_core] \
    "$core_setting in $settings_file (frozen $frozen_core)"
set chains_setting [value SCAN_CHAINS]
verdict "setting SCAN_CHAINS" [expr {$chains_setting eq $target_chains}] "$chains_setting in $settings_file"
set top_layer [value MAX_ROUTING_LAYER]
verdict "setting MAX_ROUTING_LAYER" [expr {$top_layer eq [lindex $signal_layers end]}] "$top_layer in $settings_file"
set bottom_layer [value MIN_ROUTING_LAYER]
verdict "setting MIN_ROUTING_LAYER" [expr {$bottom_layer in $signal_layers}] "$bottom_layer in $settings_file"
set halo [value MACRO_HALO]

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc microns {dbu} {
    return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Outline and utilisation
# ------------------------------------------------------------------------------
set core        [$block getCoreArea]
set die_box     [$block getDieArea]
foreach {name box frozen} [list die $die_box $frozen_die core $core $frozen_core] {
    set held [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    set exact 1
    foreach x $held y $frozen {
        if {round($x * [$block getDbUnitsPerMicron]) != round($y * [$block getDbUnitsPerMicron])} {
            set exact 0
        }
    }
    verdict "frozen $name" $exact "[format {%.2f %.2f %.2f %.2f} {*}$held] um (frozen $frozen)"
}
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect      [expr {$core_width / $core_height}]
verdict "core aspect" [expr {abs($aspect / $target_aspect - 1) <= $aspect_margin}] \
    [format "%.2f x %.2f um, %.4f (target %.1f)" $core_width $core_height $aspect $target_aspect]

set cell_property  [odb::dbDoubleProperty_find $block starting_cell_area]
set macro_property [odb::dbDoubleProperty_find $block starting_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    verdict "starting utilisation" 0 "the floorplan stored no starting area"
} else {
    set utilization [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) / ($core_width * $core_height)}]
    verdict "starting utilisation" [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
        [format "%.2f %% (target %.0f %%)" $utilization $target_utilization]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        if {[regexp {^u_spectrum_([ab])_(up|down|const)/} $name -> half segment]} {
            dict set macros spectrum_${half}_$segment $inst
        } elseif {[regexp {^u_peak_list_([ab])/} $name -> half]} {
            dict set macros peak_list_$half $inst
        }
    }
}
verdict "macro count" [expr {[dict size $macros] == 8}] "[dict size $macros] buffer macros found"

set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
dict for {slot inst} $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set expected [expr {[string match spectrum_* $slot] ? "R0" : "MX"}]
    verdict "orientation $slot" [expr {$orient eq $expected}] "$orient (expected $expected)"

    set west [expr {[$box xMax] < $core_centre}]
    set half [expr {[string match *_a* $slot] ? "a" : "b"}]
    verdict "column $slot" [expr {$west == ($half eq "a")}] [expr {$west ? "west" : "east"}]
}
foreach half {a b} {
    set ys {}
    foreach segment {up down const} {
        if {[dict exists $macros spectrum_${half}_$segment]} {
            lappend ys [[[dict get $macros spectrum_${half}_$segment] getBBox] yMin]
        }
    }
    verdict "order spectrum_$half" [expr {[llength $ys] == 3 && [lindex $ys 0] > [lindex $ys 1] && [lindex $ys 1] > [lindex $ys 2]}] \
        "up, down and constant from north to south"
    if {[dict exists $macros peak_list_$half]} {
        set box [[dict get $macros peak_list_$half] getBBox]
        verdict "south edge peak_list_$half" [expr {[$box yMin] == [$core yMin]}] [format "foot at %.2f um" [microns [$box yMin]]]
    }
}

# Channel on the pin side of each spectrum macro, free of other macros.
dict for {slot inst} $macros {
    if {![string match spectrum_* $slot]} {
        continue
    }
    set box [$inst getBBox]
    set gap [microns [expr {[$box yMin] - [$core yMin]}]]
    dict for {other other_inst} $macros {
        set other_box [$other_inst getBBox]
        if {$other ne $slot && [$other_box yMax] <= [$box yMin] &&
            [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
            set gap [expr {min($gap, [microns [expr {[$box yMin] - [$other_box yMax]}]])}]
        }
    }
    verdict "channel $slot" [expr {$gap >= $min_channel}] [format "%.2f um below the pin edge" $gap]
}

# Keep-out: no row and no cell within the halo of a macro.
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
dict for {slot inst} $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_dbu + 1}]
    set y0 [expr {[$box yMin] - $halo_dbu + 1}]
    set x1 [expr {[$box xMax] + $halo_dbu - 1}]
    set y1 [expr {[$box yMax] + $halo_dbu - 1}]
    set intruders 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            incr intruders
        }
    }
    verdict "keep-out $slot" [expr {$halo > 0 && $intruders == 0}] "$intruders rows within the $halo um halo"
}
set cells_in_halo 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell_box [$inst getBBox]
    dict for {slot macro} $macros {
        set box [$macro getBBox]
        if {[$cell_box xMin] < [$box xMax] + $halo_dbu && [$cell_box xMax] > [$box xMin] - $halo_dbu &&
            [$cell_box yMin] < [$box yMax] + $halo_dbu && [$cell_box yMax] > [$box yMin] - $halo_dbu} {
            incr cells_in_halo
        }
    }
}
verdict "keep-out cells" [expr {$cells_in_halo == 0}] "$cells_in_halo cells within a macro halo"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set spans {}
set stream [open $pins_file]
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[lindex $line 0] eq "span"} {
        lappend spans [list [lindex $line 1] [lindex $line 2] [lindex $line 3] {}]
    } else {
        lset spans end 3 [concat [lindex $spans end 3] [list $line]]
    }
}
close $stream

set listed 0
foreach span $spans {
    lassign $span edge from to names
    set wrong_edge {}
    set outside {}
    set previous -1
    set out_of_order {}
    foreach name $names {
        incr listed
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend wrong_edge "$name (no pin)"
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        switch $edge {
            north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]; set length [$die dx] }
            south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]; set length [$die dx] }
            east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]; set length [$die dy] }
            west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]; set length [$die dy] }
        }
        if {!$on_edge} {
            lappend wrong_edge $name
        }
        set fraction [expr {double($along) / $length}]
        if {$fraction < $from - 0.001 || $fraction > $to + 0.001} {
            lappend outside $name
        }
        if {$along <= $previous} {
            lappend out_of_order $name
        }
        set previous $along
    }
    set label "$edge [lindex $names 0] to [lindex $names end]"
    verdict "pin side $label" [expr {![llength $wrong_edge]}] \
        [expr {[llength $wrong_edge] ? "off the $edge edge: $wrong_edge" : "[llength $names] pins on the $edge edge"}]
    verdict "pin span $label" [expr {![llength $outside]}] \
        [expr {[llength $outside] ? "outside $from to $to: $outside" : "within $from to $to of the edge"}]
    verdict "pin order $label" [expr {![llength $out_of_order]}] \
        [expr {[llength $out_of_order] ? "out of order at: $out_of_order" : "in file order"}]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
verdict "pin list" [expr {$listed == $signal_ports}] "$listed pins listed, $signal_ports signal ports"

# The stream pins stand above the spine between the spectrum columns, so that
# no net from a pin register crosses a macro.
set spine_x0 [$die xMin]
set spine_x1 [$die xMax]
dict for {slot inst} $macros {
    if {[string match spectrum_a_* $slot]} {
        set spine_x0 [expr {max($spine_x0, [[$inst getBBox] xMax] + $halo_dbu)}]
    } elseif {[string match spectrum_b_* $slot]} {
        set spine_x1 [expr {min($spine_x1, [[$inst getBBox] xMin] - $halo_dbu)}]
    }
}
foreach span $spans {
    lassign $span edge from to names
    if {$edge ne "north"} {
        continue
    }
    set span_x0 [expr {$from * [$die dx]}]
    set span_x1 [expr {$to * [$die dx]}]
    verdict "north span [lindex $names 0] above the spine" [expr {$span_x0 >= $spine_x0 && $span_x1 <= $spine_x1}] \
        [format "%.2f to %.2f um, spine %.2f to %.2f um" [microns $span_x0] [microns $span_x1] [microns $spine_x0] [microns $spine_x1]]
}

# ------------------------------------------------------------------------------
# Macro surroundings
# ------------------------------------------------------------------------------
# The layers of MACRO_BLOCKED_LAYERS (Metal4 and Metal5) are blocked over
# each macro and its halo.
foreach layer_name $::env(MACRO_BLOCKED_LAYERS) {
    set layer [$tech findLayer $layer_name]
    dict for {slot inst} $macros {
        set box [$inst getBBox]
        set covered 0
        foreach obstruction [$block getObstructions] {
            set blockage [$obstruction getBBox]
            if {[$blockage getTechLayer] eq $layer &&
                [$blockage xMin] <= [$box xMin] - $halo_dbu && [$blockage yMin] <= [$box yMin] - $halo_dbu &&
                [$blockage xMax] >= [$box xMax] + $halo_dbu && [$blockage yMax] >= [$box yMax] + $halo_dbu} {
                set covered 1
            }
        }
        verdict "$layer_name blockage $slot" $covered \
            [expr {$covered ? "macro and halo covered" : "no $layer_name blockage over the macro and its halo"}]
    }
}

# A macro pin with a single partner cell has it close by, to keep the macro's
# output load and input slew low.
set pin_reach      50.0
set far_partners   0
set worst_distance 0.0
set worst_pin      ""
dict for {slot inst} $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set partners {}
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} {
                lappend partners $other
            }
        }
        # a tie cell holds a constant, which has no slew or load to keep low
        if {[llength $partners] != 1 ||
            [string match {sg13g2_tie*} [[[[lindex $partners 0] getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [[lindex $partners 0] getAvgXY] found cell_x cell_y
        set distance [microns [expr {abs($pin_x - $cell_x) + abs($pin_y - $cell_y)}]]
        if {$distance > $worst_distance} {
            set worst_distance $distance
            set worst_pin "$slot/[[$iterm getMTerm] getName]"
        }
        if {$distance > $pin_reach} {
            incr far_partners
        }
    }
}
verdict "macro pin partners" [expr {$far_partners == 0}] \
    [format "%d single partners beyond %.0f um, worst %.1f um at %s" $far_partners $pin_reach $worst_distance $worst_pin]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A chain is traced from scan_in through each flip-flop's SCD pin and its Q
# output to scan_out, across any buffers that repair has added.
proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[llength [$master getMTerms]] <= 4 && [$master findMTerm A] ne "NULL" &&
                  [$master findMTerm X] ne "NULL" && [string match *buf* [$master getName]]}]
}

proc scan_targets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $iterm]
            } elseif {$pin eq "A" && [is_buffer $inst]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}

set lengths {}
set visited {}
set chain_faults {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {1} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            lappend chain_faults "chain $chain breaks after $length flip-flops ([llength $targets] successors)"
            break
        }
        lassign [lindex $targets 0] kind target
        if {$kind eq "port"} {
            if {[$target getName] ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at [$target getName]"
            }
            break
        }
        set inst [$target getInst]
        if {[dict exists $visited $inst]} {
            lappend chain_faults "chain $chain revisits [$inst getName]"
            break
        }
        dict set visited $inst 1
        incr length
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [$inst getName] with Q open"
            break
        }
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
verdict "scan chains" [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "$target_chains chains traced from scan_in to scan_out"}]
verdict "scan lengths" [expr {$longest - $shortest <= 1 && $longest > 0}] "lengths $lengths"
verdict "scan coverage" [expr {[dict size $visited] == $scan_flops}] "[dict size $visited] of $scan_flops scan flip-flops on a chain"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set chip_layer_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_layer} {
                incr chip_layer_shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $chip_layer} {
                incr chip_layer_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $chip_layer} {
                incr chip_layer_shapes
            }
        }
    }
}
verdict "nothing on $chip_layer" [expr {$chip_layer_shapes == 0}] "$chip_layer_shapes shapes"

set top_routing [$block getMaxRoutingLayer]
set top_name [expr {$top_routing > 0 ? [[$tech findRoutingLayer $top_routing] getName] : "unset"}]
verdict "routing layers in database" [expr {$top_name eq [lindex $signal_layers end]}] "top routing layer $top_name"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_supplies 0
set first_open ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                incr open_supplies
                if {$first_open eq ""} {
                    set first_open "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
}
verdict "supply pins" [expr {$open_supplies == 0}] "$open_supplies unconnected $first_open"

foreach net_name {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net_name} message]}]
    verdict "grid $net_name" $ok [expr {$ok ? "every shape and instance connected" : $message}]
}

# VDD strap inside the pin-side band of every macro
dict for {slot inst} $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set band_low  [expr {[$box yMax] - round($pin_band * [$block getDbUnitsPerMicron])}]
        set band_high [$box yMax]
    } else {
        set band_low  [$box yMin]
        set band_high [expr {[$box yMin] + round($pin_band * [$block getDbUnitsPerMicron])}]
    }
    set straps 0
    foreach swire [[$block findNet VDD] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
                continue
            }
            set overlap [expr {min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin])}]
            if {[$wire yMin] >= $band_low && [$wire yMax] <= $band_high && $overlap >= ([$box xMax] - [$box xMin]) / 2} {
                incr straps
            }
        }
    }
    verdict "pin-side VDD strap $slot" [expr {$straps > 0}] "$straps Metal5 straps in the $pin_band um band"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures targets FAILED"
    exit 1
}
puts "check_floorplan: all targets met"
