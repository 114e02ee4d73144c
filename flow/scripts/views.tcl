# ==============================================================================
# views.tcl  Abstract, Liberty and SDC of the routed block
# ==============================================================================

source flow/scripts/common.tcl

# One corner a session. With both loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views  $build_dir/views

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $build_dir/6_final.odb

# The SDC's driving cells are skipped while it is read, because
# write_timing_model would count the clock port's driver into every arc. The
# chip level gives its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc flow/constraints/pts_func.sdc

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

read_spef $build_dir/6_final.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_sdc -no_timestamp $views/$::env(DESIGN_NAME).sdc
}
