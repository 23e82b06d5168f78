proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout [setting LEAKAGE_LAYOUT build/compact/final/rebun_tlp.odb]
set corner [setting LEAKAGE_CORNER typical]
set out [setting LEAKAGE_OUT build/power/leakage_typical.tsv]

# one corner a session, every threshold flavour of the kit at it
# the register file has a typical view only, so its leakage is the same at every corner
set corners [list $corner]
source flow/corners.tcl
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {RVT SLVT} {
  foreach name [list \
    asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib \
    asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz \
    asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz \
    asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz] {
    if {[lsearch [layout_setting flavours {}] $flavour] < 0} {
      read_liberty -corner $corner $lib_dir/$name
    }
  }
}
read_db $layout
set scene [sta::cmd_scene]

# leakage by flavour, the SRAMs apart
set totals {LVT 0.0 RVT 0.0 SLVT 0.0 SRAM 0.0 other 0.0}
set counts {LVT 0 RVT 0 SLVT 0 SRAM 0 other 0}
set unread 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL)} $cell]} {
    continue
  }
  if {[get_property $inst liberty_cell] eq ""} {
    incr unread
    continue
  }
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  if {[string match fakeregfile* $cell]} {
    set group SRAM
  } elseif {[string match *_SL $cell]} {
    set group SLVT
  } elseif {[string match *_R $cell]} {
    set group RVT
  } elseif {[string match *_L $cell]} {
    set group LVT
  } else {
    set group other
  }
  dict set totals $group [expr {[dict get $totals $group] + $leakage}]
  dict incr counts $group
}
if {$unread > 0} {
  puts "leakage: FAIL, $unread cells have no Liberty view at $corner"
  exit 1
}
set stream [open $out w]
puts $stream "corner\tgroup\tcells\tleakage_uw"
set sum 0.0
foreach group {LVT RVT SLVT SRAM other} {
  set value [expr {[dict get $totals $group] * 1e6}]
  set sum [expr {$sum + $value}]
  puts $stream [format "%s\t%s\t%d\t%.2f" $suffix $group [dict get $counts $group] $value]
}
puts $stream [format "%s\ttotal\t\t%.2f" $suffix $sum]
close $stream
puts [format "leakage at %s: %.2f uW" $suffix $sum]
