source flow/corners.tcl
read_db build/eco/start/rebun_tlp.odb
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
source eco/slvt_libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/func_eco.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner $corners {
  read_spef -corner $corner build/eco/start/rebun_tlp.spef
}

set round_dir build/eco/round1
set margin 20
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

# endpoints within the margin
set before {}
foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  lappend before [list [get_property $path endpoint] [get_property $path slack]]
}
puts "round 1: [llength $before] setup endpoints under $margin ps at the slow corner"
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -format end -digits 1 > $round_dir/setup_before.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $round_dir/setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format end -digits 1 > $round_dir/hold_before.rpt

# start of the round
set start_masters {}
set start_places {}
set base_cells 0
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [$inst getMaster]
  dict set start_places [$inst getName] [$inst getLocation]
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP BLOCK}} {
    incr base_cells
  }
}

proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# the next faster cell of the same function
# an LVT cell first takes its SLVT twin, which has the same footprint and pins and so keeps its wires. An SLVT cell
# then grows in whole drive strengths only, because the flow bars the fractional ones (xp, x1p5) from use.
proc faster_master {master} {
  global db
  set name [$master getName]
  set faster ""
  if {[regexp {^(.+)_ASAP7_75t_L$} $name -> base]} {
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
  } elseif {[regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_SL$} $name -> function drive suffix]} {
    foreach larger {2 3 4 5 6 8 10 12 16 24} {
      if {$larger > $drive && [set faster [$db findMaster ${function}x${larger}${suffix}_ASAP7_75t_SL]] ne "NULL"} {
        break
      }
    }
  }
  if {$faster in {"" NULL} || [signal_pins $faster] ne [signal_pins $master]} {
    return ""
  }
  return $faster
}

# delay of each cell on a path, largest first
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
  return [lsort -real -decreasing -index 1 $stages]
}

proc endpoint_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack
}

# slack missing to the margin, summed over all endpoints
proc setup_deficit {margin} {
  set deficit 0.0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set deficit [expr {$deficit + $margin - [get_property $path slack]}]
  }
  return $deficit
}

# setup repair
# the worst endpoint under the margin takes one change a step. Each cell on its path is tried, and the change kept is
# the one that leaves the least slack missing over all endpoints, so a cell that many paths share, such as one of the
# FORMAT.order fan-out, wins over one that serves a single lane.
set left {}
set changes {}
while {1} {
  set target ""
  foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    if {[get_full_name [get_property $path endpoint]] ni $left} {
      set target $path
      break
    }
  }
  if {$target eq ""} {
    break
  }
  set endpoint [get_property $target endpoint]
  set slack [get_property $target slack]

  set best {}
  foreach stage [stage_delays $target] {
    set inst [lindex $stage 0]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [set faster [faster_master $master]] eq ""} {
      continue
    }
    $inst swapMaster $faster
    set gain [expr {[endpoint_slack $endpoint] - $slack}]
    set deficit [setup_deficit $margin]
    $inst swapMaster $master
    if {$gain > 0.05 && ($best eq {} || $deficit < [lindex $best 2])} {
      set best [list $inst $faster $deficit $master]
    }
  }
  if {$best eq {}} {
    lappend left [get_full_name $endpoint]
    continue
  }
  lassign $best inst faster deficit master
  $inst swapMaster $faster
  set after [endpoint_slack $endpoint]
  lappend changes [list [$inst getName] [$master getName] [$faster getName] [get_full_name $endpoint] $slack $after]
  puts [format "round 1: %s %s -> %s, %s %.1f -> %.1f ps, %.1f ps missing in all" [$inst getName] \
    [$master getName] [$faster getName] [get_full_name $endpoint] $slack $after $deficit]
}

# changed cells
set changed {}
set grown {}
set grown_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [dict get $start_masters $name]
  if {$master ne [$inst getMaster]} {
    dict set changed $name $inst
    if {[$master getWidth] != [[$inst getMaster] getWidth]} {
      lappend grown $inst
    }
  }
}

# upsized cells go back to their start size until the incremental session is open, so that it reroutes their nets.
# threshold swaps keep footprint and pins and stay outside the session, which would otherwise take off their wires.
foreach inst $grown {
  dict set grown_masters [$inst getName] [$inst getMaster]
  $inst swapMaster [dict get $start_masters [$inst getName]]
}
global_route -start_incremental
dict for {name master} $grown_masters {
  [$block findInst $name] swapMaster $master
}

# room for grown cells
# fill within 5 um along the row and one row up or down is taken out, so that the legalizer finds room near by.
set reach [expr {5 * $units}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach other $grown {
    set other_box [$other getBBox]
    set height [expr {[$other_box yMax] - [$other_box yMin]}]
    if {[$box xMax] > [$other_box xMin] - $reach && [$box xMin] < [$other_box xMax] + $reach &&
        [$box yMax] > [$other_box yMin] - $height && [$box yMin] < [$other_box yMax] + $height} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

# legalize changed cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# touched cells and nets
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set rerouted {}
foreach inst [concat $grown $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $round_dir/congestion.rpt

# fill ahead of the route, as in the base, so that the router checks the decap cells against the wires.
# a gap beside an SLVT cell takes SLVT fill, whose implant matches.
set fill_masters {}
foreach flavour {L SL} {
  foreach name {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix eco_round1_fill_ $fill_masters
global_connect
check_placement -verbose

detailed_route -output_drc $round_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas

write_db $round_dir/rebun_tlp.odb

# timing on the extracted round
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $round_dir/rebun_tlp.spef
foreach corner $corners {
  read_spef -corner $corner $round_dir/rebun_tlp.spef
}
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -format end -digits 1 > $round_dir/setup_after.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $round_dir/setup_after.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $round_dir/hold_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $round_dir/electrical.rpt

# figures of the round
set stream [open $round_dir/endpoints.txt w]
puts $stream "# endpoint slack_before_ps slack_after_ps"
foreach entry $before {
  lassign $entry pin slack
  puts $stream [format "%s %.1f %.1f" [get_full_name $pin] $slack [endpoint_slack $pin]]
}
close $stream

set stream [open $round_dir/changes.txt w]
puts $stream "# instance from to endpoint slack_before_ps slack_after_ps"
foreach change $changes {
  lassign $change name from to endpoint slack after
  puts $stream [format "%s %s %s %s %.1f %.1f" $name $from $to $endpoint $slack $after]
}
close $stream

set cells 0
set slvt 0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP BLOCK}} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {![dict exists $start_masters [$inst getName]]} {
      incr added
    }
  }
}
set touched [expr {[dict size $changed] + $added}]
foreach inst $moved {
  if {![dict exists $changed [$inst getName]]} {
    incr touched
  }
}
set setup_worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0] slack]
set hold_worst [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 1] 0] slack]
set hold_slow [get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack -group_path_count 1] 0] slack]
set under [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]]
set touched_pct [expr {100.0 * $touched / $base_cells}]
set slvt_pct [expr {100.0 * $slvt / $cells}]

set summary [join [list \
  [format "endpoints_under_margin_before %d" [llength $before]] \
  [format "endpoints_under_margin_after %d" $under] \
  [format "endpoints_left %d" [llength $left]] \
  [format "setup_slack_slow_ps %.1f" $setup_worst] \
  [format "hold_slack_fast_ps %.1f" $hold_worst] \
  [format "hold_slack_slow_ps %.1f" $hold_slow] \
  [format "cells_added %d" $added] \
  [format "cells_resized %d" [dict size $changed]] \
  [format "cells_moved %d" [llength $moved]] \
  [format "cells_touched %d of %d (%.2f%%)" $touched $base_cells $touched_pct] \
  [format "nets_rerouted %d" [dict size $rerouted]] \
  [format "fill_removed %d" $fill_removed] \
  [format "slvt_cells %d of %d (%.2f%%)" $slvt $cells $slvt_pct]] \n]
set stream [open $round_dir/summary.txt w]
puts $stream $summary
close $stream
puts $summary

# limits that every round keeps
set failures {}
if {$hold_worst < 0} {
  lappend failures "hold misses at the fast corner by [format %.1f [expr {-$hold_worst}]] ps"
}
if {[file size $round_dir/electrical.rpt] > 0} {
  lappend failures "slew, capacitance or fanout limits are broken, see $round_dir/electrical.rpt"
}
if {$slvt_pct > 32.0} {
  lappend failures [format "SLVT share %.2f%% is over 32%%" $slvt_pct]
}
if {$touched_pct > 4.0} {
  lappend failures [format "%.2f%% of the cells were touched, over 4%%" $touched_pct]
}
if {[file size $round_dir/drc.rpt] > 0} {
  lappend failures "the router left markers in $round_dir/drc.rpt"
}
if {[llength $failures]} {
  error "round 1: [join $failures {; }]"
}
