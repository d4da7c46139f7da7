# Global placement, timing and routability driven
source $::env(FLOW_DIR)/open.tcl

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_placement -density $place_density -timing_driven -routability_driven
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out/5_place_global.odb
