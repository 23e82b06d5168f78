set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# build folder and settings of the layout being made, the base's unless given
set build build
if {[info exists ::env(LAYOUT_BUILD)] && $::env(LAYOUT_BUILD) ne ""} {
  set build $::env(LAYOUT_BUILD)
}
set layout_settings {}
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
proc layout_setting {name default} {
  if {[dict exists $::layout_settings $name]} {
    return [dict get $::layout_settings $name]
  }
  return $default
}
if {![info exists corners]} {
  set corners {slow fast}
}

# the register file has one typical view, which serves at every corner under its own 10% derate
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach name [list \
    asap7sc7p5t_SEQ_LVT_${suffix}_nldm_220123.lib \
    asap7sc7p5t_INVBUF_LVT_${suffix}_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_LVT_${suffix}_nldm_211120.lib.gz \
    asap7sc7p5t_AO_LVT_${suffix}_nldm_211120.lib.gz \
    asap7sc7p5t_OA_LVT_${suffix}_nldm_211120.lib.gz \
    fakeregfile_128x64.lib] {
    read_liberty -corner $corner $lib_dir/$name
  }
  # threshold flavours beside LVT, where the layout's settings allow them
  foreach flavour [layout_setting flavours {}] {
    foreach name [list \
      asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib \
      asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/$name
    }
  }
}
