source flow/libraries.tcl
read_db $build/floorplan/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]

# every flop takes its scan twin, which has the same QN output, so the function is unchanged with
# scan_enable low. The four reset synchronizer flops stay plain because their first stage samples an
# asynchronous pin and must never be loaded from a chain.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  if {[regexp {^u_(core|reg)_reset\.} $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

if {[llength $kept] != 4} {
  error "scan swap: expected four reset synchronizer flops outside the chains, found [llength $kept]: $kept"
}
puts "scan swap: $swapped flops swapped, kept [join $kept {, }]"

# supplies of the new cells
global_connect

file mkdir $build/scan
write_db $build/scan/swapped.odb
