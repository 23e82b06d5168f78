# spare cells
# one cluster at the centre of each cell of a regular grid over the core. Every input is tied low through the
# cluster's own tie cell and every output is left open. The gates and the tie nets are set dont_touch, so that
# repair leaves them alone, but the flop is not, because the tree builder stops on a dont_touch flop.
set spare_kinds {
  inv_a INVx2_ASAP7_75t_L
  inv_b INVx2_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_columns [layout_setting spare_columns 0]
set spare_rows [layout_setting spare_rows 0]

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_units [$spare_block getDefUnits]
set spare_core [$spare_block getCoreArea]
set spare_site [expr {round(0.054 * $spare_units)}]
set spare_row [expr {round(0.27 * $spare_units)}]

# cluster width, to keep a cluster clear of the banks
set cluster_width 0
foreach {kind master_name} [concat $spare_kinds {tie TIELOx1_ASAP7_75t_L}] {
  incr cluster_width [[$spare_db findMaster $master_name] getWidth]
}

# banks with their halos and a site of clearance
set keepouts {}
set clearance [expr {round(1.08 * $spare_units) + $spare_site}]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

set pitch_x [expr {double([$spare_core dx]) / $spare_columns}]
set pitch_y [expr {double([$spare_core dy]) / $spare_rows}]
set spare_count 0
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$spare_core xMin] + ($column + 0.5) * $pitch_x - $cluster_width / 2}]
    set y [expr {[$spare_core yMin] + ($grid_row + 0.5) * $pitch_y}]

    # a point over a bank moves sideways to the nearer edge of its keep-out
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x + $cluster_width > $x0 && $x < $x1 && $y + $spare_row > $y0 && $y < $y1} {
        if {$x + $cluster_width / 2 - $x0 < $x1 - $x - $cluster_width / 2} {
          set x [expr {$x0 - $cluster_width}]
        } else {
          set x $x1
        }
      }
    }
    set x [expr {[$spare_core xMin] + round(($x - [$spare_core xMin]) / double($spare_site)) * $spare_site}]
    set y [expr {[$spare_core yMin] + round(($y - [$spare_core yMin]) / double($spare_row)) * $spare_row}]

    set prefix "spare_r${grid_row}_c${column}"
    set tie [odb::dbInst_create $spare_block [$spare_db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
    set tie_net [odb::dbNet_create $spare_block ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set x [expr {$x + [[$tie getMaster] getWidth]}]

    foreach {kind master_name} $spare_kinds {
      set master [$spare_db findMaster $master_name]
      set inst [odb::dbInst_create $spare_block $master ${prefix}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      set x [expr {$x + [$master getWidth]}]
      incr spare_count
    }
    $tie_net setDoNotTouch 1
  }
}
puts [format "spare cells: %d in %d clusters of %d, pitch %.2f x %.2f um" $spare_count \
  [expr {$spare_rows * $spare_columns}] [expr {[llength $spare_kinds] / 2}] \
  [expr {$pitch_x / $spare_units}] [expr {$pitch_y / $spare_units}]]
