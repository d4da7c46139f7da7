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

# Repair only where the routed design misses, since every round reroutes. An ECO mends the last few picoseconds.
# A design that misses setup by more than eco_setup_limit goes back to the placement and tree stages, since the
# detailed route after any change here takes about an hour on the counter partition. Either way the routed
# database is passed on as read.
set eco_setup_limit 50
if {$setup < -$eco_setup_limit} {
  puts [format "eco setup miss %.1f ps is beyond %d ps: no repair here" $setup $eco_setup_limit]
}
if {($setup >= 0 && $hold >= 0) || $setup < -$eco_setup_limit} {
  file copy -force $::env(INPUT) $out/13_eco.odb
} else {
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  global_route -start_incremental

  # Each cell's master and place before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_repair_iterations \
      -max_utilization $max_utilization
  }
  repair_timing -hold -hold_margin 2 -max_utilization $max_utilization -max_buffer_percent 5

  # Only new and resized cells move: the others are locked while the placer legalizes, so that their wires stay
  # valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The wires of every net on a new, resized or moved cell are removed and routed afresh.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  set destroyed 0
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco nets rerouted [llength $touched], wires removed $destroyed"

  check_placement -verbose
  global_connect
  global_route -end_incremental
  detailed_route -save_guide_updates -output_drc $out/reports/eco_drc.rpt -verbose 1
  write_db $out/13_eco.odb
}
