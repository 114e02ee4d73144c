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

set stream [open $reports_dir/region.txt w]
puts $stream [format "%-24s %s" "units" $paths]
puts $stream [format "%-24s %d" "cells" [llength $members]]
puts $stream [format "%-24s %.1f um2" "cell area" $member_area]
puts $stream [format "%-24s (%.2f %.2f) (%.2f %.2f)" "region" \
    [expr {$centre_x - $width / 2}] [expr {$centre_y - $height / 2}] \
    [expr {$centre_x + $width / 2}] [expr {$centre_y + $height / 2}]]
puts $stream [format "%-24s %.2f to %.2f um" "association band" $band_low $band_high]
close $stream
puts [exec cat $reports_dir/region.txt]

save_stage 2_5_region
