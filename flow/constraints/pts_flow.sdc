# ==============================================================================
# pts_flow.sdc  Implementation constraints with scan enable free
# ==============================================================================
# Scan enable is left free here, so that shift paths get hold repair along
# with the functional ones.

set core_clk_period 7.500
unset -nocomplain scan_enable_value

source [file join [file dirname [info script]] pts_common.sdc]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
# Scan enable switches only around shift, which runs at 40 ns, so its setup is
# given five 7.5 ns cycles (37.5 ns) and its hold stays on the launch edge.
# Without it the scan-enable tree, which reaches every flip-flop, would be
# repaired to the functional period.
# This exception is for implementation only. The sign-off modes hold scan
# enable by case analysis.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold  4 -from [get_ports scan_en]
