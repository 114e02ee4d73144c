# ==============================================================================
# global_place.tcl  Global placement
# ==============================================================================

source flow/scripts/common.tcl

open_stage 2_5_region

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Timing-driven, because the worst paths were weak drivers on nets that cross
# the claim-loop region's edge. It takes four times as long and leaves the
# repair stages little to do.
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
foreach name {claim_loop output_control} {
    set box     [lindex [[[block] findRegion $name] getBoundaries] 0]
    set members [[[block] findGroup $name] getInsts]
    set inside  0
    foreach inst $members {
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            incr inside
        }
    }
    set others 0
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                incr others
            }
        }
    }
    puts [format "%s region: %d of %d cells inside, %d other cells inside" $name $inside [llength $members] $others]
}

# ------------------------------------------------------------------------------
# Cells at the macro pins
# ------------------------------------------------------------------------------
# A macro pin's only partner cell is moved to the first rows outside the
# halo, straight across from the pin: the capture logic behind each A_DOUT
# and the register or driver ahead of each input. Placement left some of
# them hundreds of microns away (A_DOUT[13] of u_spectrum_b_const drove
# 133.8 fF against its 64 fF limit). Detailed placement legalises them.
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set moved 0
foreach macro [macros] {
    set box    [$macro getBBox]
    set facing [expr {[$macro getOrient] eq "MX" ? "north" : "south"}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set partners {}
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} {
                lappend partners $other
            }
        }
        if {[llength $partners] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        set inst [[lindex $partners 0] getInst]
        if {[$inst isFixed] || [$inst getGroup] ne "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set depth [expr {[$iterm isOutputSignal] ? 2 : 1}]
        set offset [expr {$::env(MACRO_HALO) + $depth * $row_height}]
        set y [expr {$facing eq "south" ? [microns [$box yMin]] - $offset : [microns [$box yMax]] + $offset - $row_height}]
        set x [expr {[microns $pin_x] - [microns [[$inst getMaster] getWidth]] / 2}]
        $inst setLocation [dbu $x] [dbu $y]
        incr moved

        # The capture register behind the gates on A_DOUT follows them, one
        # row further out for each cell of the chain. A chain is followed
        # while each cell has one load; synthesis made the AND with
        # capture_pending a nand2 and an inv on some bits, and in the release 1.1 run
        # the register behind two gates stood up to 618 um from its pin.
        if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential]} {
            continue
        }
        for {set step 0} {$step < 3} {incr step} {
            set loads {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal]} {
                            lappend loads [$load getInst]
                        }
                    }
                }
            }
            set next [lindex $loads 0]
            if {[llength $loads] != 1 || [$next isFixed] || [$next getGroup] ne "NULL" || [[$next getMaster] isBlock]} {
                break
            }
            set y [expr {$facing eq "south" ? $y - $row_height : $y + $row_height}]
            set x [expr {[microns $pin_x] - [microns [[$next getMaster] getWidth]] / 2}]
            $next setLocation [dbu $x] [dbu $y]
            incr moved
            if {[[$next getMaster] isSequential]} {
                break
            }
            set inst $next
        }
    }
}
puts "cells moved to macro pins: $moved"

# ------------------------------------------------------------------------------
# Merge logic at the spine
# ------------------------------------------------------------------------------
# Nothing can be routed over a macro, so a cell that joins two buffers of one
# column must not stand in a channel. Placement put the CFAR's OR merge of a
# column's read data beside the macros (u_cfar/_16880_ at x 93.6 um, run T6),
# and global route then overflowed on Metal2 over the macros. Such a cell is
# moved to the spine's edge beside its column, at the mean height of the
# buffers that it joins, and detailed placement legalises it there.
proc spectrum_unit {inst} {
    if {[regexp {^u_spectrum_([ab])_(up|down|const)/} [$inst getName] -> half segment]} {
        return ${half}_$segment
    }
    return ""
}

set column_edge {}
set column_span {}
foreach macro [macros] {
    if {[regexp {^u_spectrum_([ab])_} [$macro getName] -> half]} {
        set box [$macro getBBox]
        # 20 um into the spine, clear of the cells at the macros' last pins
        set inset [dbu [expr {$::env(MACRO_HALO) + 20}]]
        dict set column_edge $half [expr {$half eq "a" ? [$box xMax] + $inset : [$box xMin] - $inset}]
        if {[dict exists $column_span $half]} {
            lassign [dict get $column_span $half] low high
            dict set column_span $half [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
        } else {
            dict set column_span $half [list [$box yMin] [$box yMax]]
        }
    }
}

set merge_cells {a {} b {}}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [spectrum_unit $inst] ne "" || [$inst getGroup] ne "NULL"} {
        continue
    }
    set units {}
    set heights {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set unit [spectrum_unit [$other getInst]]
            if {$unit ne "" && ![dict exists $units $unit]} {
                dict set units $unit 1
                lappend heights [lindex [[$other getInst] getLocation] 1]
            }
        }
    }
    foreach half {a b} {
        set joined [llength [lsearch -all -glob [dict keys $units] ${half}_*]]
        if {$joined < 2 || [llength [dict keys $units]] != $joined} {
            continue
        }
        set y [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}]
        dict lappend merge_cells $half [list $inst $y]
    }
}

# The merge cells of a column all have about the same mean height, that of
# the down channel's mouth. Stacked there they filled the rows to 89% and
# held most of the router's markers (run R1.2), so they are spread evenly
# along the column's edge in the order of their mean heights.
set merged 0
set row_dbu [dbu $row_height]
foreach half {a b} {
    set cells [lsort -integer -index 1 [dict get $merge_cells $half]]
    if {![llength $cells]} {
        continue
    }
    lassign [dict get $column_span $half] low high
    set pitch [expr {double($high - $low) / [llength $cells]}]
    set index 0
    foreach entry $cells {
        lassign $entry inst mean
        set y [expr {$low + round(($index + 0.5) * $pitch / $row_dbu) * $row_dbu}]
        set width [[$inst getMaster] getWidth]
        set x [expr {$half eq "a" ? [dict get $column_edge a] : [dict get $column_edge b] - $width}]
        $inst setLocation $x $y
        incr index
        incr merged
    }
}
puts "column merge cells moved to the spine: $merged"

# ------------------------------------------------------------------------------
# Buffers at the channel mouths
# ------------------------------------------------------------------------------
# A net with loads in two buffers of one column (a bit of the spectrum write
# data, for example) would still join their channels straight across the
# macros, since its Steiner tree ignores the blockages (run T7). Each such
# buffer gets its own repeater at the spine's edge beside its channel, so
# that the net itself stays in the spine.
set mouth_cell [[ord::get_db] findMaster $::env(CHANNEL_MOUTH_BUFFER)]
set mouths 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads {}
    set driver_unit ""
    foreach iterm [$net getITerms] {
        set unit [spectrum_unit [$iterm getInst]]
        if {[$iterm isOutputSignal]} {
            set driver_unit $unit
        } elseif {$unit ne ""} {
            dict lappend loads $unit $iterm
        }
    }
    if {$driver_unit ne ""} {
        continue
    }
    foreach half {a b} {
        set units [lsearch -all -inline -glob [dict keys $loads] ${half}_*]
        if {[llength $units] < 2} {
            continue
        }
        foreach unit $units {
            set pins {}
            set heights {}
            foreach iterm [dict get $loads $unit] {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                lappend heights [microns [lindex [[$iterm getInst] getLocation] 1]]
            }
            set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
            set x [microns [expr {$half eq "a" ? [dict get $column_edge a] : [dict get $column_edge b] - [$mouth_cell getWidth]}]]
            insert_buffer -buffer_cell $::env(CHANNEL_MOUTH_BUFFER) -net [get_nets [$net getName]] \
                -load_pins $pins -location [list $x $y] -buffer_name mouth_$mouths -net_name mouth_net_$mouths
            incr mouths
        }
    }
}
puts "channel mouth buffers: $mouths"

save_stage 3_1_global_place
