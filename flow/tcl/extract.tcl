source flow/tcl/load.tcl
set source $::env(EXTRACT_SOURCE)
load_database $source

# A session of its own, since extraction drops the router's patches from the database it reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$source.spef
