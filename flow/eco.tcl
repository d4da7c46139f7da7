# ECO on the routed database: setup and hold repair against extracted parasitics, with incremental routing
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
file mkdir $out/reports

# Extraction drops the router's patches from the database in memory, and a detailed route after it would then
# mend every net. So the routed database is extracted in a session of its own, and this one only reads the result.
proc extract_and_read {name} {
  global out corners
  set spef $out/reports/$name.spef
  exec env SPEF=$spef openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl > $out/logs/extract_$name.log 2>@1
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc slack_summary {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco slack setup %.1f ps hold %.1f ps" $setup $hold]
  return [list $setup $hold]
}

extract_and_read eco_before
lassign [slack_summary] setup hold

# Repair only where the routed design misses, since every round reroutes. An untouched design is passed on as
# read.
if {$setup >= 0 && $hold >= 0} {
  file copy -force $::env(INPUT) $out/13_eco.odb
} else {
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_repair_iterations \
      -max_utilization $max_utilization
  }
  repair_timing -hold -hold_margin 2 -max_utilization $max_utilization -max_buffer_percent 5
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  detailed_route -save_guide_updates -output_drc $out/reports/eco_drc.rpt -verbose 1
  write_db $out/13_eco.odb
}
