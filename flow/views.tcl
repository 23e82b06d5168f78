proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner $::env(VIEW_CORNER)
set layout [setting VIEW_LAYOUT build/final/rebun_tlp.odb]
set parasitics [setting VIEW_SPEF build/final/rebun_tlp.spef]
set constraints [setting VIEW_SDC constraints/func.sdc]
set view_dir [setting VIEW_DIR build/views]
set extra_libraries [setting VIEW_LIBRARIES ""]
# views of another mode carry its name
set mode [setting VIEW_MODE func]
if {$mode ni {func shift}} {
  puts "views: unknown mode $mode"
  exit 1
}

set corners [list $corner]
source flow/corners.tcl
foreach file $extra_libraries {
  source $file
}
read_db $layout
read_spef $parasitics
set ::clock_tree_built 1

# a timing model counts a port's driving cell into every arc, so the views are written without the drivers
rename set_driving_cell set_driving_cell_of_the_sdc
proc set_driving_cell {args} {}
read_sdc $constraints

file mkdir $view_dir
set suffix [dict get {slow SS typical TT fast FF} $corner]
set name [expr {$mode eq "func" ? "rebun_tlp_$suffix" : "rebun_tlp_${mode}_$suffix"}]
write_timing_model -corner $corner -library_name $name $view_dir/$name.lib

# the abstract once, with the slow corner of the functional mode
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rebun_tlp.lef
}
