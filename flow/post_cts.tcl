source flow/corners.tcl
read_db $build/cts/clock_tree.odb

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc [layout_setting functional_sdc constraints/func.sdc]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M6
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7*}
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# port buffers
# a port that reaches logic with no buffer between gets one here. Outputs are split off their net by the
# port pin alone, so that the other loads stay on the driver. The buffers are kept out of repair, which
# otherwise takes those on the reset pins out again.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in {clk_core clk_reg} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare && [llength [$net getITerms]] == 1} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_net]
  } else {
    lappend port_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports $name] -buffer_name port_buffer -net_name port_net]
  }
}
puts "port buffers: [llength $port_buffers]"
set_dont_touch $port_buffers

# the scan enable is left free, so that the shift paths from QN to SI get hold repair too
unset_case_analysis [get_ports scan_enable]
repair_design
repair_timing -setup -setup_margin [layout_setting tree_setup_margin 20]
# slack beyond the margin goes to power, by smaller cells and slower threshold flavours
if {[layout_setting recover_power 0] > 0} {
  repair_timing -recover_power [layout_setting recover_power 0] -setup_margin [layout_setting tree_setup_margin 20]
}
# hold repair alone may take the kit's delay cells, which the bar on weak cells above excludes, because one
# of them does the work of several plain buffers.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# with RVT cells allowed, their plain buffers would serve as slow hold buffers at several times a delay cell's
# internal power, so hold repair takes the RVT delay cells instead
if {"RVT" in [layout_setting flavours {}]} {
  set_dont_use [get_lib_cells BUF*_ASAP7_75t_R]
  unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}
repair_timing -hold -hold_margin [layout_setting tree_hold_margin 0] -hold_missed_only
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
if {"RVT" in [layout_setting flavours {}]} {
  set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  unset_dont_use [get_lib_cells BUF*_ASAP7_75t_R]
}
set_case_analysis 0 [get_ports scan_enable]

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_design_area

write_db $build/cts/repaired.odb
