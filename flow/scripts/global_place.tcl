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

        # the capture register behind a gate on A_DOUT goes one row further
        if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential]} {
            continue
        }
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
        set register [lindex $loads 0]
        if {[llength $loads] == 1 && [[$register getMaster] isSequential] && ![$register isFixed] &&
            [$register getGroup] eq "NULL"} {
            set y [expr {$facing eq "south" ? $y - $row_height : $y + $row_height}]
            set x [expr {[microns $pin_x] - [microns [[$register getMaster] getWidth]] / 2}]
            $register setLocation [dbu $x] [dbu $y]
            incr moved
        }
    }
}
puts "cells moved to macro pins: $moved"

save_stage 3_1_global_place
