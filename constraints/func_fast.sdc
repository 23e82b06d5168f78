# clocks
set core_period 952.4
create_clock -name clk_core -period $core_period [get_ports clk_core]
set reg_period 5000
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
# clk_core takes the 31.25 ps that the locked limits require as a floor, above the 28.6 ps that 3% of the 952.4 ps period would give.
set core_setup_uncertainty 31.25
set reg_setup_uncertainty 150

# mode
# functional mode holds the scan chains and the clock-gate test enables off.
set_case_analysis 0 [get_ports scan_enable]

# port budgets as shares of the clock period
set stream_share 0.40
set operand_share 0.50
set register_share 0.45
set scan_share 0.40

source [file join [file dirname [info script]] common.sdc]
