# ==============================================================================
# repair_design.tcl  Slew, capacitance and fanout repair after placement
# ==============================================================================

source flow/scripts/common.tcl

open_stage 3_2_scan

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

repair_design

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/repair_design_drv.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 20 > $reports_dir/repair_design_setup.txt
puts [format "after repair_design: slow setup WNS %.3f ns, TNS %.1f ns" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]

save_stage 3_3_repair_design
