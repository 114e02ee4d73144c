# ==============================================================================
# region.tcl  Placement region for the claim loop
# ==============================================================================

source flow/scripts/common.tcl

open_stage 2_4_pdn

# ------------------------------------------------------------------------------
# Claim-loop cells
# ------------------------------------------------------------------------------
set paths [unit_paths $::env(REGION_MODULES)]
if {![llength $paths]} {
    error "no instance of $::env(REGION_MODULES) in the netlist"
}

set members [unit_cells $paths]
set member_area 0.0
foreach inst $members {
    set master [$inst getMaster]
    set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Region in the association band
# ------------------------------------------------------------------------------
# The band lies between the peak-list macros on the south edge and the
# channel below the lowest spectrum macros. The region is centred in it and
# sized for its cells at REGION_DENSITY, twice as wide as high. It is
# exclusive, so that global placement keeps other cells out of it.
set band_low  0
set band_high 1e9
foreach inst [macros] {
    set box [$inst getBBox]
    if {[regexp {^u_peak_list_} [$inst getName]]} {
        set band_low [expr {max($band_low, [microns [$box yMax]])}]
    } else {
        set band_high [expr {min($band_high, [microns [$box yMin]] - $::env(MACRO_CHANNEL))}]
    }
}
set band_low  [expr {$band_low + $::env(MACRO_CHANNEL)}]

set core     [[block] getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [expr {($band_low + $band_high) / 2}]

set area     [expr {$member_area / $::env(REGION_DENSITY)}]
set height   [expr {min(sqrt($area / 2), $band_high - $band_low)}]
set width    [expr {$area / $height}]

set region [odb::dbRegion_create [block] claim_loop]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
    [dbu [expr {$centre_x - $width / 2}]] [dbu [expr {$centre_y - $height / 2}]] \
    [dbu [expr {$centre_x + $width / 2}]] [dbu [expr {$centre_y + $height / 2}]]
set group [odb::dbGroup_create $region claim_loop]
foreach inst $members {
    $group addInst $inst
}

# ------------------------------------------------------------------------------
# Output control beside the association
# ------------------------------------------------------------------------------
# Only the output port registers belong at the pins. The merge, settle and
# skid logic answers status_valid and the association's result word in the
# same cycle (status_valid to u_assoc/fetch_pointer runs through the output's
# ready term), so it is fenced in the spine just above the claim loop,
# together with the status and acceptance units. With the output logic fenced
# alone, timing-driven placement stopped on status_valid (RSZ-2008).
set output_members {}
set output_area 0.0
foreach inst [unit_cells {u_output u_status u_accept}] {
    if {[regexp {^u_output/m_axis_t[a-z]+(\[[0-9]+\])?\$} [$inst getName]]} {
        continue
    }
    lappend output_members $inst
    set master [$inst getMaster]
    set output_area [expr {$output_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {![llength $output_members]} {
    error "no output control cells in u_output"
}

set output_height [expr {sqrt($output_area / $::env(REGION_DENSITY) / 2)}]
set output_width  [expr {2 * $output_height}]
set output_y0     [expr {$centre_y + $height / 2 + $::env(MACRO_HALO)}]
set output_box    [list [expr {$centre_x - $output_width / 2}] $output_y0 \
                        [expr {$centre_x + $output_width / 2}] [expr {$output_y0 + $output_height}]]

set output_region [odb::dbRegion_create [block] output_control]
$output_region setRegionType EXCLUSIVE
odb::dbBox_create $output_region {*}[lmap value $output_box {dbu $value}]
set output_group [odb::dbGroup_create $output_region output_control]
foreach inst $output_members {
    $output_group addInst $inst
}

set stream [open $reports_dir/region.txt w]
puts $stream [format "%-24s %s" "units" $paths]
puts $stream [format "%-24s %d" "cells" [llength $members]]
puts $stream [format "%-24s %.1f um2" "cell area" $member_area]
puts $stream [format "%-24s (%.2f %.2f) (%.2f %.2f)" "region" \
    [expr {$centre_x - $width / 2}] [expr {$centre_y - $height / 2}] \
    [expr {$centre_x + $width / 2}] [expr {$centre_y + $height / 2}]]
puts $stream [format "%-24s %.2f to %.2f um" "association band" $band_low $band_high]
puts $stream [format "%-24s %d" "output control cells" [llength $output_members]]
puts $stream [format "%-24s (%.2f %.2f) (%.2f %.2f)" "output control region" {*}$output_box]
close $stream
puts [exec cat $reports_dir/region.txt]

save_stage 2_5_region
