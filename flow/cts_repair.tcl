# Timing repair against the built tree, at the slow and fast corners
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Hold is repaired with a margin for the few picoseconds that flat timing across the levels loses at the
# partitions' pins.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/10_cts_repair.odb
