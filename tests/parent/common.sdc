# uncertainty
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $reg_setup_uncertainty [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# the parent builds no tree, so each clock reaches the block's pin through its port driver alone
set_propagated_clock [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {operand_data* operand_valid operand_last operand_frame_end}]

# budgets from the block's reference register
# the block's SDC counts every budget from the clock arrival at its register nearest the mean, late for maximum
# and early for minimum delays, and the view's arcs already hold the insertion to each register. The parent's
# registers are therefore taken as clocked at those two arrivals ($core_late, $core_early, $reg_late, $reg_early).
proc parent_inputs {clock early late budget ports} {
  set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
  set_input_delay -clock $clock -min $early $ports
}
proc parent_outputs {clock early late budget ports} {
  set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
  set_output_delay -clock $clock -min [expr {-$late}] $ports
}

# stream port
parent_inputs clk_core $core_early $core_late [expr {$stream_share * $core_period}] \
  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser*}]
parent_outputs clk_core $core_early $core_late [expr {$stream_share * $core_period}] [get_ports s_axis_tready]

# operand port
parent_inputs clk_core $core_early $core_late [expr {$operand_share * $core_period}] [get_ports operand_ready]
parent_outputs clk_core $core_early $core_late [expr {$operand_share * $core_period}] \
  [get_ports {operand_data* operand_valid operand_last operand_frame_end}]

# register port
parent_inputs clk_reg $reg_early $reg_late [expr {$register_share * $reg_period}] \
  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
parent_outputs clk_reg $reg_early $reg_late [expr {$register_share * $reg_period}] \
  [get_ports {reg_ack reg_rdata* reg_error}]

# scan ports, chains 0 to 10 on clk_core and chain 11 on clk_reg
parent_inputs clk_core $core_early $core_late [expr {$scan_share * $core_period}] \
  [get_ports {scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
parent_outputs clk_core $core_early $core_late [expr {$scan_share * $core_period}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
parent_inputs clk_reg $reg_early $reg_late [expr {$scan_share * $reg_period}] [get_ports {scan_in[11]}]
parent_outputs clk_reg $reg_early $reg_late [expr {$scan_share * $reg_period}] [get_ports {scan_out[11]}]

# resets
set_input_delay -clock clk_core $core_late [get_ports rst_core_n]
set_input_delay -clock clk_reg $reg_late [get_ports rst_reg_n]
# rst_core_n and rst_reg_n are asserted and released asynchronously and feed only the first stage of their own two-flop synchronizer, so they are bounded rather than given a budget.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_reg_n}]
# the reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# on-chip variation
# the view's setup and hold arcs carry the block's derates and its clock-to-output arcs carry none, so the derates
# go on delays alone, as in the block's SDC, and never on timing checks.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
