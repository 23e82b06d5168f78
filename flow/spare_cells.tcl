# spare cells
# one cluster at the centre of each cell of a regular grid over the core. Every input is tied low through one of
# the cluster's two tie cells, the gates on one and the flop and clock gate on the other, and every output is left
# open. Cells and tie nets are set dont_touch, so that repair leaves them alone.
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
  inv_x4 INVx4_ASAP7_75t_L
  buf_x4 BUFx4_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
  clock_gate ICGx1_ASAP7_75t_L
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
foreach {kind master_name} [concat $spare_kinds {tie_a TIELOx1_ASAP7_75t_L tie_b TIELOx1_ASAP7_75t_L}] {
  incr cluster_width [[$spare_db findMaster $master_name] getWidth]
}

# bank rows
# a row of banks with its channels holds only the banks' own pin registers, and its channels carry every bank pin,
# so a cluster that would land there moves to the nearer edge of the street.
set clearance [expr {round(1.08 * $spare_units) + $spare_site}]
set bank_rows {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set key [$box yMin]
    if {[dict exists $bank_rows $key]} {
      lassign [dict get $bank_rows $key] x0 y0 x1 y1
      dict set bank_rows $key [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, [$box xMax])}] $y1]
    } else {
      dict set bank_rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set keepouts {}
dict for {key box} $bank_rows {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}
set core_middle [expr {([$spare_core yMin] + [$spare_core yMax]) / 2}]

set pitch_x [expr {double([$spare_core dx]) / $spare_columns}]
set pitch_y [expr {double([$spare_core dy]) / $spare_rows}]
set spare_count 0
set taken {}
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$spare_core xMin] + ($column + 0.5) * $pitch_x - $cluster_width / 2}]
    set y [expr {[$spare_core yMin] + ($grid_row + 0.5) * $pitch_y}]

    set step 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x + $cluster_width > $x0 && $x < $x1 && $y + $spare_row > $y0 && $y < $y1} {
        set y [expr {$y0 > $core_middle ? $y0 - $spare_row : $y1}]
        set step [expr {$y0 > $core_middle ? -$spare_row : $spare_row}]
      }
    }
    set x [expr {[$spare_core xMin] + round(($x - [$spare_core xMin]) / double($spare_site)) * $spare_site}]
    set y [expr {[$spare_core yMin] + round(($y - [$spare_core yMin]) / double($spare_row)) * $spare_row}]
    while {[dict exists $taken $x,$y]} {
      incr y $step
    }
    dict set taken $x,$y 1

    set prefix "spare_r${grid_row}_c${column}"
    set tie_nets {}
    foreach side {a b} {
      set tie [odb::dbInst_create $spare_block [$spare_db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie_$side]
      set tie_net [odb::dbNet_create $spare_block ${prefix}_low_$side]
      [$tie findITerm L] connect $tie_net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      dict set tie_nets $side $tie_net
      set x [expr {$x + [[$tie getMaster] getWidth]}]
    }

    foreach {kind master_name} $spare_kinds {
      set master [$spare_db findMaster $master_name]
      set inst [odb::dbInst_create $spare_block $master ${prefix}_$kind]
      set tie_net [dict get $tie_nets [expr {$kind in {flop clock_gate} ? "b" : "a"}]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set x [expr {$x + [$master getWidth]}]
      incr spare_count
    }
    dict for {side tie_net} $tie_nets {
      $tie_net setDoNotTouch 1
    }
  }
}
puts [format "spare cells: %d in %d clusters of %d, pitch %.2f x %.2f um" $spare_count \
  [expr {$spare_rows * $spare_columns}] [expr {[llength $spare_kinds] / 2}] \
  [expr {$pitch_x / $spare_units}] [expr {$pitch_y / $spare_units}]]
