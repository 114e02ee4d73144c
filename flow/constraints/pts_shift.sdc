# ==============================================================================
# pts_shift.sdc  Scan shift mode at 25 MHz
# ==============================================================================

set core_clk_period   40.000
set scan_enable_value 1

source [file join [file dirname [info script]] pts_common.sdc]
