source flow/corners.tcl
read_db $build/place/placed.odb
read_sdc [layout_setting functional_sdc constraints/func.sdc]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7*}

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set core [$block getCoreArea]
set site_width 54
set row_height 270

proc place_buffer {name master x y} {
  global block core site_width row_height
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_net {name pins} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return $net
}

# clk_core sinks
# the weight of a clock gate is the number of registers behind it, so the spine ends at the centre of the load.
set clock_net [[$block findBTerm clk_core] getNet]
set sinks {}
set total_weight 0
set sum_x 0.0
set sum_y 0.0
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  set weight 1
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set weight [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  }
  lassign [$inst getLocation] x y
  lappend sinks [list $pin $x $y $weight]
  incr total_weight $weight
  set sum_x [expr {$sum_x + $weight * $x}]
  set sum_y [expr {$sum_y + $weight * $y}]
}
set centre_x [expr {$sum_x / $total_weight}]
set centre_y [expr {$sum_y / $total_weight}]
puts [format "clock tree: %d sinks on clk_core, %d registers behind them, load centre %.1f %.1f um" \
  [llength $sinks] $total_weight [expr {$centre_x / $units}] [expr {$centre_y / $units}]]

# quadrants around the load centre
# a layout may keep the whole west half under one tap, so that the lanes share one branch of the trunk, and
# then splits only the east half in two
set west_whole [layout_setting west_tap_whole 0]
set quadrants [expr {$west_whole ? {{} {} {}} : {{} {} {} {}}}]
foreach sink $sinks {
  lassign $sink pin x y weight
  if {$west_whole} {
    set index [expr {$x < $centre_x ? 0 : 1 + ($y >= $centre_y)}]
  } else {
    set index [expr {($x >= $centre_x) + 2 * ($y >= $centre_y)}]
  }
  lset quadrants $index [concat [lindex $quadrants $index] [list $sink]]
}

# trunk from the corner to the load centre
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set spine_master [$db findMaster BUFx16f_ASAP7_75t_L]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set entry [place_buffer clock_trunk_entry $trunk_master [$core xMin] [$port_box yMin]]
set spine [place_buffer clock_trunk_centre $spine_master $centre_x $centre_y]
[$entry findITerm A] connect $clock_net
set trunk_net [connect_net clk_core_trunk [list [$entry findITerm Y] [$spine findITerm A]]]

# taps at the load centre of each quadrant
set spine_pins [list [$spine findITerm Y]]
set tap_nets {}
foreach members $quadrants index [lrange {0 1 2 3} 0 [expr {[llength $quadrants] - 1}]] {
  set weight 0
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $members {
    lassign $sink pin x y sink_weight
    incr weight $sink_weight
    set sum_x [expr {$sum_x + $sink_weight * $x}]
    set sum_y [expr {$sum_y + $sink_weight * $y}]
  }
  set tap [place_buffer clock_tap_$index $trunk_master [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
  lappend spine_pins [$tap findITerm A]
  set pins [list [$tap findITerm Y]]
  foreach sink $members {
    lappend pins [lindex $sink 0]
  }
  lappend tap_nets [[connect_net clk_core_tap_$index $pins] getName]
  puts [format "clock tree: tap %d at %.1f %.1f um, %d sinks, %d registers" $index \
    [expr {$sum_x / $weight / $units}] [expr {$sum_y / $weight / $units}] [llength $members] $weight]
}
set spine_net [connect_net clk_core_spine $spine_pins]
global_connect

# trunk wires
# the trunk and the spine are the longest clock wires, so they get double spacing. Double width is left out
# because the router writes wide M6 and M7 wires as taper, the cuts below having to be as wide as the metal.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
assign_ndr -ndr clock_trunk -net clk_core_trunk
assign_ndr -ndr clock_trunk -net clk_core_spine

# gated nets
# a spare clock gate drives no net and is passed over
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net ne "NULL"} {
      lappend gated_nets [$gated_net getName]
    }
  }
}

# tree below the taps and behind the gates, and the clk_reg tree from its port
set_wire_rc -clock -layer M6
estimate_parasitics -placement
set clock_buffers [layout_setting tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
set register_port_net [[[$block findBTerm clk_reg] getNet] getName]
set gate_options [layout_setting gate_tree_options {}]
clock_tree_synthesis -clk_nets $gated_nets -root_buf [layout_setting gate_root_buffer BUFx12f_ASAP7_75t_L] -buf_list $clock_buffers \
  -max_skew [layout_setting tree_max_skew 40] -max_slew [layout_setting tree_max_slew 45] -apply_ndr none {*}$gate_options
set tap_options [layout_setting tap_tree_options {}]
clock_tree_synthesis -clk_nets [concat $tap_nets $register_port_net] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers -max_skew [layout_setting tree_max_skew 40] -max_slew [layout_setting tree_max_slew 45] -apply_ndr none {*}$tap_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -clock clk_core -corner $corner
}
report_clock_skew

file mkdir $build/cts
write_db $build/cts/clock_tree.odb
