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

set ::clock_tree_built 1
read_sdc flow/constraints/pts_func.sdc
read_spef $build_dir/6_final.spef

# The source latency stays out of the model, and the clock port is driven by
# an ideal source, because write_timing_model would otherwise count the
# SDC's driving cell into every arc.
set_clock_latency -source 0 [all_clocks]
set_drive 0 [get_ports core_clk]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_sdc -no_timestamp $views/$::env(DESIGN_NAME).sdc
}
