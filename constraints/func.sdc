set core_period 1041.6
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set reg_period 5000
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set core_setup_uncertainty [expr {0.03 * $core_period}]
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
