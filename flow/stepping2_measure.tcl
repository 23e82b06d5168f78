# the compact derivative's settings on revision 2's netlist synthesized for 1000 ps, against the 1.0 GHz constraints
source flow/compact.tcl
dict set layout_settings netlist build/synth_stepping2/rebun_tlp.v
dict set layout_settings functional_sdc constraints/func_eco.sdc
