set corners {slow fast}
source flow/corners.tcl
read_db $build/route/routed.odb
set ::clock_tree_built 1
read_sdc [layout_setting functional_sdc constraints/func.sdc]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set close_dir $build/close
file mkdir $close_dir
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

# aims on the stage's own extraction
# sign-off has read setup about 2 ps above and SRAM hold up to 2.5 ps below the flow's own extraction, so the stage
# aims 3 ps past each sign-off margin: setup 0, hold 5 ps at every endpoint at FF and at the SRAM pins at SS too
set setup_aim [layout_setting close_setup_aim 3]
set hold_aim [layout_setting close_hold_aim 8]
set hold_margin 5

# the routed layout's extraction comes from a session of its own, because extraction drops the router's patches
foreach corner $corners {
  read_spef -corner $corner $close_dir/routed.spef
}

proc setup_paths {aim} {
  find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $aim
}

proc hold_paths {corner aim} {
  find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $aim
}

proc endpoint_setup {pin} {
  get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack
}

proc endpoint_hold {pin} {
  set slack 1e9
  foreach corner {fast slow} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0]
    if {$path ne ""} {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return $slack
}

proc hold_through {inst} {
  set slack 1e9
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach corner {fast slow} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -through $outputs] 0]
    if {$path ne ""} {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return $slack
}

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

proc report_state {file} {
  global setup_aim hold_aim
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_aim \
    -format end -digits 1 > $file
  foreach corner {fast slow} {
    report_checks -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_aim \
      -format end -digits 1 >> $file
  }
}
report_state $close_dir/before.rpt

# setup: RVT cells on the failing paths go back to LVT, the heaviest first
# a cell's weight is its delay times the slack that its endpoints miss, summed over the paths, and a cell within
# 10 ps of a hold miss keeps its flavour
set swapped {}
for {set pass 0} {$pass < 10} {incr pass} {
  set paths [setup_paths $setup_aim]
  if {![llength $paths]} {
    break
  }
  set weights {}
  foreach path $paths {
    set missing [expr {$setup_aim - [get_property $path slack]}]
    foreach stage [stage_delays $path] {
      lassign $stage inst delay
      set name [$inst getName]
      if {[dict exists $swapped $name] || [$inst isDoNotTouch] || ![regexp {^(.+)_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
        continue
      }
      set weight [expr {$missing * $delay}]
      if {[dict exists $weights $name]} {
        set weight [expr {$weight + [dict get $weights $name]}]
      }
      dict set weights $name $weight
    }
  }
  if {![dict size $weights]} {
    break
  }
  set count 0
  foreach {name weight} [lsort -stride 2 -index 1 -real -decreasing $weights] {
    set inst [$block findInst $name]
    regexp {^(.+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> function
    set twin [$db findMaster ${function}_ASAP7_75t_L]
    if {$twin eq "NULL" || [hold_through $inst] < $hold_aim + 10} {
      dict set swapped $name skipped
      continue
    }
    $inst swapMaster $twin
    dict set swapped $name ${function}_ASAP7_75t_L
    if {[incr count] >= 20} {
      break
    }
  }
  puts "close: setup pass $pass, [llength $paths] endpoints under $setup_aim ps, $count cells back to LVT"
}

# hold: a delay cell ahead of each endpoint under its aim, as close to it as the rows allow
set targets {}
foreach corner {fast slow} {
  foreach path [hold_paths $corner $hold_aim] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[string match *u_macro/* $pin] || ($corner eq "fast" && $slack < $hold_margin + 2)} {
      dict set targets $pin 1
    }
  }
}
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
set added {}
set index 0
if {[dict size $targets]} {
  global_route -start_incremental
}
dict for {pin flag} $targets {
  set start [endpoint_hold $pin]
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {($x - 1.0 * $units) / double($units)}] [expr {$y / double($units)}]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] -location $location \
    -buffer_name close_hold_$index -net_name close_hold_net_$index]
  set inst [$block findInst [get_full_name $buffer]]
  foreach cell $delay_cells {
    $inst swapMaster [$db findMaster $cell]
    if {[endpoint_hold $pin] >= $hold_aim || [endpoint_setup $pin] < $setup_aim} {
      break
    }
  }
  puts [format "close: %s hold %.1f -> %.1f ps with %s" $pin $start [endpoint_hold $pin] [[$inst getMaster] getName]]
  lappend added $inst
  incr index
}
set_dont_use $delay_cells

# place and route what changed
# swapped flavours keep their footprint and wires; added cells are legalized with every other cell held in place,
# and their nets are routed again
if {[llength $added]} {
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill $inst
    }
  }
  set reach [expr {5 * $units}]
  foreach inst $fill {
    set box [$inst getBBox]
    foreach other $added {
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] - $reach && [$box xMin] < [$other_box xMax] + $reach &&
          abs([$box yMin] - [$other_box yMin]) <= [$other_box getDY]} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $close_dir/congestion.rpt
  set fill_cells {}
  foreach suffix [concat L [lmap flavour [layout_setting flavours {}] {dict get {RVT R SLVT SL} $flavour}]] {
    foreach name {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${name}_ASAP7_75t_$suffix
    }
  }
  filler_placement -prefix close_fill_ $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $close_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
write_db $close_dir/closed.odb
if {[llength $added]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $close_dir/closed.spef
  foreach corner $corners {
    read_spef -corner $corner $close_dir/closed.spef
  }
}
report_state $close_dir/after.rpt

# what the stage changed
set stream [open $close_dir/changes.txt w]
puts $stream "# instance new cell"
dict for {name cell} $swapped {
  if {$cell ne "skipped"} {
    puts $stream "$name $cell"
  }
}
foreach inst $added {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
set setup_worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
set hold_fast [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
set hold_slow [get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack] 0] slack]
set swaps [llength [lsearch -all -not [dict values $swapped] skipped]]
puts [format "close: %d cells back to LVT, %d delay cells; setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" \
  $swaps [llength $added] $setup_worst $hold_fast $hold_slow]
if {[file exists $close_dir/drc.rpt] && [file size $close_dir/drc.rpt] > 0} {
  file delete $close_dir/closed.odb
  error "close: the router left markers in $close_dir/drc.rpt"
}
