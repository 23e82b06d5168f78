# setup endpoints under a margin, by group, with the cells that their paths share
# Times a routed layout at the slow corner with its extracted parasitics and lists every setup endpoint whose slack
# is under the margin: its group, its slack and the cells on its worst path. Each cell is then counted over all
# those paths, and for the cells that the most paths share the script tries the faster cell of the same footprint
# (the SLVT twin of an LVT cell) and measures the slack that comes back, summed over the endpoints.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout [setting BUDGET_LAYOUT build/eco/final/rebun_tlp.odb]
set parasitics [setting BUDGET_SPEF build/eco/final/rebun_tlp.spef]
set constraints [setting BUDGET_SDC constraints/func_fast.sdc]
set margin [setting BUDGET_MARGIN 20]
set out_dir [setting BUDGET_DIR build/budget]
set tried [setting BUDGET_TRIED 60]

set corners {slow}
source flow/corners.tcl
source eco/slvt_libraries.tcl
read_db $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints
file mkdir $out_dir
set db [ord::get_db]

# group of an endpoint, from the names at the two ends of its path
proc path_group {start end} {
  if {[regexp {^(s_axis|operand_|reg_|scan_)} $start] || [regexp {^(s_axis|operand_|reg_|scan_)} $end]} {
    return ports
  }
  if {[regexp {u_macro|read_align|read_sequencer|operand_buffer} $start]} {
    return sram_read
  }
  if {[regexp {g_counter} $end]} {
    return statistics
  }
  if {[regexp {q1_product} $end]} {
    return q1_product
  }
  if {[regexp {q3_value} $end]} {
    return q3_value
  }
  if {[regexp {u_lane|quant|scale} "$start $end"]} {
    return quantizer_other
  }
  if {[regexp {conflict_queue|write_crossbar|buffer_control|u_skid|stall|ready|row_busy} "$start $end"]} {
    return stall_loop
  }
  if {[regexp {benes} "$start $end"]} {
    return permutation
  }
  return other
}

# cells on a path with the delay of each, from its input pin to its output pin
proc path_stages {path} {
  set stages {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [lindex $previous 0] eq [get_full_name $cell]} {
      lappend stages [list [get_full_name $cell] [expr {$arrival - [lindex $previous 1]}]]
    }
    set previous [list [get_full_name $cell] $arrival]
  }
  return $stages
}

# the faster cell of the same footprint and pins, or nothing
proc twin_master {master} {
  global db
  if {[regexp {^(.+)_ASAP7_75t_L$} [$master getName] -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}

proc deficit {paths margin} {
  set sum 0.0
  foreach path $paths {
    set sum [expr {$sum + $margin - [get_property $path slack]}]
  }
  return $sum
}

proc under_margin {margin} {
  find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin
}

set paths [under_margin $margin]
set endpoint_stream [open $out_dir/endpoints.tsv w]
puts $endpoint_stream "# endpoint\tgroup\tslack_ps\tstartpoint\tcells_on_path"
set groups {}
set sharing {}
set stage_delay {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set group [path_group $start $end]
  set slack [get_property $path slack]
  dict lappend groups $group $slack
  set stages [path_stages $path]
  foreach stage $stages {
    lassign $stage cell delay
    dict lappend sharing $cell $group
    if {![dict exists $stage_delay $cell] || [dict get $stage_delay $cell] < $delay} {
      dict set stage_delay $cell $delay
    }
  }
  puts $endpoint_stream [format "%s\t%s\t%.1f\t%s\t%d" $end $group $slack $start [llength $stages]]
}
close $endpoint_stream

set total_deficit [deficit $paths $margin]
set summary [open $out_dir/summary.txt w]
puts $summary [format "layout %s, constraints %s, slow corner, margin %s ps" $layout $constraints $margin]
puts $summary [format "endpoints under the margin: %d, slack missing to the margin in all: %.1f ps" [llength $paths] $total_deficit]
set worst [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
puts $summary [format "worst setup slack: %.1f ps at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
puts $summary ""
puts $summary [format "%-16s %9s %10s %12s" group endpoints worst_ps missing_ps]
foreach group {q1_product q3_value quantizer_other stall_loop statistics sram_read ports permutation other} {
  if {![dict exists $groups $group]} {
    puts $summary [format "%-16s %9d %10s %12s" $group 0 - -]
    continue
  }
  set slacks [lsort -real [dict get $groups $group]]
  set missing 0.0
  foreach slack $slacks {
    set missing [expr {$missing + $margin - $slack}]
  }
  puts $summary [format "%-16s %9d %10.1f %12.1f" $group [llength $slacks] [lindex $slacks 0] $missing]
}

# worst endpoint of each group over all endpoints
puts $summary ""
puts $summary "worst endpoint of each group"
set group_worst {}
foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set group [path_group [get_full_name [get_property $path startpoint]] $end]
  if {![dict exists $group_worst $group]} {
    dict set group_worst $group [list [get_property $path slack] $end]
  }
}
foreach group {q1_product q3_value quantizer_other stall_loop statistics sram_read ports permutation other} {
  if {[dict exists $group_worst $group]} {
    puts $summary [format "  %-16s %8.1f  %s" $group {*}[dict get $group_worst $group]]
  }
}

# the nearest endpoints over the margin, by group, which a fix must not push under it
puts $summary ""
puts $summary "endpoints from the margin to 20 ps over it, by group"
set near [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$margin + 20}]]
set near_groups {}
foreach path $near {
  if {[get_property $path slack] >= $margin} {
    dict incr near_groups [path_group [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
dict for {group count} $near_groups {
  puts $summary [format "  %-16s %d" $group $count]
}

# shared cells, most shared first, and what a swap to the SLVT twin gives
set ranked {}
dict for {cell users} $sharing {
  lappend ranked [list $cell [llength $users] [lsort -unique $users] [dict get $stage_delay $cell]]
}
set ranked [lsort -integer -decreasing -index 1 $ranked]
puts $summary ""
puts $summary "cells shared by the most paths under the margin; the gain is the slack missing to the margin over all endpoints that a swap to the SLVT twin takes away"
puts $summary [format "%-40s %-26s %6s %9s %9s  %s" cell master paths delay_ps gain_ps groups]
set shared_stream [open $out_dir/shared_cells.tsv w]
puts $shared_stream "# cell\tmaster\tpaths\tlargest_stage_delay_ps\tswap_gain_ps\tgroups"
set index 0
foreach entry $ranked {
  lassign $entry cell users groups_of_cell delay
  set inst [$db getChip]
  set inst [[$inst getBlock] findInst $cell]
  set master [$inst getMaster]
  set gain -
  if {$index < $tried && [set twin [twin_master $master]] ne ""} {
    $inst swapMaster $twin
    set gain [format %.1f [expr {$total_deficit - [deficit [under_margin $margin] $margin]}]]
    $inst swapMaster $master
  }
  incr index
  set line [format "%-40s %-26s %6d %9.1f %9s  %s" $cell [$master getName] $users $delay $gain [join $groups_of_cell ,]]
  if {$index <= $tried} {
    puts $summary $line
  }
  puts $shared_stream [join [list $cell [$master getName] $users [format %.1f $delay] $gain [join $groups_of_cell ,]] \t]
}
close $shared_stream

# the share of each master among the cells on the paths, to plan the twin swaps
set masters {}
dict for {cell users} $sharing {
  set name [[[[$db getChip] getBlock] findInst $cell] getMaster]
  dict incr masters [$name getName]
}
puts $summary ""
puts $summary "masters of the cells on the paths under the margin"
set pairs {}
dict for {name count} $masters {
  lappend pairs [list $name $count]
}
foreach pair [lrange [lsort -integer -decreasing -index 1 $pairs] 0 24] {
  puts $summary [format "  %-28s %d" {*}$pair]
}
puts $summary [format "cells on the paths under the margin: %d" [dict size $sharing]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/worst_paths.rpt
puts [exec cat $out_dir/summary.txt]
