set corners {slow}
source flow/corners.tcl
read_db $build/route/routed.odb
file mkdir $build/close
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/close/routed.spef
