source flow/libraries.tcl
read_db $build/scan/stitched.odb
read_sdc [layout_setting functional_sdc constraints/func.sdc]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7*}

# electrical repair
# scan_enable is held at 0 in functional mode, and repair passes over a constant net, so the case analysis
# is lifted while scan_enable and the stall get their buffer trees.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]

# spare cells, where the layout's settings ask for them
if {[layout_setting spare_columns 0] > 0} {
  source flow/spare_cells.tcl
}

# clock gates beside their registers
# a gate placed far from its registers needs buffers below it, and the tree then pads the other branches to match
set gate_reach [layout_setting gate_reach {}]
if {$gate_reach ne ""} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set moved 0
  set moved_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    # the centre of the loads' clock pins; a gate that clocks an SRAM stays where the placer put it, beside the
    # macro's clock pin rather than on the macro's corner
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    set macro 0
    foreach pin [$net getITerms] {
      set load [$pin getInst]
      if {$load eq $inst} {
        continue
      }
      if {[[$load getMaster] getType] eq "BLOCK"} {
        set macro 1
      }
      lassign [$pin getAvgXY] found x y
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$count == 0 || $macro} {
      continue
    }
    set box [$inst getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($units)}]
    if {$distance > $gate_reach} {
      puts [format "clock gate %s: %d loads, %.1f um from their centre" [$inst getName] $count $distance]
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      lappend moved_gates [list $inst $x $y $distance]
      incr moved
    }
  }
  puts "clock gates moved beside their registers: $moved"
}

# supplies of the repair and spare cells
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# where the moved gates came to rest, against the centre of their loads
if {[info exists moved_gates] && [llength $moved_gates]} {
  set worse 0
  set farthest 0.0
  foreach entry $moved_gates {
    lassign $entry inst x y before
    set box [$inst getBBox]
    set after [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($units)}]
    set farthest [expr {max($farthest, $after)}]
    if {$after > $before} {
      incr worse
    }
  }
  puts [format "clock gates moved: %d, at most %.1f um from their loads' centre after legalization, %d farther than before" \
    [llength $moved_gates] $farthest $worse]
  if {$worse} {
    error "clock gates: $worse moved gates ended farther from their loads than they started"
  }
}

write_db $build/place/placed.odb
write_def $build/place/placed.def
write_verilog $build/place/placed.v
report_design_area
