set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/corners.tcl
read_db build/final/rebun_tlp.odb
read_spef build/final/rebun_tlp.spef
set ::clock_tree_built 1

# a timing model counts a port's driving cell into every arc, so the views are written without the drivers
rename set_driving_cell set_driving_cell_of_the_sdc
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc

file mkdir build/views
set suffix [dict get {slow SS typical TT fast FF} $corner]
write_timing_model -corner $corner -library_name rebun_tlp_$suffix build/views/rebun_tlp_$suffix.lib

# the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/views/rebun_tlp.lef
}
