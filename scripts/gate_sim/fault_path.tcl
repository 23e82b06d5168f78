# timing path behind a planted delay fault of the gate-level runs, at one corner, as the SDF of that corner sees it:
# without derate or uncertainty, clocks ideal at the ports
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner $::env(FAULT_CORNER)
set output $::env(FAULT_PATH)
set extra_libraries [setting FAULT_LIBRARIES ""]
set corners [list $corner]
source flow/corners.tcl
foreach file $extra_libraries {
  source $file
}
read_db $::env(FAULT_LAYOUT)
read_spef $::env(FAULT_SPEF)
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_propagated_clock [all_clocks]

# a late path to a named pin, or the shortest path into any SRAM input but the clocks
if {[setting FAULT_ENDPOINT ""] ne ""} {
  set endpoints [get_pins $::env(FAULT_ENDPOINT)]
  set delay max
} else {
  set endpoints {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {rclk wclk}} {
      lappend endpoints $pin
    }
  }
  set delay min
}
if {![llength $endpoints]} {
  puts "fault path: no endpoint"
  exit 1
}
with_output_to_variable text {
  report_checks -path_delay $delay -to $endpoints -group_path_count 1 -format json -digits 3
}
set out [open $output w]
puts $out $text
close $out

# latest rising arrival of the capturing clock at the endpoint's cell
set endpoint_pin [lindex $endpoints 0]
if {[regexp {"endpoint": "([^"]+)"} $text -> name]} {
  set endpoint_pin [get_pins $name]
}
set cell [get_cells -of_objects $endpoint_pin]
foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] in {CLK wclk}} {
    with_output_to_variable arrival {
      report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\(clk_core \^\) r [0-9.-]+:([0-9.-]+)} $arrival -> late]} {
      set out [open $output.clock w]
      puts $out $late
      close $out
    }
  }
}
puts "fault path: $output written"
