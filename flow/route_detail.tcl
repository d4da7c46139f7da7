# Detailed route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/route_check.tcl
file mkdir $out/reports

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set route [list detailed_route -save_guide_updates -output_drc $out/reports/route_drc.rpt -verbose 1]
tee -variable route_messages $route
route_until_clean $route $out/reports/route_drc.rpt $route_messages $route_rounds route_detail
check_antennas
write_db $out/12_route_detail.odb
