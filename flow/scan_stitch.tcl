source flow/libraries.tcl
read_db $build/place/global.odb

set block [ord::get_db_block]
set units [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock of a flop, followed back through clock gates and buffers to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains {clk_core {} clk_reg {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  if {![dict exists $domains $root]} {
    error "scan stitch: [$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {$x / double($units)}] [expr {$y / double($units)}] [$clock_net getName]]
}

# order within a chain
# flops of one clock gate follow each other, so that shift paths rarely join two gated branches, whose
# skew falls on hold. The gate groups are taken in vertical stripes of about one chain each, from south
# to north and back, and within a group each next flop is the nearest one left.
proc by_gate_group {flops stripes} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    lappend centres [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] [llength $members]]
  }

  set stripe_size [expr {double([llength $flops]) / $stripes}]
  set ordered {}
  set stripe {}
  set filled 0
  set stripe_count 0
  set last [expr {[llength $centres] - 1}]
  set centres [lsort -real -index 1 $centres]
  for {set index 0} {$index <= $last} {incr index} {
    set centre [lindex $centres $index]
    lappend stripe $centre
    incr filled [lindex $centre 3]
    if {$filled < $stripe_size * ($stripe_count + 1) && $index < $last} {
      continue
    }
    set northward [expr {$stripe_count % 2 == 0}]
    set stripe [lsort -real -index 2 $stripe]
    if {!$northward} {
      set stripe [lreverse $stripe]
    }
    foreach group $stripe {
      set members [dict get $groups [lindex $group 0]]
      if {[llength $ordered] == 0} {
        set members [lsort -real -index 2 $members]
        set here [lrange [lindex $members 0] 1 2]
      }
      while {[llength $members] > 0} {
        set nearest 0
        set best Inf
        for {set candidate 0} {$candidate < [llength $members]} {incr candidate} {
          set flop [lindex $members $candidate]
          set distance [expr {abs([lindex $flop 1] - [lindex $here 0]) + abs([lindex $flop 2] - [lindex $here 1])}]
          if {$distance < $best} {
            set best $distance
            set nearest $candidate
          }
        }
        set flop [lindex $members $nearest]
        lappend ordered $flop
        set here [lrange $flop 1 2]
        set members [lreplace $members $nearest $nearest]
      }
    }
    set stripe {}
    incr stripe_count
  }
  return $ordered
}

# eleven chains on clk_core, balanced within one flop, and chain 11 on clk_reg
set chains {}
set core_flops [by_gate_group [dict get $domains clk_core] 11]
set count [llength $core_flops]
set start 0
for {set chain 0} {$chain < 11} {incr chain} {
  set length [expr {$count / 11 + ($chain < $count % 11 ? 1 : 0)}]
  lappend chains [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains [by_gate_group [dict get $domains clk_reg] 1]

# a chain must not end on the first stage of a synchronizer, so such a flop trades places with the one before it.
set stitched {}
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  if {[string match *first_stage* [[lindex $flops $last 0] getName]]} {
    set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
  }
  lappend stitched $flops
}

set scan_enable_net [[$block findBTerm scan_enable] getNet]
file mkdir $build/scan
set report [open $build/scan/chains.txt w]
puts $report "# chain clock length inverted"
foreach flops $stitched chain {0 1 2 3 4 5 6 7 8 9 10 11} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # the scan output buffer left by synthesis is kept as the port driver and fed from the chain through an AND
  # with scan_enable, so scan_out stays low in functional mode, as the RTL drives it, and never shows an unreset flop.
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [[driver_of $output_net] getInst]
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
  lassign [$buffer getLocation] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set clock [expr {$chain < 11 ? "clk_core" : "clk_reg"}]
  set length [llength $flops]
  # each SDFH stores SI and drives QN, so every flop inverts the shifted data once.
  puts $report "$chain $clock $length [expr {$length % 2}]"
  foreach flop $flops {
    puts $report "  [[lindex $flop 0] getName]"
  }
}
close $report

foreach flops $stitched chain {0 1 2 3 4 5 6 7 8 9 10 11} {
  puts "scan stitch: chain $chain has [llength $flops] flops"
}
write_db $build/scan/stitched.odb
write_def $build/scan/stitched.def
write_verilog $build/scan/stitched.v
