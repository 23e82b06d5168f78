set corners {slow typical fast}
source flow/corners.tcl
source eco/slvt_libraries.tcl
read_db $::env(ECO_LAST_ROUND)
set final_dir build/eco/final
if {[info exists ::env(ECO_FINAL_DIR)]} {
  set final_dir $::env(ECO_FINAL_DIR)
}
set ::clock_tree_built 1
set constraints constraints/func_eco.sdc
if {[info exists ::env(ECO_SDC)]} {
  set constraints $::env(ECO_SDC)
}
read_sdc $constraints
source $platform/setRC.tcl

# outputs
# the DEF is written ahead of extraction, which drops the router's patches
file mkdir $final_dir
write_db $final_dir/rebun_tlp.odb
write_def $final_dir/rebun_tlp.def
set physical {TAPCELL_ASAP7_75t_L}
foreach flavour {L SL} {
  foreach name {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend physical ${name}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells $physical $final_dir/rebun_tlp.v

# checks of the routed layout
check_placement -verbose
check_antennas
detailed_route -check_only -output_drc $final_dir/drc.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/rebun_tlp.spef
foreach corner $corners {
  read_spef -corner $corner $final_dir/rebun_tlp.spef
}

# timing by corner
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1 > $final_dir/timing_$corner.rpt
  report_checks -path_delay max -corner $corner -digits 1 -fields {slew cap fanout} >> $final_dir/timing_$corner.rpt
  report_checks -path_delay min -corner $corner -digits 1 >> $final_dir/timing_$corner.rpt
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/electrical.rpt
report_clock_skew -digits 1
report_cell_usage -verbose > $final_dir/cell_usage.rpt
report_design_area
