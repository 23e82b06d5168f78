# uncertainty
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $reg_setup_uncertainty [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {operand_data* operand_valid operand_last operand_frame_end}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set reg_reference [at_mean_arrival clk_reg]

# stream port
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser*}]
set_input_delay {*}$core_reference -max [expr {$stream_share * $core_period}] $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max [expr {$stream_share * $core_period}] [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0 [get_ports s_axis_tready]

# operand port
set operand_outputs [get_ports {operand_data* operand_valid operand_last operand_frame_end}]
set_input_delay {*}$core_reference -max [expr {$operand_share * $core_period}] [get_ports operand_ready]
set_input_delay {*}$core_reference -min 0 [get_ports operand_ready]
set_output_delay {*}$core_reference -max [expr {$operand_share * $core_period}] $operand_outputs
set_output_delay {*}$core_reference -min 0 $operand_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set_input_delay {*}$reg_reference -max [expr {$register_share * $reg_period}] $register_inputs
set_input_delay {*}$reg_reference -min 0 $register_inputs
set_output_delay {*}$reg_reference -max [expr {$register_share * $reg_period}] $register_outputs
set_output_delay {*}$reg_reference -min 0 $register_outputs

# scan ports, chains 0 to 10 on clk_core and chain 11 on clk_reg
set core_scan_inputs [get_ports {scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_reference -max [expr {$scan_share * $core_period}] $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {$scan_share * $core_period}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$reg_reference -max [expr {$scan_share * $reg_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$reg_reference -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$reg_reference -max [expr {$scan_share * $reg_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$reg_reference -min 0 [get_ports {scan_out[11]}]

# clk_core and clk_reg crossings
# the two clocks are asynchronous. The request and acknowledge levels pass through two-flop synchronizers, and the held address, data and read data are sampled only after the synchronized level has changed, so every crossing is bounded to one nanosecond and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# no hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# no hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# resets
set_input_delay {*}$core_reference 0 [get_ports rst_core_n]
set_input_delay {*}$reg_reference 0 [get_ports rst_reg_n]
# rst_core_n and rst_reg_n are asserted and released asynchronously and feed only the first stage of their own two-flop synchronizer, so they are bounded rather than given a budget.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_reg_n}]
# the reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so its own delays carry a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
# the SRAM has a typical view only, so its own delays carry a 10% derate in place of 5%.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
