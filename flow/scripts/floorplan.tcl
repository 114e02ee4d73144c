# ==============================================================================
# floorplan.tcl  Netlist, scan flip-flops and core outline
# ==============================================================================

source flow/scripts/common.tcl

read_libraries
read_physical
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------
# Every tied pin gets its own tie cell before the synthesis buffers are
# removed, because one tie can drive several of those buffers.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie tie_cell tie_port
    set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
    repair_tie_fanout -separation 0 $tie_library/$tie_cell/$tie_port
}

if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------
# Replaced here because scan_replace crashes on this kit once the power grid
# exists. The chains are stitched after global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

# ------------------------------------------------------------------------------
# Core outline
# ------------------------------------------------------------------------------
set counts [cell_counts]
report_cell_counts $counts $reports_dir/floorplan_cells.txt \
    "Netlist before placement: scan flip-flops and tie cells included"

# The outline fixed at RTL freeze comes from the settings as numbers
# (flow/config.mk, DIE_AREA and CORE_AREA), so that no later netlist moves
# the outline, the pins or the supply stripes.
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set die_width   [expr {$die_x1 - $die_x0}]
set die_height  [expr {$die_y1 - $die_y0}]

initialize_floorplan \
    -die_area  $::env(DIE_AREA) \
    -core_area $::env(CORE_AREA) \
    -site      $::env(PLACE_SITE)

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# Metal1 to Metal5 follow the cell grid (0.48 um across, 0.42 um up) rather
# than the platform's pitches, which miss the cells' pins. TopMetal2 gets no
# tracks because it belongs to the chip.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set core        [[block] getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

set stream [open $reports_dir/floorplan.txt w]
puts $stream [format "%-28s %10.2f x %.2f um" "core"             $core_width $core_height]
puts $stream [format "%-28s %10.2f x %.2f um" "die"              $die_width $die_height]
puts $stream [format "%-28s %10.3f"           "width to height"  [expr {$core_width / $core_height}]]
puts $stream [format "%-28s %10.1f um2"       "cell area"        [dict get $counts cell_area]]
puts $stream [format "%-28s %10.1f um2"       "macro area"       [dict get $counts macro_area]]
puts $stream [format "%-28s %10.2f %%"        "utilisation"      [expr {100.0 * ([dict get $counts cell_area] + [dict get $counts macro_area]) / ($core_width * $core_height)}]]
close $stream
puts [exec cat $reports_dir/floorplan.txt]

# Kept in the database, so that later stages and the floorplan check can read
# the starting figures after repair has added cells.
odb::dbDoubleProperty_create [block] starting_cell_area [dict get $counts cell_area]
odb::dbDoubleProperty_create [block] starting_macro_area [dict get $counts macro_area]

save_stage 2_1_floorplan
