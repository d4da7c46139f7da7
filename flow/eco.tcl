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

# Electrical repair from extracted wires
# With parasitics read from SPEF, repair_design estimates wires from placement again (EST-0027) and sees none of the
# slews that the routed wires make. Each net with a pin over its slew or capacitance limit gets the next drive
# strength of its driver's function in the first pass, and a buffer in front of its farther loads in the later
# ones or where its driver is the largest. On run route-r3's top the first pass mended 4 of the 6 nets, and three
# size steps did not mend the register bus nets, 150 um long.
proc electrical_violators {} {
  set pins {}
  foreach check {-max_slew -max_capacitance} {
    tee -quiet -variable report [list report_check_types $check -violators]
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

proc larger_cell {master} {
  global dont_use_cells
  if {![regexp {^(.+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> family size fast suffix]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells */${family}x*_$suffix] {
    set name [get_name $cell]
    if {![regexp {^.+x([0-9]+)f?_ASAP7_75t_[A-Z]+$} $name -> candidate] || $candidate <= $size} continue
    set used 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set used 1
      }
    }
    if {!$used && ($best eq "" || $candidate < $best_size)} {
      set best $name
      set best_size $candidate
    }
  }
  return $best
}

proc repair_electrical {pass} {
  global vt_flavours
  set block [ord::get_db_block]
  set nets {}
  foreach pin [electrical_violators] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {[llength $net]} {
      lappend nets [get_full_name $net]
    }
  }
  set resized 0
  set buffered 0
  foreach name [lsort -unique $nets] {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
    if {[llength $driver] != 1 || [sta::is_clock [sta::find_pin [get_full_name $driver]]]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set larger [larger_cell [[$inst getMaster] getName]]
    if {$pass == 1 && $larger ne ""} {
      replace_cell [$inst getName] $larger
      incr resized
      continue
    }

    # Farther half of the loads, by distance from the driver
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach load [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
      set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      lassign [$load_inst getLocation] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] [get_full_name $load] $x $y]
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    if {![llength $far]} continue
    set sum_x 0
    set sum_y 0
    foreach load $far {
      set sum_x [expr {$sum_x + [lindex $load 2]}]
      set sum_y [expr {$sum_y + [lindex $load 3]}]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_[lindex $vt_flavours 0] -load_pins [get_pins [lmap load $far {lindex $load 1}]] \
      -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]] \
      -buffer_name eco_electrical -net_name eco_electrical
    incr buffered
  }
  puts "eco electrical nets [llength [lsort -unique $nets]], drivers resized $resized, buffers inserted $buffered"
}

extract_and_read eco_before
lassign [slack_summary] setup hold
# Slew and capacitance at every loaded corner: the fast corner's pin capacitances make some slews longer there
# than at the slow corner, where the placement stages repair.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco electrical violations $electrical"

# Repair only where the routed design misses, since every round reroutes. An ECO mends the last few picoseconds.
# A design that misses setup by more than eco_setup_limit goes back to the placement and tree stages, since the
# detailed route after any change here takes about an hour on the counter partition. Either way the routed
# database is passed on as read.
set eco_setup_limit 50
if {$setup < -$eco_setup_limit} {
  puts [format "eco setup miss %.1f ps is beyond %d ps: no repair here" $setup $eco_setup_limit]
}
if {($setup >= 0 && $hold >= 0 && $electrical == 0) || $setup < -$eco_setup_limit} {
  file copy -force $::env(INPUT) $out/13_eco.odb
} else {
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  global_route -start_incremental

  # Each cell's master and place before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Up to three passes, since one size step is not always enough on a long wire
  for {set pass 1} {$pass <= 3 && [llength [electrical_violators]]} {incr pass} {
    repair_electrical $pass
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
  # The router can stop with DRT-1231 (a pin without an access point) on a net that the repair did not touch: in
  # run route-r5 the scan enable pin of a flop in the final counter partition. That net's wires are removed as well
  # and the route runs again in this session, at most eco_route_attempts times in all. There the second route
  # ended with 389 spacing violations on clock nets, so a retry in a session of its own may serve better.
  set eco_route_attempts 4
  for {set attempt 1} {1} {incr attempt} {
    set route [list detailed_route -save_guide_updates -output_drc $out/reports/eco_drc.rpt -verbose 1]
    if {![catch {tee -variable route_messages $route} message]} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_messages]
    if {![llength $pins] || $attempt >= $eco_route_attempts} {
      error "eco route attempt $attempt: $message"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco route attempt $attempt: no instance for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco route attempt $attempt: pin $pin has no net"
      }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco route attempt $attempt: pin $pin has no access point, wires of net [$net getName] removed"
    }
  }
  write_db $out/13_eco.odb
}
