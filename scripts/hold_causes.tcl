proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting HOLD_CAUSES_MODE func]
set layout [setting HOLD_CAUSES_LAYOUT build/final/rebun_tlp.odb]
set work [setting HOLD_CAUSES_WORK build/hold_causes]
set prefix [setting HOLD_CAUSES_PREFIX hold]
set parasitics [setting HOLD_CAUSES_SPEF ""]

set corner [setting HOLD_CAUSES_CORNER fast]
set corners [list $corner]
source flow/corners.tcl
read_db $layout
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
file mkdir $work

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repair_buffer {inst} {
  return [string match "${::prefix}*" [$inst getName]]
}

# clock gate above a flop, through the tree's buffers
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set next ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return none
    }
    set net $next
  }
  return none
}

# loads at the end of a buffer string
proc far_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repair_buffer $inst]} {
      lappend loads {*}[far_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# head of a buffer string
proc head_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {none none}
    }
    set inst [$driver getInst]
    if {![is_repair_buffer $inst] && ![string match port_buffer* [$inst getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none none}
}

# class of each repair buffer
set classes [open $work/buffers.tsv w]
puts $classes "buffer\tmaster\tclass\tendpoints\tsame_gate"
set buffers {}
set load_pins {}
foreach inst [$block getInsts] {
  if {![is_repair_buffer $inst]} {
    continue
  }
  lappend buffers $inst
  set loads [far_loads [[$inst findITerm Y] getNet]]
  lassign [head_driver [[$inst findITerm A] getNet]] head_kind head
  set kinds {}
  set endpoints {}
  set same_gate {}
  foreach load $loads {
    if {[string match *dbBTerm* $load]} {
      lappend kinds output_port
      lappend endpoints [$load getName]
      continue
    }
    set load_inst [$load getInst]
    set pin [[$load getMTerm] getName]
    set master [[$load_inst getMaster] getName]
    lappend endpoints "[$load_inst getName]/$pin"
    if {[string match fakeregfile* $master]} {
      lappend kinds sram_input
    } elseif {$pin eq "SI"} {
      lappend kinds scan_shift
      if {$head_kind eq "cell" && [string match SDFH* [[$head getMaster] getName]]} {
        lappend same_gate [expr {[gate_of $head] eq [gate_of $load_inst] ? "same" : "different"}]
      }
    } else {
      lappend kinds functional
    }
  }
  set kinds [lsort -unique $kinds]
  if {$head_kind eq "port"} {
    set class input_port
  } elseif {[llength $kinds] == 1} {
    set class [lindex $kinds 0]
  } else {
    set class mixed
  }
  dict set load_pins [$inst getName] $loads
  puts $classes "[$inst getName]\t[[$inst getMaster] getName]\t$class\t[join $endpoints ,]\t[join [lsort -unique $same_gate] ,]"
}
close $classes
puts "hold causes: [llength $buffers] repair buffers classified"

# take the buffers out and time the bare paths
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
  }
  foreach bterm [$output_net getBTerms] {
    $bterm disconnect
    $bterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# with the routed parasitics, the loads moved onto a driver's net carry no wire of their own, which only
# makes the bare paths faster and their hold misses larger.
if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# worst bare hold slack through each buffer's loads
set slacks [open $work/bare_${mode}_$corner.tsv w]
puts $slacks "buffer\tslack"
dict for {name loads} $load_pins {
  set worst ""
  foreach load $loads {
    if {[string match *dbBTerm* $load]} {
      set pin [get_ports [$load getName]]
    } else {
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $slacks "$name\t$worst"
}
close $slacks

set report $work/bare_${mode}_$corner.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 > $report
puts "hold causes: $mode $corner written to $work"
