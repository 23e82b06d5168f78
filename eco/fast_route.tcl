# changed and added cells
set changed {}
set grown {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend added $inst
    }
    continue
  }
  set master [dict get $start_masters $name]
  if {$master ne [$inst getMaster]} {
    dict set changed $name $inst
    if {[$master getWidth] != [[$inst getMaster] getWidth]} {
      lappend grown $inst
    }
  }
}

# room for grown and added cells
# fill within 5 um along the row and one row up or down is taken out, so that the legalizer finds room near by.
set reach [expr {5 * $units}]
set fill_removed 0
set placed_new [concat $grown $added]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach other $placed_new {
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

# legalize changed and added cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]] && $inst ni $added} {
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
foreach inst [concat $grown $moved $added] {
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

# fill ahead of the route, LVT or SLVT to match the implant beside each gap
set fill_masters {}
foreach flavour {L SL} {
  foreach name {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ${round}_fill_ $fill_masters
global_connect
check_placement -verbose

detailed_route -output_drc $round_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas

write_db $round_dir/rebun_tlp.odb
write_def $round_dir/rebun_tlp.def

# timing on the extracted round
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $round_dir/rebun_tlp.spef
foreach corner $corners {
  read_spef -corner $corner $round_dir/rebun_tlp.spef
}
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin \
  -format end -digits 1 > $round_dir/setup_after.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $round_dir/setup_after.rpt
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 10 \
  -format end -digits 1 > $round_dir/hold_after.rpt
report_checks -path_delay min -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 10 \
  -format end -digits 1 >> $round_dir/hold_after.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $round_dir/hold_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $round_dir/electrical.rpt

# figures of the round
set stream [open $round_dir/endpoints.txt w]
puts $stream "# setup endpoint, slack before and after at SS (ps)"
foreach entry $setup_before {
  lassign $entry pin slack
  puts $stream [format "%s %.1f %.1f" [get_full_name $pin] $slack [endpoint_setup $pin]]
}
puts $stream "# hold endpoint under 10 ps before, corner, slack before and after (ps)"
foreach entry $hold_before {
  lassign $entry pin corner slack
  puts $stream [format "%s %s %.1f %.1f" [get_full_name $pin] $corner $slack [endpoint_hold $pin $corner]]
}
close $stream

set stream [open $round_dir/changes.txt w]
puts $stream "# instance from to"
dict for {name inst} $changed {
  puts $stream [format "%s %s %s" $name [[dict get $start_masters $name] getName] [[$inst getMaster] getName]]
}
foreach inst $added {
  puts $stream [format "%s - %s" [$inst getName] [[$inst getMaster] getName]]
}
close $stream

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP BLOCK}} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set vt_swapped [expr {[dict size $changed] - [llength $grown]}]
set moved_only 0
foreach inst $moved {
  if {![dict exists $changed [$inst getName]]} {
    incr moved_only
  }
}
set setup_worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0] slack]
set hold_fast [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 1] 0] slack]
set hold_slow [get_property [lindex [find_timing_paths -path_delay min -corner slow -sort_by_slack -group_path_count 1] 0] slack]
set sram_hold_left [sram_hold_pins $sram_hold_margin]
set sram_hold_worst {}
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 20] {
    if {[string match *u_macro/* [get_full_name [get_property $path endpoint]]]} {
      lappend sram_hold_worst [format "%s %.1f" $corner [get_property $path slack]]
      break
    }
  }
}
set under [llength [setup_paths $setup_margin]]
set slvt_pct [expr {100.0 * $slvt / $cells}]

set summary [join [list \
  [format "setup_endpoints_under_margin_before %d" [llength $setup_before]] \
  [format "setup_endpoints_under_margin_after %d" $under] \
  [format "setup_slack_slow_ps %.1f" $setup_worst] \
  [format "hold_slack_fast_ps %.1f" $hold_fast] \
  [format "hold_slack_slow_ps %.1f" $hold_slow] \
  [format "sram_hold_worst_ps %s" [join $sram_hold_worst {, }]] \
  [format "sram_pins_under_hold_margin %d" [llength $sram_hold_left]] \
  [format "cells_added %d" [llength $added]] \
  [format "cells_vt_swapped %d" $vt_swapped] \
  [format "cells_resized %d" [llength $grown]] \
  [format "cells_moved_only %d" $moved_only] \
  [format "nets_rerouted %d" [dict size $rerouted]] \
  [format "fill_removed %d" $fill_removed] \
  [format "slvt_cells %d of %d (%.2f%%)" $slvt $cells $slvt_pct]] \n]
set stream [open $round_dir/summary.txt w]
puts $stream $summary
close $stream
puts $summary

# limits that every round keeps
set failures {}
if {$hold_fast < 0 || $hold_slow < 0} {
  lappend failures [format "hold misses, %.1f ps at FF and %.1f ps at SS" $hold_fast $hold_slow]
}
if {[file size $round_dir/electrical.rpt] > 0} {
  lappend failures "slew, capacitance or fanout limits are broken, see $round_dir/electrical.rpt"
}
if {$slvt_pct > 32.0} {
  lappend failures [format "SLVT share %.2f%% is over 32%%" $slvt_pct]
}
if {[file size $round_dir/drc.rpt] > 0} {
  lappend failures "the router left markers in $round_dir/drc.rpt"
}
if {[llength $failures]} {
  error "$round: [join $failures {; }]"
}
