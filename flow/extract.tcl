# Parasitics of a routed database, in a session of its own
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(SPEF)
