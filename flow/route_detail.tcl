# Detailed route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
file mkdir $out/reports

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
detailed_route -save_guide_updates \
  -output_drc $out/reports/route_drc.rpt -verbose 1
check_antennas
write_db $out/12_route_detail.odb
