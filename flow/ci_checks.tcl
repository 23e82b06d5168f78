source flow/libraries.tcl
read_db $build/place/placed.odb
set block [ord::get_db_block]
set units [$block getDefUnits]
set failures {}

# constraints
# every object that the constraints name must exist, so a warning while they are read counts as a failure.
with_output_to_variable sdc_messages {
  read_sdc [layout_setting functional_sdc constraints/func.sdc]
}
puts $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|not found} $line]} {
    lappend failures "constraints: $line"
  }
}

with_output_to_variable setup_messages {
  check_setup -verbose
}
puts $setup_messages
if {[string trim $setup_messages] ne ""} {
  lappend failures "constraints: check_setup reports unconstrained or unclocked objects"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  error "checks: [llength $failures] failures"
}
puts "checks: constraints, macros and supplies pass"
