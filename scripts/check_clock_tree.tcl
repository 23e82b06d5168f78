proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting CLOCK_CHECK_MODE func]
set layout [setting CLOCK_CHECK_LAYOUT build/final/rebun_tlp.odb]
set parasitics [setting CLOCK_CHECK_SPEF build/final/rebun_tlp.spef]
set constraints [setting CLOCK_CHECK_SDC constraints/$mode.sdc]
set extra_libraries [setting CLOCK_CHECK_LIBRARIES ""]
set max_insertion [setting MAX_INSERTION_PS 350]
set max_skew [setting MAX_SKEW_PS 80]
set max_port_spread [setting MAX_PORT_SPREAD_PS 50]
set clock_name clk_core
set failures {}

# libraries and parasitics by corner
set corners {slow typical fast}
source flow/corners.tcl
# a layout with cells of another flavour needs their libraries too, or its flops of that flavour drop out of the sinks unseen
foreach file $extra_libraries {
  source $file
}
foreach file [list $layout $parasitics $constraints] {
  if {![file exists $file]} {
    puts "clock check: $file is missing"
    exit 1
  }
}
read_db $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints

# insertion delay and skew are properties of the tree, so they are read without the OCV derates
unset_timing_derate

# a clock port that drives registers or gates directly has no tree behind it
set port_loads [get_pins -quiet -of_objects [get_nets $clock_name] -filter "direction == input"]
if {[llength $port_loads] > 4} {
  lappend failures "$clock_name drives [llength $port_loads] pins straight from its port, so no tree was built"
}

# sinks
# clock gates are left out, the registers and bank clock pins behind them count
set sinks {}
foreach pin [all_registers -clock_pins -rise_clock $clock_name] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} {
    lappend sinks [list $pin [get_full_name $cell]]
  }
}
if {![llength $sinks]} {
  puts "clock check: $clock_name reaches no register"
  exit 1
}

set port_cells {}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core clk_reg rst_core_n rst_reg_n}} {
    lappend data_inputs $port
  }
}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells]} {
    dict set port_cells [get_full_name $cells] 1
  }
}

# latest rising arrival of the clock at a pin, in ps
proc arrival {pin corner} {
  global clock_name
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp "\\($clock_name \\^\\) r \[0-9.-\]+:(\[0-9.-\]+)" $text -> late]} {
    return $late
  }
  return ""
}

puts [format "%-6s %-8s %6s %10s %10s %10s %8s %12s %6s" mode corner sinks "min (ps)" "max (ps)" "mean (ps)" "skew" "port spread" ports]
foreach corner $corners {
  set times {}
  set port_times {}
  set unclocked 0
  foreach sink $sinks {
    lassign $sink pin cell
    set time [arrival $pin $corner]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    dict set times [get_full_name $pin] $time
    if {[dict exists $port_cells $cell]} {
      dict set port_times [get_full_name $pin] $time
    }
  }
  if {$unclocked} {
    lappend failures "$corner: $unclocked clock pins of $clock_name have no propagated arrival"
  }
  if {![dict size $times]} {
    continue
  }
  set values [dict values $times]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set skew [expr {$latest - $earliest}]

  set spread 0.0
  set worst_port ""
  set ports [dict size $port_times]
  dict for {pin time} $port_times {
    if {abs($time - $mean) > $spread} {
      set spread [expr {abs($time - $mean)}]
      set worst_port $pin
    }
  }
  puts [format "%-6s %-8s %6d %10.1f %10.1f %10.1f %8.1f %12.1f %6d" $mode $corner [dict size $times] $earliest $latest $mean $skew $spread $ports]

  if {$latest > $max_insertion} {
    lappend failures [format "%s %s: insertion delay %.1f ps is over %s ps" $mode $corner $latest $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s %s: skew %.1f ps is over %s ps" $mode $corner $skew $max_skew]
  }
  if {$ports == 0} {
    lappend failures "$mode $corner: no port registers found"
  } elseif {$spread > $max_port_spread} {
    lappend failures [format "%s %s: port register %s is %.1f ps from the mean, over %s ps" $mode $corner $worst_port $spread $max_port_spread]
  }
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock check: $mode passes (insertion $max_insertion ps, skew $max_skew ps, port registers $max_port_spread ps)"
exit 0
