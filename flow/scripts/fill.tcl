# ==============================================================================
# fill.tcl  Filler cells and supply connections before detailed route
# ==============================================================================

source flow/scripts/common.tcl

set ::clock_tree_built 1
open_stage 5_1_grt

filler_placement $::env(FILL_MASTERS)
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports_dir/grid_$net.rpt
}

save_stage 5_2_fill
