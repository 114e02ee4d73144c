# ==============================================================================
# pin_place.tcl  Block pins from the pin-order file
# ==============================================================================

source flow/scripts/common.tcl

open_stage 2_2_macro_place

# ------------------------------------------------------------------------------
# Pin-order file
# ------------------------------------------------------------------------------
set spans {}
set stream [open flow/pins.order]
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

set listed {}
foreach span $spans {
    foreach name [lindex $span 3] {
        if {[[block] findBTerm $name] eq "NULL"} {
            error "pins.order names $name, which is no port of the block"
        }
        if {[dict exists $listed $name]} {
            error "pins.order names $name twice"
        }
        dict set listed $name 1
    }
}
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $listed [$bterm getName]]} {
        error "port [$bterm getName] is missing from pins.order"
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Pins on the north and south edges use the vertical pin layer, those on the
# east and west edges the horizontal one. Each lands on a track of its layer.
set die        [[block] getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

proc track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [[block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list [microns $origin] [microns $step]]
}

foreach span $spans {
    lassign $span edge from to names
    if {$edge in {north south}} {
        set layer  $::env(PIN_LAYER_VERTICAL)
        set length $die_width
        set size   {0.20 1.00}
    } else {
        set layer  $::env(PIN_LAYER_HORIZONTAL)
        set length $die_height
        set size   {1.00 0.20}
    }
    lassign [track_grid $layer] origin step

    set count [llength $names]
    set index 0
    foreach name $names {
        set along [expr {$length * ($from + ($to - $from) * ($index + 0.5) / $count)}]
        set along [expr {$origin + round(($along - $origin) / $step) * $step}]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            east  { set location [list $die_width $along] }
            west  { set location [list 0 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set stream [open $reports_dir/pins.txt w]
foreach bterm [[block] getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $stream [format "%-20s %-10s %9.2f %9.2f %s" [$bterm getName] [[[lindex [$pin getBoxes] 0] getTechLayer] getName] \
            [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$pin getPlacementStatus]]
    }
}
close $stream

save_stage 2_3_pin_place
