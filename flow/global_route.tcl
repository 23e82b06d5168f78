source flow/corners.tcl
read_db $build/cts/repaired.odb
set ::clock_tree_built 1
read_sdc [layout_setting functional_sdc constraints/func.sdc]
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7*}

# layers
# clock wires start on M4, so that the tree stays off the crowded pin layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

file mkdir $build/route
global_route -congestion_report_file $build/route/congestion.rpt -verbose

estimate_parasitics -global_routing
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1

# repair on global routes
unset_case_analysis [get_ports scan_enable]
repair_design
repair_timing -setup -setup_margin [layout_setting route_setup_margin 10]
if {[layout_setting recover_power 0] > 0} {
  repair_timing -recover_power [layout_setting recover_power 0] -setup_margin [layout_setting route_setup_margin 10]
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

# the SRAM's typical-only view checks hold at no corner, so a derivative may give the SRAM clock pins a larger
# hold uncertainty than the SDC's, which takes the place of the SDC's figure at those pins only
set sram_hold [layout_setting sram_hold_uncertainty {}]
if {$sram_hold ne ""} {
  set_clock_uncertainty -hold $sram_hold [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock"]
}
repair_timing -hold -hold_margin [layout_setting route_hold_margin 8] -hold_missed_only
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
if {"RVT" in [layout_setting flavours {}]} {
  set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  unset_dont_use [get_lib_cells BUF*_ASAP7_75t_R]
}
set_case_analysis 0 [get_ports scan_enable]
global_connect
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt

estimate_parasitics -global_routing
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area

# antennas
check_antennas

write_db $build/route/global.odb
