proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout [setting POWER_LAYOUT build/compact/final/rebun_tlp.odb]
set parasitics [setting POWER_PARASITICS placement]
set constraints [setting POWER_SDC constraints/func.sdc]
set activity [setting POWER_ACTIVITY {}]
set out_dir [setting POWER_OUT build/power/compact]
file mkdir $out_dir

# typical corner, as sign-off takes power, with both threshold flavours of the kit
set corners {typical}
source flow/corners.tcl
foreach name {
  asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
  asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
  asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
  asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz
} {
  read_liberty -corner typical $lib_dir/$name
}
read_db $layout
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M6
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# workload activity of every net, on all of its pins
set_cmd_units -time ns
set stream [open $activity]
set annotated 0
set missing 0
while {[gets $stream line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line name density duty
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    incr missing
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated [llength $pins]
  }
}
close $stream
puts "power estimate: $annotated pins annotated, $missing names of the activity not in the layout"

# clock network: drivers reached from the clock ports through buffers and gates, and the share of each
# driver's switching power that charges register clock pins
set clock_drivers {}
set register_share {}
proc pin_capacitance {pin} {
  set port [get_property $pin liberty_port]
  if {$port eq "NULL" || $port eq ""} {
    return 0.0
  }
  return [get_property $port capacitance]
}
proc walk {net_name driver} {
  global clock_drivers register_share scene
  set net [get_nets $net_name]
  set register_ff 0.0
  set total_ff [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_property $pin instance]
    set cell [get_property $inst ref_name]
    set capacitance [pin_capacitance $pin]
    set total_ff [expr {$total_ff + $capacitance}]
    if {[string match BUF* $cell] || [string match INV* $cell]} {
      set output [get_nets -quiet -of_objects [get_pins [get_full_name $inst]/Y]]
      if {[llength $output]} {
        walk [get_full_name $output] [get_full_name $inst]
      }
    } elseif {[string match ICG* $cell]} {
      set output [get_nets -quiet -of_objects [get_pins [get_full_name $inst]/GCLK]]
      if {[llength $output]} {
        walk [get_full_name $output] [get_full_name $inst]
      }
    } elseif {[get_property $pin is_register_clock]} {
      set register_ff [expr {$register_ff + $capacitance}]
    }
  }
  if {$driver ne ""} {
    dict set clock_drivers $driver 1
    dict set register_share $driver [expr {$total_ff > 0 ? $register_ff / $total_ff : 0.0}]
  }
}
walk clk_core {}
walk clk_reg {}

# power of every instance, by group
set groups {}
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"
proc add {group internal switching leakage} {
  global groups
  foreach key {count internal switching leakage} value [list 1 $internal $switching $leakage] {
    if {[dict exists $groups $group $key]} {
      set value [expr {[dict get $groups $group $key] + $value}]
    }
    dict set groups $group $key $value
  }
}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    continue
  }
  set name [get_full_name $inst]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  if {[string match fakeregfile* $cell]} {
    set group sram
  } elseif {[dict exists $clock_drivers $name]} {
    set group [expr {[string match ICG* $cell] ? "clock gates" : "clock tree buffers"}]
    set pins [expr {$switching * [dict get $register_share $name]}]
    add "register clock pins" 0.0 $pins 0.0
    set switching [expr {$switching - $pins}]
  } elseif {[string match hold* $name]} {
    set group "hold buffers"
  } elseif {[string match spare_* $name]} {
    set group spares
  } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $cell]} {
    set group registers
  } else {
    set group combinational
  }
  add $group $internal $switching 0.0
  add leakage 0.0 0.0 $leakage
  puts $table [join [list $name $cell $group $internal $switching $leakage] \t]
}
close $table

set stream [open $out_dir/groups.tsv w]
puts $stream "group\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set total 0.0
foreach group {sram "clock tree buffers" "clock gates" "register clock pins" registers combinational "hold buffers" spares leakage} {
  set values {}
  foreach key {internal switching leakage} {
    lappend values [expr {[dict exists $groups $group $key] ? [dict get $groups $group $key] * 1e3 : 0.0}]
  }
  set sum [expr [join $values +]]
  set total [expr {$total + $sum}]
  set count [expr {[dict exists $groups $group count] ? [dict get $groups $group count] : 0}]
  puts $stream [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $group $count {*}$values $sum]
}
puts $stream [format "total\t\t\t\t\t%.4f" $total]
close $stream
report_power
puts "power estimate: [format %.3f $total] mW at TT before the SRAM setting"
