# ==============================================================================
# pts_common.sdc  Clock and port constraints shared by all modes
# ==============================================================================
# Read through pts_func.sdc, pts_shift.sdc or pts_flow.sdc, which set
# core_clk_period and, for a sign-off mode, scan_enable_value.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]

set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# ------------------------------------------------------------------------------
# Variation and design rules
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
if {[info exists scan_enable_value]} {
    # The mode holds scan enable at its value, which selects either the
    # functional or the shift paths through every scan flip-flop.
    set_case_analysis $scan_enable_value [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set reset_inputs   [get_ports core_rst_n]
set scan_inputs    [get_ports {scan_en scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $stream_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reset_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs

set_load 0.010 $stream_outputs
set_load 0.010 $scan_outputs

# ------------------------------------------------------------------------------
# Port delays
# ------------------------------------------------------------------------------
# Counted from the mean clock arrival at the registers once the tree is built.
set outside [at_mean_arrival core_clk]

# spectrum and point streams
set_input_delay  {*}$outside -max 3.000 $stream_inputs
set_input_delay  {*}$outside -min 0.000 $stream_inputs
set_output_delay {*}$outside -max 3.000 $stream_outputs
set_output_delay {*}$outside -min 0.000 $stream_outputs

# reset
set_input_delay  {*}$outside -max 3.750 $reset_inputs
set_input_delay  {*}$outside -min 0.000 $reset_inputs

# scan
set_input_delay  {*}$outside -max 3.750 $scan_inputs
set_input_delay  {*}$outside -min 0.000 $scan_inputs
set_output_delay {*}$outside -max 3.750 $scan_outputs
set_output_delay {*}$outside -min 0.000 $scan_outputs
