source flow/corners.tcl
read_db $build/route/global.odb
set ::clock_tree_built 1
read_sdc [layout_setting functional_sdc constraints/func.sdc]
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7*}

# fill goes in ahead of the route, so that the router checks the decap cells against the wires
# with other flavours beside LVT, each gap takes fill of the implant beside it
set fill_cells {}
foreach suffix [concat L [lmap flavour [layout_setting flavours {}] {dict get {RVT R SLVT SL} $flavour}]] {
  foreach name {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$suffix
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# antennas
check_antennas

write_db $build/route/routed.odb
