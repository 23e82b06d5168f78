source flow/libraries.tcl
read_db $build/place/placed.odb
read_sdc [layout_setting functional_sdc constraints/func.sdc]
source $platform/setRC.tcl
estimate_parasitics -placement

set report_dir $build/timing/[expr {[info exists ::env(CORE_PERIOD)] ? "func_$::env(CORE_PERIOD)" : "func"}]
file mkdir $report_dir

# path groups
# the stall reaches the clock gates of stages S0 to A, the other gates close on their own enables.
set stall_enables {}
set other_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  if {[string match u_stream_front* $name] || [string match *bank_address* $name]} {
    lappend stall_enables [get_pins -of_objects $gate -filter "name == ENA"]
  } else {
    lappend other_enables [get_pins -of_objects $gate -filter "name == ENA"]
  }
}
set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
set permutation {}
foreach cell [get_cells -quiet -hierarchical *benes*] {
  if {[string match SDFH* [get_property $cell ref_name]]} {
    lappend permutation $cell
  }
}
set inputs [all_inputs -no_clocks]
group_path -name ports -from $inputs
group_path -name ports -to [all_outputs]
group_path -name stall -to $stall_enables
group_path -name gate_enables -to $other_enables
group_path -name sram_read -from $banks
group_path -name sram_write -to $banks
if {[llength $permutation]} {
  group_path -name permutation -to $permutation
} else {
  puts "timing: no permutation registers found, the group is left out"
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $report_dir/hold_paths.rpt
with_output_to_variable summary {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $report_dir/groups.rpt
set stream [open $report_dir/summary.rpt w]
puts $stream $summary
close $stream
puts $summary

check_setup -verbose > $report_dir/check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
