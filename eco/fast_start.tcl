set corners {slow fast}
source flow/corners.tcl
read_db $::env(ROUND_START).odb
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
source eco/slvt_libraries.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(ROUND_START).spef
}

# the port budgets take the clock arrival at a reference register when the constraints are read, so the
# parasitics come first
set ::clock_tree_built 1
read_sdc constraints/func_fast.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set round $::env(ROUND_NAME)
set round_dir $::env(ROUND_DIR)
set setup_margin 20
set sram_hold_margin 5
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
file mkdir $round_dir

# start of the round
set start_masters {}
set start_places {}
set base_cells 0
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [$inst getMaster]
  dict set start_places [$inst getName] [$inst getLocation]
}

proc setup_paths {margin} {
  find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin
}

proc hold_paths {corner margin} {
  find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin
}

proc endpoint_setup {pin} {
  get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack
}

proc endpoint_hold {pin corner} {
  get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0] slack
}

# delay of each cell on a path
proc stage_delays {path} {
  set stages {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [lindex $previous 0] eq [get_full_name $cell]} {
      lappend stages [list [sta::sta_to_db_inst $cell] [expr {$arrival - [lindex $previous 1]}]]
    }
    set previous [list [get_full_name $cell] $arrival]
  }
  return $stages
}

# SRAM input pins whose hold is under the margin at either corner
proc sram_hold_pins {margin} {
  set pins {}
  foreach corner {fast slow} {
    foreach path [hold_paths $corner $margin] {
      set pin [get_full_name [get_property $path endpoint]]
      if {[string match *u_macro/* $pin]} {
        dict set pins $pin 1
      }
    }
  }
  return [dict keys $pins]
}

# before the round
set setup_before {}
foreach path [setup_paths $setup_margin] {
  lappend setup_before [list [get_property $path endpoint] [get_property $path slack]]
}
set hold_before {}
foreach corner {fast slow} {
  foreach path [hold_paths $corner 10] {
    lappend hold_before [list [get_property $path endpoint] $corner [get_property $path slack]]
  }
}
puts "$round: [llength $setup_before] setup endpoints under $setup_margin ps at SS,\
  [llength [sram_hold_pins $sram_hold_margin]] SRAM pins under $sram_hold_margin ps of hold"
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin \
  -format end -digits 1 > $round_dir/setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 10 \
  -format end -digits 1 > $round_dir/hold_before.rpt
report_checks -path_delay min -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 10 \
  -format end -digits 1 >> $round_dir/hold_before.rpt
