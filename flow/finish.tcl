set corners {slow typical fast}
source flow/corners.tcl
# a layout may close its last violations by a scripted stage between the route and this one
read_db $build/[layout_setting finish_from route/routed.odb]
set ::clock_tree_built 1
read_sdc [layout_setting functional_sdc constraints/func.sdc]
source $platform/setRC.tcl

# outputs
# the DEF is written ahead of extraction, which drops the router's patches
file mkdir $build/final
write_db $build/final/rebun_tlp.odb
write_def $build/final/rebun_tlp.def
set physical {TAPCELL_ASAP7_75t_L}
foreach suffix [concat L [lmap flavour [layout_setting flavours {}] {dict get {RVT R SLVT SL} $flavour}]] {
  foreach name {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend physical ${name}_ASAP7_75t_$suffix
  }
}
write_verilog -remove_cells $physical $build/final/rebun_tlp.v

# checks of the routed layout
check_placement -verbose
check_antennas
detailed_route -check_only -output_drc $build/final/drc.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/rebun_tlp.spef
read_spef $build/final/rebun_tlp.spef

# timing by corner
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1 > $build/final/timing_$corner.rpt
  report_checks -path_delay max -corner $corner -digits 1 -fields {slew cap fanout} >> $build/final/timing_$corner.rpt
  report_checks -path_delay min -corner $corner -digits 1 >> $build/final/timing_$corner.rpt
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/electrical.rpt
report_clock_skew -digits 1
report_cell_usage -verbose > $build/final/cell_usage.rpt
report_design_area
