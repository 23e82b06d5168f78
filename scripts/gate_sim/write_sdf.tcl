# SDF of a routed layout at one corner, for the gate-level runs with extracted delays,
# and the registers' mean clock arrival of each clock at that corner.
# The corner is the only one of the session: with several corners loaded a view of the fast corner can take the
# slow delays. No SDC is read, so no case analysis drops the arcs of either mode, and no derate or uncertainty
# enters the delays. The clocks are defined only to propagate them to the registers for the mean arrival.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner $::env(SDF_CORNER)
set layout $::env(SDF_LAYOUT)
set parasitics $::env(SDF_SPEF)
set output $::env(SDF_OUTPUT)
set arrivals_file $::env(SDF_ARRIVALS)
set extra_libraries [setting SDF_LIBRARIES ""]
if {$corner ni {slow fast}} {
  puts "write_sdf: unknown corner $corner"
  exit 1
}
foreach file [list $layout $parasitics] {
  if {![file exists $file]} {
    puts "write_sdf: $file is missing"
    exit 1
  }
}

set corners [list $corner]
source flow/corners.tcl
foreach file $extra_libraries {
  source $file
}
read_db $layout
read_spef $parasitics

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_propagated_clock [all_clocks]

file mkdir [file dirname $output]
write_sdf -corner $corner -divider . -digits 3 -compute_unused_arcs $output

# latest rising arrival of a clock at a pin, in ps
proc arrival {pin clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp "\\($clock \\^\\) r \[0-9.-\]+:(\[0-9.-\]+)" $text -> late]} {
    return $late
  }
  return ""
}

# mean arrival over the registers and SRAM clock pins of each clock; clock gates are no sinks
set out [open $arrivals_file w]
puts $out "# corner $corner: clock, register clock pins, mean, earliest and latest arrival in ps, from the timer without derate"
foreach clock {clk_core clk_reg} {
  set times {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set time [arrival $pin $clock $corner]
    if {$time eq ""} {
      puts "write_sdf: $clock has no propagated arrival at [get_full_name $pin]"
      exit 1
    }
    lappend times $time
  }
  if {![llength $times]} {
    puts "write_sdf: $clock reaches no register"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  puts $out [format "%s %d %.1f %.1f %.1f" $clock [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $out
puts "write_sdf: $output written"
