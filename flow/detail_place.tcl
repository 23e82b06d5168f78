source flow/libraries.tcl
read_db $build/scan/stitched.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7*}

# electrical repair
# scan_enable is held at 0 in functional mode, and repair passes over a constant net, so the case analysis
# is lifted while scan_enable and the stall get their buffer trees.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]

# spare cells, where the layout's settings ask for them
if {[layout_setting spare_columns 0] > 0} {
  source flow/spare_cells.tcl
}

# supplies of the repair and spare cells
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/place/placed.odb
write_def $build/place/placed.def
write_verilog $build/place/placed.v
report_design_area
