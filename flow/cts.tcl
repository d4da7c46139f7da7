# Clock tree
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

# Clock wires on M5
# The platform's estimate (the average of its layers) is more than twice M5's resistance, and the tree's
# buffers are sized from it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set buffers [lmap size $clock_buffer_sizes { string cat BUFx${size}_ASAP7_75t_[lindex $vt_flavours 0] }]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -repair_clock_nets
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency
write_db $out/9_cts.odb
