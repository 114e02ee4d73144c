# ==============================================================================
# pdn.tcl  Power grid for the cell rows and the SRAM macros
# ==============================================================================

source flow/scripts/common.tcl

open_stage 2_3_pin_place

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
# The kit has no tap or end cells. Rows are cut around the macros instead,
# which leaves a keep-out of MACRO_HALO on every side of each macro.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
# The array supply of the macros runs from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Metal1 and Metal5 both run horizontally here, so the follow-pin rails are
# tied straight to the vertical TopMetal1 stripes by via stacks. The
# TopMetal1 stripes are the block's supply pins. TopMetal2 stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# Horizontal Metal5 straps cross the macros' vertical Metal4 supply stripes.
# VDD! covers only the 38.8 um beside the pin edge (apart from four central
# stripes), so the 20 um pitch puts two VDD straps in that band whether the
# macro stands R0 (band at its foot) or MX (band at its head).
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]

add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -spacing 8.00 -pitch 20.0 -offset 4.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports_dir/grid_$net.rpt
}

# ------------------------------------------------------------------------------
# Signal layers over the macros
# ------------------------------------------------------------------------------
# Over a macro, Metal4 holds its 2.81 um supply stripes with obstructions
# between them, and the slivers left are narrower than a wire. Global route
# still counted their tracks, so the router was sent over the macros and left
# shorts there. With Metal4 alone blocked, the buses shared by the buffers of
# one column crossed the lower macros on Metal5 and TopMetal1 instead, and
# the router left 2,505 markers inside the macros after six passes (run T4).
# Metal4 and Metal5 are therefore blocked over each macro and its halo, so
# that every bus reaches a channel through the spine. TopMetal1 stays open
# for the few nets that must cross a macro upright, the clock tree's
# branches to registers on the macro's far side above all: with TopMetal1
# blocked too, global route took them round the 784 um macros, and the tree
# stage's +0.057 ns became -1.873 ns setup and -0.965 ns hold at global
# route (run T10), against -0.521 ns and -0.107 ns with TopMetal1 open (run
# T11). The blockages are added after pdngen, so that the macro grid keeps
# its vias.
set halo [dbu $::env(MACRO_HALO)]
foreach layer_name $::env(MACRO_BLOCKED_LAYERS) {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    foreach inst [macros] {
        set box [$inst getBBox]
        odb::dbObstruction_create [block] $layer \
            [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}

# ------------------------------------------------------------------------------
# Channels between the spectrum macros
# ------------------------------------------------------------------------------
# Placement filled the channels between the stacked macros with CFAR logic,
# and with no layer over the macros global route then overflowed at the
# channels' mouths on the spine (run T5). Only a band of CHANNEL_PIN_BAND
# below each macro's pin edge keeps its rows, for the buffer's own registers,
# drivers and diodes. The rest of each channel loses its rows beside the
# macros and is kept for wires. Rows are cut rather than blocked, because
# global placement counts every placement blockage into each region's fixed
# area (run T6).
set macro_boxes {}
foreach inst [macros] {
    if {[regexp {^u_spectrum_} [$inst getName]]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set wire_bands {}
foreach upper $macro_boxes {
    foreach lower $macro_boxes {
        if {[$lower xMin] != [$upper xMin] || [$lower yMax] >= [$upper yMin]} {
            continue
        }
        set between 0
        foreach other $macro_boxes {
            if {[$other xMin] == [$upper xMin] && [$other yMin] > [$lower yMax] && [$other yMax] < [$upper yMin]} {
                set between 1
            }
        }
        if {!$between} {
            lappend wire_bands [list [$upper xMin] [expr {[$lower yMax] + $halo}] [$upper xMax] \
                [expr {[$upper yMin] - $halo - [dbu $::env(CHANNEL_PIN_BAND)]}]]
        }
    }
}

set rows_cut 0
foreach row [[block] getRows] {
    set box   [$row getBBox]
    set kept  [list [list [$box xMin] [$box xMax]]]
    foreach band $wire_bands {
        lassign $band x0 y0 x1 y1
        if {[$box yMin] < $y0 || [$box yMax] > $y1} {
            continue
        }
        set pieces {}
        foreach piece $kept {
            lassign $piece start end
            if {$end <= $x0 || $start >= $x1} {
                lappend pieces $piece
                continue
            }
            if {$start < $x0} {
                lappend pieces [list $start $x0]
            }
            if {$end > $x1} {
                lappend pieces [list $x1 $end]
            }
        }
        set kept $pieces
    }
    if {[llength $kept] == 1 && [lindex $kept 0] eq [list [$box xMin] [$box xMax]]} {
        continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set name       [$row getName]
    set origin_y   [$box yMin]
    set orient     [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $kept {
        lassign $piece start end
        set offset [expr {($start - [$box xMin]) % $site_width}]
        if {$offset} {
            set start [expr {$start + $site_width - $offset}]
        }
        set sites [expr {($end - $start) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create [block] ${name}_$index $site $start $origin_y $orient HORIZONTAL $sites $site_width
        }
        incr index
    }
    incr rows_cut
}
puts "channel rows cut: $rows_cut"

save_stage 2_4_pdn
