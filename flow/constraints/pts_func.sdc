# ==============================================================================
# pts_func.sdc  Functional mode at 133 MHz
# ==============================================================================

set core_clk_period   7.500
set scan_enable_value 0

source [file join [file dirname [info script]] pts_common.sdc]
