set corners {slow typical fast}
source flow/corners.tcl
source eco/slvt_libraries.tcl
read_db $::env(ECO_LAST_ROUND)
set ::clock_tree_built 1
read_sdc constraints/func_eco.sdc
source $platform/setRC.tcl

# outputs
# the DEF is written ahead of extraction, which drops the router's patches
file mkdir build/eco/final
write_db build/eco/final/rebun_tlp.odb
write_def build/eco/final/rebun_tlp.def
set physical {TAPCELL_ASAP7_75t_L}
foreach flavour {L SL} {
  foreach name {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend physical ${name}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells $physical build/eco/final/rebun_tlp.v

# checks of the routed layout
check_placement -verbose
check_antennas
detailed_route -check_only -output_drc build/eco/final/drc.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/eco/final/rebun_tlp.spef
foreach corner $corners {
  read_spef -corner $corner build/eco/final/rebun_tlp.spef
}

# timing by corner
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1 > build/eco/final/timing_$corner.rpt
  report_checks -path_delay max -corner $corner -digits 1 -fields {slew cap fanout} >> build/eco/final/timing_$corner.rpt
  report_checks -path_delay min -corner $corner -digits 1 >> build/eco/final/timing_$corner.rpt
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/eco/final/electrical.rpt
report_clock_skew -digits 1
report_cell_usage -verbose > build/eco/final/cell_usage.rpt
report_design_area
