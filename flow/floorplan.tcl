source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach flavour [layout_setting flavours {}] {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R SLVT SL} $flavour]_1x_220121a.lef
}
read_verilog [layout_setting netlist build/synth/rebun_tlp.v]
link_design rebun_tlp
read_sdc [layout_setting functional_sdc constraints/func.sdc]
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech_units [$block getDefUnits]

# outline
# the base's core was sized once, from the first scan netlist at 48% utilization and 1.6:1, and is held
# fixed from then on, so that a later netlist cannot move the outline. A derivative gives its own counts.
set site_width 0.054
set row_height 0.27
set sites [layout_setting sites 3580]
set rows [layout_setting rows 448]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set tap_distance 25.0

set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_x1 $die_y1]

# banks
# two rows of four, flush with the south and north core edges. Each pair puts its pin edges (west edge
# of the macro, M4) across a shared channel, the left bank mirrored (MY) and the right one as drawn (R0).
# pairs meet back to back unless a gap is set, and the east band stays free for read alignment and the operand buffer.
set macro_width 8.36
set macro_height 33.6
# the channel keeps 16.2 um of rows inside the halos, because rows under 14 um beside a macro get no taps.
set channel [layout_setting channel 18.36]
set east_band [layout_setting east_band 24.3]
set pair_gap [layout_setting pair_gap 0.0]
set halo 1.08
set pair_width [expr {2 * $macro_width + $channel}]
set bank_x0 [expr {$core_x1 - $east_band - 2 * $pair_width - $pair_gap}]
set bank_x0 [expr {$core_x0 + round(($bank_x0 - $core_x0) / $site_width) * $site_width}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 8} {
  error "floorplan: expected eight banks, found [llength $macros]"
}
set pair_xs [list $bank_x0 [expr {$bank_x0 + ($pair_width + $pair_gap)}]]

# pin edges on the track grid
# whether the router reaches the M4 pins depends on how far the pin edge lies past the last M5 track outside it,
# so a derivative may hold every pin edge to one such offset. The channel is trimmed to make both edges of a pair
# fit, and each pair moves east by less than one M5 pitch. Back-to-back pairs that no longer abut are kept a
# pitch further apart, because a sliver between two banks breaks the end-of-line spacing of their obstructions.
set pin_offset [layout_setting pin_edge_offset {}]
if {$pin_offset ne ""} {
  set pitch 48
  set track 12
  set offset [expr {round($pin_offset * 1000)}]
  set width [expr {round($macro_width * 1000)}]
  set channel_nm [expr {round($channel * 1000)}]
  incr channel_nm [expr {((2 * $offset - $channel_nm) % $pitch + $pitch) % $pitch}]
  set channel [expr {$channel_nm / 1000.0}]
  set pair_width [expr {2 * $macro_width + $channel}]
  set pair_xs {}
  set next_x [expr {round($bank_x0 * 1000)}]
  foreach pair {0 1} {
    set edge [expr {$next_x + $width - $track}]
    set shift [expr {(($pitch - $offset - $edge) % $pitch + $pitch) % $pitch}]
    if {$pair > 0 && $shift > 0} {
      incr shift $pitch
    }
    lappend pair_xs [expr {($next_x + $shift) / 1000.0}]
    set next_x [expr {$next_x + $shift + 2 * $width + $channel_nm + round($pair_gap * 1000)}]
  }
  puts [format "floorplan: channels of %.3f um, pairs at %.3f and %.3f um" $channel {*}$pair_xs]
}

set channels {}
foreach inst $macros index {0 1 2 3 4 5 6 7} {
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set side [expr {$index % 2}]
  set pair_x [lindex $pair_xs $pair]
  if {$side == 0} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $macro_width + $channel}]
    set orientation R0
  }
  set y [expr {$row == 0 ? $core_y0 : $core_y1 - $macro_height}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  if {$side == 0} {
    lappend channels [list [expr {$pair_x + $macro_width}] [expr {$pair_x + $macro_width + $channel}] $row]
  }
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# channel mouths
# soft blockages keep the global placer off the open end of each channel, where every bank pin escapes.
set mouth 4.32
foreach channel_box $channels {
  lassign $channel_box x0 x1 row
  if {$row == 0} {
    set y0 [expr {$core_y0 + $macro_height - $mouth}]
    set y1 [expr {$core_y0 + $macro_height + $mouth}]
  } else {
    set y0 [expr {$core_y1 - $macro_height - $mouth}]
    set y1 [expr {$core_y1 - $macro_height + $mouth}]
  }
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $tech_units)}] [expr {round($y0 * $tech_units)}] \
    [expr {round($x1 * $tech_units)}] [expr {round($y1 * $tech_units)}]]
  $blockage setSoft
}

# pins
set left_layer M4
set bottom_layer M5
place_pin -pin_name clk_core -layer $left_layer -location [list 0 [expr {$core_y0 + 1.0}]] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $left_layer -location [list 0 [expr {$core_y0 + 2.0}]] -force_to_die_boundary
place_pin -pin_name clk_reg -layer $bottom_layer -location [list [expr {$core_x0 + 1.0}] 0] -force_to_die_boundary
place_pin -pin_name rst_reg_n -layer $bottom_layer -location [list [expr {$core_x0 + 2.0}] 0] -force_to_die_boundary

# stream port, bits rising from south to north like the lane slices
set stream_pins {s_axis_tvalid s_axis_tready s_axis_tuser[0] s_axis_tuser[1]}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend stream_pins "s_axis_tdata\[$bit\]"
}
set start [expr {$core_y0 + 4.0}]
set step [expr {($core_y1 - 1.0 - $start) / ([llength $stream_pins] - 1)}]
foreach name $stream_pins {
  place_pin -pin_name $name -layer $left_layer -location [list 0 $start] -force_to_die_boundary
  set start [expr {$start + $step}]
}

# operand port
set operand_pins {operand_valid operand_ready operand_last operand_frame_end}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend operand_pins "operand_data\[$bit\]"
}
set start [expr {$core_y0 + 1.0}]
set step [expr {($core_y1 - 1.0 - $start) / ([llength $operand_pins] - 1)}]
foreach name $operand_pins {
  place_pin -pin_name $name -layer $left_layer -location [list $die_x1 $start] -force_to_die_boundary
  set start [expr {$start + $step}]
}

# register and scan ports, south edge next to the clock corner
set south_pins {reg_req reg_ack reg_write reg_error}
foreach {bus width} {reg_addr 16 reg_wdata 32 reg_rdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend south_pins "$bus\[$bit\]"
  }
}
lappend south_pins scan_enable
for {set chain 0} {$chain < 12} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set start [expr {$core_x0 + 4.0}]
foreach name $south_pins {
  place_pin -pin_name $name -layer $bottom_layer -location [list $start 0] -force_to_die_boundary
  set start [expr {$start + 0.384}]
}

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the first routed layout dropped 3.6% on VDD with M5 at a 10.8 um and M7 at a 21.6 um pitch, most of it
# along the thin M1 and M2 rails between M5 straps and in the bank channels between M7 straps, so both pitches are halved.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via array between M6 and M7 breaks the V6 cut spacing of the kit, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

set_routing_layers -signal M2-M7 -clock M2-M7

file mkdir $build/floorplan
write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
report_design_area
