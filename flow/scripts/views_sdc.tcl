# ==============================================================================
# views_sdc.tcl  Constraints of one mode as the tool holds them
# ==============================================================================

source flow/scripts/common.tcl
source flow/scripts/signoff_parasitics.tcl

# The port budgets count from the register nearest the mean clock arrival,
# which is found with sign-off's extraction of the first corner.
set corner [lindex $::env(CORNERS) 0]
set mode   $::env(VIEW_MODE)
set views  $build_dir/views
file mkdir $views

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $build_dir/6_final.odb
plain_names
read_signoff_spef $corner [corner_file $::env(VIEW_SPEF) $corner]

set ::clock_tree_built 1
set ::env(SDC_FILE) flow/constraints/pts_$mode.sdc
read_constraints

write_sdc -no_timestamp $views/$::env(DESIGN_NAME)_$mode.sdc
