source eco/fast_start.tcl

proc slvt_twin {master} {
  global db
  if {[regexp {^(.+)_ASAP7_75t_L$} [$master getName] -> function]} {
    set twin [$db findMaster ${function}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}

proc output_pins {inst} {
  get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"
}

# hold slack through a cell at either corner
proc hold_room {inst} {
  set room 1e9
  foreach corner {fast slow} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -through [output_pins $inst]] 0]
    if {$path ne ""} {
      set room [expr {min($room, [get_property $path slack])}]
    }
  }
  return $room
}

# threshold swaps, most needed first
# each pass weighs every LVT cell on the paths under the margin by its delay times the slack that its endpoints
# miss, summed over those paths, and swaps the heaviest few to SLVT. Cells shared by many failing paths, such as the
# FORMAT.order fan-out or one lane's zero-point add, so go first. A cell within 10 ps of a hold miss stays LVT.
set swapped {}
set skipped {}
proc repair_setup {passes} {
  global setup_margin swapped skipped block round
  for {set pass 0} {$pass < $passes} {incr pass} {
    set paths [setup_paths $setup_margin]
    if {[llength $paths] == 0} {
      return
    }
    set weight {}
    foreach path $paths {
      set missing [expr {$setup_margin - [get_property $path slack]}]
      foreach stage [stage_delays $path] {
        lassign $stage inst delay
        set name [$inst getName]
        if {[dict exists $skipped $name] || [dict exists $swapped $name]} {
          continue
        }
        if {[$inst isDoNotTouch] || [slvt_twin [$inst getMaster]] eq ""} {
          dict set skipped $name "no twin"
          continue
        }
        set sum [expr {$missing * $delay}]
        if {[dict exists $weight $name]} {
          set sum [expr {$sum + [dict get $weight $name]}]
        }
        dict set weight $name $sum
      }
    }
    if {[dict size $weight] == 0} {
      puts "$round: [llength $paths] endpoints under the margin have no LVT cell left on their paths"
      return
    }
    set batch [expr {max(4, min(40, [llength $paths] / 8))}]
    set ranked [lsort -real -decreasing -stride 2 -index 1 $weight]
    set count 0
    foreach {name sum} $ranked {
      set inst [$block findInst $name]
      if {[hold_room $inst] < 10} {
        dict set skipped $name "near a hold miss"
        continue
      }
      dict set swapped $name [$inst getMaster]
      $inst swapMaster [slvt_twin [$inst getMaster]]
      if {[incr count] == $batch} {
        break
      }
    }
    set worst [get_property [lindex [setup_paths 1e9] 0] slack]
    puts [format "%s: pass %d, %d endpoints under the margin, %d swapped in this pass, %d in all, worst %.1f ps" \
      $round $pass [llength $paths] $count [dict size $swapped] $worst]
  }
}
repair_setup 200

# swaps that the margin does not need go back
# the latest swaps are the lightest, so they are tried first
set reverted 0
foreach name [lreverse [dict keys $swapped]] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  $inst swapMaster [dict get $swapped $name]
  if {[llength [find_timing_paths -path_delay max -corner slow -through [output_pins $inst] -slack_max $setup_margin]]} {
    $inst swapMaster $master
  } else {
    dict unset swapped $name
    incr reverted
  }
}
puts "$round: $reverted swaps taken back, [dict size $swapped] kept"
repair_setup 20

set left [setup_paths $setup_margin]
puts "$round: [llength $left] setup endpoints left under $setup_margin ps"
set stream [open $round_dir/skipped.txt w]
dict for {name reason} $skipped {
  if {$reason ne "no twin"} {
    puts $stream "$name $reason"
  }
}
close $stream

# threshold swaps keep footprint and pins, so the session opens after them and no wire is taken off
global_route -start_incremental
source eco/fast_route.tcl
