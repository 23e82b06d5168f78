proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout [setting WORST_LAYOUT build/final/rebun_tlp.odb]
set parasitics [setting WORST_SPEF build/final/rebun_tlp.spef]
set constraints [setting WORST_SDC constraints/func.sdc]
set count [setting WORST_COUNT 20]

set corners {slow}
source flow/corners.tcl
read_db $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints

# group of a path, from the names at its two ends
proc path_group {start end} {
  set ends "$start $end"
  if {[regexp {^(s_axis|operand_|reg_|scan_)} $start] || [regexp {^(s_axis|operand_|reg_|scan_)} $end]} {
    return ports
  }
  if {[regexp {u_macro|read_align|read_sequencer|operand_buffer} $start]} {
    return "sram read"
  }
  if {[regexp {conflict_queue|write_crossbar|buffer_control|u_skid|stall|ready|row_busy} $ends]} {
    return "stall loop"
  }
  if {[regexp {benes} $ends]} {
    return permutation
  }
  if {[regexp {u_lane|quant|scale} $ends]} {
    return quantizer
  }
  return other
}

# the worst endpoints overall, then the worst of each group
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
set groups {}
set overall {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set group [path_group $start $end]
  set line [format "%8.1f  %-12s %-72s %s" [get_property $path slack] $group $end $start]
  if {[llength $overall] < $count} {
    lappend overall $line
  }
  if {![dict exists $groups $group] || [llength [dict get $groups $group]] < $count} {
    dict lappend groups $group $line
  }
}
puts "worst $count endpoints, $constraints, slow corner, of [llength $paths]"
puts [join $overall \n]
foreach group {"stall loop" permutation quantizer "sram read" ports other} {
  puts "\nworst $count of group $group"
  if {[dict exists $groups $group]} {
    puts [join [dict get $groups $group] \n]
  }
}
