source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design 8_route

# EXTRACTION
# A session of its own, because extraction drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_extract.spef
