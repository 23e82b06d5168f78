proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set side [setting PARENT_CHECK_SIDE flat]
set corner [setting PARENT_CHECK_CORNER slow]
set layout [setting PARENT_CHECK_LAYOUT build/final/rebun_tlp]
set mode_sdc [setting PARENT_CHECK_SDC constraints/func.sdc]
set views [setting PARENT_CHECK_VIEWS build/views/base]
set work [setting PARENT_CHECK_DIR build/parent/base]
set extra_libraries [setting PARENT_CHECK_LIBRARIES ""]
set extra_lef [setting PARENT_CHECK_LEF ""]
set mode [setting PARENT_CHECK_MODE func]
if {$mode ni {func shift}} {
  puts "parent check: unknown mode $mode"
  exit 1
}
set suffix [dict get {slow SS typical TT fast FF} $corner]
set view_name [expr {$mode eq "func" ? "rebun_tlp_$suffix" : "rebun_tlp_${mode}_$suffix"}]
set clock_file $work/clocks_$suffix.tsv
file mkdir $work

# libraries of the one corner
set corners [list $corner]
source flow/corners.tcl
foreach file $extra_libraries {
  source $file
}
if {$side eq "view"} {
  read_liberty -corner $corner $views/$view_name.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach file $extra_lef {
  read_lef $file
}

# flat: the block's routed netlist with its parasitics and its own constraints
if {$side eq "flat"} {
  read_verilog $layout.v
  link_design rebun_tlp
  read_spef $layout.spef
  set ::clock_tree_built 1
  read_sdc $mode_sdc

  # clock arrival at the reference register of each clock, early and late, and the mean over the registers
  set clock_out [open $clock_file w]
  puts $clock_out "clock\tmean\treference_early\treference_late\tentry_early\tentry_late\treference_pin"
  foreach {clock reference} [list clk_core $core_reference clk_reg $reg_reference] {
    set pin [lindex $reference 3]
    with_output_to_variable text {
      report_arrival -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
      puts "parent check: no arrival of $clock at its reference register"
      exit 1
    }
    set entry [lindex [get_pins -of_objects [get_nets $clock] -filter "direction == input"] 0]
    with_output_to_variable text {
      report_arrival -digits 3 $entry
    }
    regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> entry_early entry_late
    puts $clock_out [format "%s\t%.3f\t%s\t%s\t%s\t%s\t%s" $clock [mean_clock_arrival $clock] $early $late \
      $entry_early $entry_late [get_full_name $pin]]
  }
  close $clock_out
}

# view: the parent netlist around the block's abstract and Liberty view
# the mode's SDC is read beside the parent's counterpart of common.sdc, so clocks, case analysis and shares
# come from the block's own mode file and only the budgets' reference changes.
if {$side eq "view"} {
  read_lef $views/rebun_tlp.lef
  read_verilog tests/parent/rebun_tlp_parent.v
  link_design rebun_tlp_parent

  set clock_in [open $clock_file]
  gets $clock_in
  while {[gets $clock_in line] >= 0} {
    lassign [split $line \t] clock mean early late
    set reference_early($clock) $early
    set reference_late($clock) $late
  }
  close $clock_in
  set core_early $reference_early(clk_core)
  set core_late $reference_late(clk_core)
  set reg_early $reference_early(clk_reg)
  set reg_late $reference_late(clk_reg)

  set sdc_dir $work/sdc_$suffix
  file mkdir $sdc_dir
  file copy -force $mode_sdc $sdc_dir/[file tail $mode_sdc]
  file copy -force tests/parent/common.sdc $sdc_dir/common.sdc
  read_sdc $sdc_dir/[file tail $mode_sdc]
}

# worst setup and hold slack through every port
# the flat side also gives them without clock reconvergence credit, which a parent cannot take through a view.
set ports {}
foreach object [get_ports *] {
  if {[get_full_name $object] ni {clk_core clk_reg}} {
    lappend ports $object
  }
}
set rows {}
foreach object $ports {
  dict set rows [get_full_name $object] [list [get_property $object direction] \
    [get_property $object slack_max] [get_property $object slack_min]]
}
set header "port\tdirection\tsetup\thold"
if {$side eq "flat"} {
  set header "$header\tsetup_without_credit\thold_without_credit"
  set sta_crpr_enabled 0
  foreach object $ports {
    dict lappend rows [get_full_name $object] [get_property $object slack_max] [get_property $object slack_min]
  }
  set sta_crpr_enabled 1
}
set out [open $work/${side}_$suffix.tsv w]
puts $out $header
dict for {port values} $rows {
  puts $out [join [concat [list $port] $values] \t]
}
close $out

report_checks -path_delay max -group_path_count 1 -format end -digits 2
report_checks -path_delay min -group_path_count 1 -format end -digits 2
puts "parent check: $side $suffix written to $work/${side}_$suffix.tsv"
