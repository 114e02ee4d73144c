# ==============================================================================
# detail_place.tcl  Legal placement and the placed database
# ==============================================================================

source flow/scripts/common.tcl

open_stage 3_4_repair_timing

# ------------------------------------------------------------------------------
# Claim-loop region
# ------------------------------------------------------------------------------
# The region has kept the loop together through global placement and repair.
# Its group is released before legalisation, because the legaliser failed to
# seat the repair buffers that land inside the fence (DPL-0017), and it pushed
# other cells out of it by up to 300 um. The cells then move only locally.
set group   [[block] findGroup claim_loop]
set fence   [lindex [[[block] findRegion claim_loop] getBoundaries] 0]
set members [$group getInsts]
odb::dbGroup_destroy $group

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

set inside 0
foreach inst $members {
    set box [$inst getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
        [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        incr inside
    }
}
puts [format "claim-loop region: %d of %d cells inside after legalisation" $inside [llength $members]]

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports_dir/grid_$net.rpt
}

save_stage 3_place

source flow/scripts/report_place.tcl
