# Global route, with a round of repair on the routed estimates
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
file mkdir $out/reports

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer M5
global_route -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Setup repair
# The repaired cells are legalized and the whole design is routed again. An incremental route after the repair
# ended in congestion on the merge (GRT-0116), where the first route had no overflow.
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations \
  -max_utilization $max_utilization
detailed_placement
global_route -congestion_report_file $out/reports/congestion_repair.rpt -verbose
check_placement -verbose
global_connect

# ASAP7's technology LEF holds no antenna rules, so this reports nothing to repair; it is run to show that.
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/11_route_global.odb
