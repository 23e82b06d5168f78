source eco/fast_start.tcl

# hold at the SRAM pins and the thinnest ports
# the SRAM pins take 5 ps of hold for their typical-only view, and every other endpoint under that margin is mended
# too. The round aims 3 ps further, for the difference between its own timing and sign-off's.
set hold_target [expr {$sram_hold_margin + 3}]
set targets {}
foreach corner {fast slow} {
  foreach path [hold_paths $corner $sram_hold_margin] {
    dict set targets [get_full_name [get_property $path endpoint]] 1
  }
}
foreach pin [sram_hold_pins $hold_target] {
  dict set targets $pin 1
}
puts "$round: [dict size $targets] endpoints to mend: [join [dict keys $targets] {, }]"

proc hold_slack {pin} {
  expr {min([endpoint_hold $pin fast], [endpoint_hold $pin slow])}
}

# a delay cell ahead of each net's pins, as close to them as the rows allow
# the SRAM pins that one net drives take one cell together, since a cell ahead of some would speed up the rest.
# the hold cells are barred from use in the flow and freed here only.
set groups {}
dict for {pin flag} $targets {
  set net [[$block findITerm $pin] getNet]
  set loads [list $pin]
  if {[string match *u_macro/* $pin]} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && ![$iterm isOutputSignal]} {
        lappend loads [$iterm getName]
      }
    }
  }
  foreach load $loads {
    dict set groups [$net getName] $load 1
  }
}

proc group_hold {pins} {
  set slack 1e9
  foreach pin $pins {
    set slack [expr {min($slack, [hold_slack $pin])}]
  }
  return $slack
}

proc group_setup {pins} {
  set slack 1e9
  foreach pin $pins {
    set slack [expr {min($slack, [endpoint_setup $pin])}]
  }
  return $slack
}

set delay_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
global_route -start_incremental
set inserted {}
set index 0
dict for {net loads} $groups {
  set pins [lsort -unique [lmap pin [get_pins [dict keys $loads]] {get_full_name $pin}]]
  set hold_start [group_hold $pins]
  set setup_start [group_setup $pins]
  set iterm [$block findITerm [lindex $pins 0]]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {($x - 1.0 * $units) / double($units)}] [expr {$y / double($units)}]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pins] -location $location \
    -buffer_name ${round}_hold_$index -net_name ${round}_hold_net_$index]
  set inst [$block findInst [get_full_name $buffer]]
  foreach cell $delay_cells {
    $inst swapMaster [$db findMaster $cell]
    if {[group_hold $pins] >= $hold_target} {
      break
    }
  }
  set entry [list $net [llength $pins] [$inst getName] [[$inst getMaster] getName] $hold_start [group_hold $pins] \
    $setup_start [group_setup $pins]]
  lappend inserted $entry
  puts [format "%s: net %s, %d pins, %s %s, hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" $round {*}$entry]
  incr index
}
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]

set stream [open $round_dir/hold_cells.txt w]
puts $stream "# net pins cell master hold_before_ps hold_after_ps setup_before_ps setup_after_ps (placed, before routing)"
foreach entry $inserted {
  puts $stream [format "%s %d %s %s %.1f %.1f %.1f %.1f" {*}$entry]
}
close $stream

source eco/fast_route.tcl

# the margins after routing
set failures {}
foreach pin [sram_hold_pins $sram_hold_margin] {
  lappend failures [format "%s holds %.1f ps, under the %s ps margin" $pin [hold_slack $pin] $sram_hold_margin]
}
if {[llength [setup_paths $setup_margin]]} {
  lappend failures "[llength [setup_paths $setup_margin]] setup endpoints fell under $setup_margin ps"
}
if {[llength $failures]} {
  error "$round: [join $failures {; }]"
}
