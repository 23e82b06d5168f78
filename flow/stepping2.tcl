# the compact derivative's outline, pins, straps and spare cells, on revision 2's netlist synthesized for 1000 ps
source flow/compact.tcl
dict set layout_settings netlist build/synth_stepping2/rebun_tlp.v
dict set layout_settings functional_sdc constraints/func_eco.sdc

# placement
# clock gates more than 10 um from the centre of their registers are moved there before legalization
dict set layout_settings gate_reach 10

# clock tree
# the whole west half, which holds the quantizer lanes, hangs on one tap. The slew aim rises from 45 to 65 ps
# at SS, about 46 ps at TT against the 60 ps limit there, so that fewer and smaller buffers drive the leaves.
dict set layout_settings west_tap_whole 1
dict set layout_settings tree_max_slew 65

# repair after the tree and on global routes
# RVT cells are allowed, and slack past the margin is given to power after each setup repair
dict set layout_settings flavours {RVT}
dict set layout_settings tree_setup_margin 30
dict set layout_settings route_setup_margin 20
dict set layout_settings recover_power 100

# finishing
# a scripted stage mends what is left under the margins on the routed database before the outputs are written
dict set layout_settings finish_from close/closed.odb
