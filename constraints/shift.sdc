# clocks
set core_period 10000
set reg_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set core_setup_uncertainty 300
set reg_setup_uncertainty 300

# mode
# scan shift holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_enable]

# port budgets as shares of the clock period
set stream_share 0.40
set operand_share 0.40
set register_share 0.40
set scan_share 0.40

source [file join [file dirname [info script]] common.sdc]
