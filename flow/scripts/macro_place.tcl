# ==============================================================================
# macro_place.tcl  Spectrum and peak-list macros by query
# ==============================================================================

source flow/scripts/common.tcl

open_stage 2_1_floorplan

# ------------------------------------------------------------------------------
# Macros by instance path
# ------------------------------------------------------------------------------
# Each of the eight macros sits in its own buffer unit, which names it.
set slots {}
foreach inst [macros] {
    set name [$inst getName]
    if {[regexp {^u_spectrum_([ab])_(up|down|const)/} $name -> half segment]} {
        dict set slots spectrum_${half}_$segment $inst
    } elseif {[regexp {^u_peak_list_([ab])/} $name -> half]} {
        dict set slots peak_list_$half $inst
    } else {
        error "macro $name belongs to no buffer unit"
    }
}
if {[dict size $slots] != 8} {
    error "expected 8 buffer macros, found [dict size $slots]: [dict keys $slots]"
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
set core       [[block] getCoreArea]
set core_x0    [microns [$core xMin]]
set core_y0    [microns [$core yMin]]
set core_x1    [microns [$core xMax]]
set core_y1    [microns [$core yMax]]

set master     [[dict get $slots peak_list_a] getMaster]
set width      [microns [$master getWidth]]
set height     [microns [$master getHeight]]

set row        [lindex [[block] getRows] 0]
set site_width [microns [[$row getSite] getWidth]]
set row_height [microns [[$row getSite] getHeight]]

# Origins are kept on the site and row grid of the core.
proc on_grid {value origin pitch direction} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$origin + $steps * $pitch}]
}

set west_x     $core_x0
set east_x     [on_grid [expr {$core_x1 - $width}] $core_x0 $site_width down]

# ------------------------------------------------------------------------------
# Spectrum buffers
# ------------------------------------------------------------------------------
# Two columns against the west (half A) and east (half B) edges, up, down and
# constant from north to south, below the north band. Pins face south (R0),
# and each macro keeps a channel of MACRO_CHANNEL below its pin edge.
set pitch [expr {$height + $::env(MACRO_CHANNEL)}]
set index 0
foreach segment {up down const} {
    set top [expr {$core_y1 - $::env(NORTH_BAND) - $index * $pitch}]
    set y   [on_grid [expr {$top - $height}] $core_y0 $row_height down]
    foreach {half x} [list a $west_x b $east_x] {
        set inst [dict get $slots spectrum_${half}_$segment]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    }
    incr index
}

# ------------------------------------------------------------------------------
# Peak-list buffers
# ------------------------------------------------------------------------------
# On the south edge, mirrored (MX) so that their pins face the association
# band to the north.
foreach {half x} [list a $west_x b $east_x] {
    set inst [dict get $slots peak_list_$half]
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX -exact
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set stream [open $reports_dir/macros.txt w]
foreach slot [lsort [dict keys $slots]] {
    set inst [dict get $slots $slot]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts $stream [format "%-18s %-4s (%9.2f %9.2f) (%9.2f %9.2f)  %s" $slot [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getName]]
}
close $stream
puts [exec cat $reports_dir/macros.txt]

check_macros
save_stage 2_2_macro_place
