# Hold repair at the slow and fast corners
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The margin covers the few picoseconds that flat timing across the levels loses at the partitions' pins.
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/10_hold.odb
