source flow/libraries.tcl
read_db $build/scan/swapped.odb
read_sdc [layout_setting functional_sdc constraints/func.sdc]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7*}

# the clock is ideal until the tree is built, so timing-driven placement weights the data paths only.
global_placement -timing_driven -routability_driven -density [layout_setting place_density 0.62]

file mkdir $build/place
write_db $build/place/global.odb
