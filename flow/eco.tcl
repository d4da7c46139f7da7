# ECO on the routed database: setup and hold repair against extracted parasitics, with incremental routing
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/route_check.tcl
set block [ord::get_db_block]
file mkdir $out/reports

# Extraction drops the router's patches from the database in memory, and a detailed route after it would then
# mend every net. So the routed database is extracted in a session of its own, and this one only reads the result.
proc extract_and_read {name {input ""}} {
  global out corners
  set spef $out/reports/$name.spef
  set database [expr {$input eq "" ? $::env(INPUT) : $input}]
  exec env SPEF=$spef INPUT=$database openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl \
    > $out/logs/extract_$name.log 2>@1
  set ::eco_parasitics $name
  read_extracted $name
}

proc read_extracted {name} {
  global out corners
  foreach corner $corners {
    read_spef -corner $corner $out/reports/$name.spef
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
    # A wide net gets a strong buffer, since no later repair sees the new net's wires: run route-r13's base merge
    # put a BUFx4 in front of 60 loads of the trace_ready select and read -47 ps on it once routed.
    set buffer [expr {[llength $far] > 16 ? "BUFx12f" : "BUFx4"}]
    insert_buffer -buffer_cell ${buffer}_ASAP7_75t_[lindex $vt_flavours 0] -load_pins [get_pins [lmap load $far {lindex $load 1}]] \
      -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]] \
      -buffer_name eco_electrical -net_name eco_electrical
    incr buffered
  }
  puts "eco electrical nets [llength [lsort -unique $nets]], drivers resized $resized, buffers inserted $buffered"
}

# Threshold-voltage swaps
# ASAP7's flavours of a cell share its outline and pins, so a swap keeps every wire valid and needs no routing.
# From slowest to fastest: R, L, SL.
set flavour_speed {R L SL}

proc swapped_master {master step} {
  global flavour_speed
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $flavour_speed $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavour_speed]} {
    return ""
  }
  set name $stem[lindex $flavour_speed $index]
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}

# A swapped cell's nets lose their extracted parasitics to the resizer's estimate, on which run route-r6's final
# counter partition read setup -959 ps after 101 swaps (a trial of run route-r7). A swap changes no wire, so the
# extracted parasitics are read again after each round.

# For each path of the given delay kind with slack under slack_max (ps), the names of its data-path cells' output
# pins, the launching register's among them. Ports have no cell to swap.
proc path_cell_outputs {delay slack_max args} {
  set candidates {}
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $slack_max] {
    set pins {}
    foreach pin [[$end path] pins] {
      if {![sta::is_clock $pin] && [get_property $pin direction] eq "output" \
          && [llength [get_pins -quiet [get_full_name $pin]]]} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend candidates $pins
  }
  return $candidates
}

# Setup by swaps to a faster flavour: every data-path cell of each path that misses setup, the launching register
# among them, gets the next faster flavour, one step a round. Returns the number of swaps.
proc setup_swaps {rounds} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates [path_cell_outputs max 0]
    set taken {}
    foreach pins $candidates {
      foreach name $pins {
        set cell [get_cells -of_objects [get_pins $name]]
        set faster [swapped_master [get_property $cell ref_name] 1]
        if {$faster ne ""} {
          dict set taken [get_full_name $cell] $faster
        }
      }
    }
    dict for {cell master} $taken {
      replace_cell $cell $master
    }
    read_extracted $::eco_parasitics
    incr swaps [dict size $taken]
    puts "eco setup swaps round $round: [dict size $taken] cells on [llength $candidates] paths"
    if {![dict size $taken]} {
      break
    }
  }
  return $swaps
}

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Hold by swaps to a slower flavour. On each path that misses hold by less than margin_ps, the data-path cell with
# the most setup slack at its output gets the next slower flavour, where that slack exceeds setup_reserve_ps. The
# launching register counts as a data-path cell. The cells are chosen by name before any swap, since a swap makes
# the paths found stale. Returns the number of swaps.
proc hold_swaps {margin_ps setup_reserve_ps rounds} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates [path_cell_outputs min $margin_ps]
    if {![llength $candidates]} {
      break
    }
    set taken {}
    foreach pins $candidates {
      set best ""
      set best_slack $setup_reserve_ps
      foreach name $pins {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        if {[dict exists $taken [get_full_name $cell]]} {
          set best ""
          break
        }
        set slower [swapped_master [get_property $cell ref_name] -1]
        set slack [get_property $pin slack_max]
        if {$slower ne "" && [string is double -strict $slack] && $slack > $best_slack} {
          set best [list [get_full_name $cell] $slower]
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set taken {*}$best
      }
    }
    dict for {cell master} $taken {
      replace_cell $cell $master
    }
    read_extracted $::eco_parasitics
    incr swaps [dict size $taken]
    puts "eco hold swaps round $round: [dict size $taken] cells on [llength $candidates] paths"
    if {![dict size $taken]} {
      break
    }
  }
  return $swaps
}

# A cell's master without its flavour, which names its outline and pins
proc outline_of {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} stem
  return $stem
}

# Port hold budgets as sign-off sees them
# Sign-off times each corner in a session of its own, so its budgets count from the register nearest that corner's
# mean clock arrival, while this session took one register for both corners before the wires were extracted. Run
# route-r13's final counter partition read its hold met here and -2.7 ps at FF at sign-off, on scan_in[9] into a
# register clocked 30 ps after the mean. Each min budget is therefore tightened by how far the reference lies
# from the mean at the worst corner, on the side that makes hold harder: late for inputs, early for outputs.
proc tighten_port_holds {} {
  global out
  set written $out/reports/eco_constraints.sdc
  write_sdc -no_timestamp $written
  set stream [open $written]
  set lines [split [read $stream] "\n"]
  close $stream
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -rise| -fall)?) -min -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
  set offsets {}
  set count 0
  foreach line $lines {
    if {![regexp $pattern $line -> direction value clock edge reference port]} continue
    if {![dict exists $offsets $clock,$reference]} {
      lassign [::clock_arrival::measure $clock] name pins means
      set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $reference] vertices] 0] rise 1] $name]
      set late 0
      set early 0
      dict for {corner time} $arrival {
        set late [expr {max($late, $time - [dict get $means $corner])}]
        set early [expr {max($early, [dict get $means $corner] - $time)}]
      }
      dict set offsets $clock,$reference [list [sta::time_sta_ui $late] [sta::time_sta_ui $early]]
      puts [format "eco port hold budgets on %s: reference %s, %.1f ps late and %.1f ps early of the mean" \
        $clock $reference [sta::time_sta_ui $late] [sta::time_sta_ui $early]]
    }
    lassign [dict get $offsets $clock,$reference] late early
    set shift [expr {$direction eq "input" ? $late : $early}]
    if {$shift <= 0} continue
    set_${direction}_delay [expr {$value - $shift}] -clock $clock {*}$edge -min -reference_pin [get_pins $reference] \
      [get_ports $port]
    incr count
  }
  puts "eco port hold budgets tightened on $count port delays"
}

# Slew is repaired to a margin under the cell libraries' limit of 320 ps, which sign-off holds every pin to: run
# route-r13's base merge read its slews met here after its route and 4 pins over by up to 2.0 ps at sign-off,
# whose extraction comes out slightly unlike this one.
set eco_slew_limit [expr {0.95 * 320}]
set_max_transition $eco_slew_limit [current_design]

extract_and_read eco_before
tighten_port_holds
lassign [slack_summary] setup hold
# Slew and capacitance at every loaded corner: the fast corner's pin capacitances make some slews longer there
# than at the slow corner, where the placement stages repair.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco electrical violations $electrical"

# Repair only where the routed design misses; a database that meets as read is passed on as read. The ECO repairs
# however far setup misses. Until run route-r10 a miss of more than 50 ps passed the database on unrepaired, to
# send it back to the placement and tree stages, which the flow never did: route-r10's final merge read -54.6 ps
# here and reached sign-off with it, while its base merge read -42.9 ps and closed to +3.0 ps.
set eco_hold_margin 2
set eco_setup_margin 5
# Hold is met here only with the repair's margin: run route-r8's top read 0.0 ps at FF after its swaps on this
# extraction and -2.2 ps at sign-off, on the reset input's path into its synchronizer.
set met_as_read [expr {$setup >= 0 && $hold >= $eco_hold_margin && $electrical == 0}]

# Each cell's outline, place and orientation before any change. A change of flavour alone keeps the cell's wires.
proc cell_state {inst} {
  return [list [outline_of [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}
set before [cell_states]

proc cells_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Weak drivers on paths that miss setup
# A cell of the largest size of its function that drives a long wire gives a slow edge, which the next cell's
# delay or the clock gate's setup time pays again: run route-r13's final merge missed by 5.7 ps at sign-off on an
# AO21x2 whose 54 um wire to a clock gate's enable gave a 103 ps edge, and its base merge by 1.9 ps behind an
# AOI211x1 with 16 fF and a 232 ps edge. repair_timing's rebuffering gave up on both (RSZ-0075). On each path
# under margin_ps, the stage with the slowest edge over slew_ps gets the next size of its function where there is
# one, and otherwise a fast buffer beside it that takes all its loads. Returns the number of cells changed.
proc repair_weak_drivers {margin_ps slew_ps} {
  set block [ord::get_db_block]
  set worst {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_ps] {
    set best ""
    set best_slew $slew_ps
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin] || [get_property $pin direction] ne "output" \
          || ![llength [get_pins -quiet [get_full_name $pin]]]} continue
      set slew [get_property $pin slew_max]
      if {$slew > $best_slew} {
        set best [get_full_name $pin]
        set best_slew $slew
      }
    }
    if {$best ne ""} {
      dict set worst $best $best_slew
    }
  }
  set resized 0
  set buffered 0
  dict for {name slew} $worst {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set larger [larger_cell [[$inst getMaster] getName]]
    if {$larger ne ""} {
      puts [format "eco weak driver %s (%.0f ps): %s" $name $slew $larger]
      replace_cell [get_full_name $cell] $larger
      incr resized
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} continue
    puts [format "eco weak driver %s (%.0f ps): buffer before %d loads" $name $slew [llength $loads]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_drive -net_name eco_drive
    incr buffered
  }
  puts "eco weak drivers: $resized resized, $buffered buffered"
  return [expr {$resized + $buffered}]
}

# The signal nets of every cell within margin_um of a violation in the router's report, for at most 100
# violations
proc nets_near_violations {report margin_um} {
  set file [open $report]
  set text [read $file]
  close $file
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [ord::microns_to_dbu [expr {$x1 - $margin_um}]] [ord::microns_to_dbu [expr {$y1 - $margin_um}]] \
      [ord::microns_to_dbu [expr {$x2 + $margin_um}]] [ord::microns_to_dbu [expr {$y2 + $margin_um}]]]
  }
  if {![llength $boxes] || [llength $boxes] > 100} {
    error "eco: the report $report gives [llength $boxes] violation boxes, not 1 to 100"
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area left bottom right top
      if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
          }
        }
        break
      }
    }
  }
  return [lsort -unique $nets]
}

proc electrical_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# One round of repair with routing: electrical repair, weak drivers, setup and hold repair, legalization of the
# new and resized cells only, and a new route of every net on a changed cell. The routed result is written and
# extracted in a session of its own, and where it misses, the swap rounds run once more on it: a swap keeps every
# wire, so no route follows them.
proc eco_route_round {round setup} {
  global out block eco_setup_margin eco_hold_margin setup_repair_iterations max_utilization route_rounds
  set before [cell_states]
  global_route -start_incremental

  # Up to three passes, since one size step is not always enough on a long wire
  for {set pass 1} {$pass <= 3 && [llength [electrical_violators]]} {incr pass} {
    repair_electrical $pass
  }
  repair_weak_drivers $eco_setup_margin 80
  # Setup is repaired to a margin, since the rerouted nets come out unlike the router's estimate: run route-r6's
  # merge repaired to +0.015 ps on that estimate and read -4.4 ps at sign-off.
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations \
      -max_utilization $max_utilization
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -max_buffer_percent 5

  # Only new and resized cells move: the others are locked while the placer legalizes, so that their wires stay
  # valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
        && [lindex [dict get $before $name] 0] eq [outline_of [[$inst getMaster] getName]]} {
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
  foreach inst [cells_changed $before] {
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
  puts "eco round $round: nets rerouted [llength $touched], wires removed $destroyed"

  check_placement -verbose
  global_connect
  global_route -end_incremental

  # Clock nets lose their non-default rule here. Reloaded from the database, the routed clock wires broke that
  # rule's wider spacing against the supply rails in the router's own check: on run route-r6's final counter
  # partition, with nothing changed, the router's first pass had reached 132 violations at 30% of the die after
  # 20 minutes, and the same pass with the rules taken off ended at 0 in 10 minutes (3 threads each); on
  # route-r6's merge, with the rules off, that pass ended at 0 as well. In route-r6 the merge's ECO route left 720
  # violations, 639 of them on clock nets. The clock wires keep the spacing that they were routed with; only the
  # ECO's new wires are held to the LEF's spacing beside them, which is the spacing that sign-off holds every net
  # to. A change of placement still costs a long route on the merge: after a repair of 19 cells and 54 swaps on
  # route-r6's merge, the first pass read 2,283 violations (run route-r7's trial), which is why the swaps above
  # come first.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "eco non-default rules taken off $ndr_nets nets"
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
  if {[catch {route_until_clean $route $out/reports/eco_drc.rpt $route_messages $route_rounds eco} message]} {
    if {![regexp {violations left after} $message]} {
      error $message
    }
    # Violations that rerouting their own nets does not clear: the nets of the cells around them go as well, once.
    # Run route-r13's base top kept 5 shorts through both rounds, 4 of them on one net beside its neighbours'
    # pins on M2.
    set nets [concat [route_report_nets $out/reports/eco_drc.rpt] [nets_near_violations $out/reports/eco_drc.rpt 1.0]]
    set removed 0
    foreach net [lsort -unique $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
    puts "eco: $message; the wires of $removed nets in and around the violations removed and routed again"
    tee -variable route_messages $route
    route_until_clean $route $out/reports/eco_drc.rpt $route_messages 1 eco
  }
  write_db $out/13_eco.odb

  # The routed repair aims at its margin on the global router's estimate of the rerouted nets, and the route can
  # come out slower: run route-r8's final merge aimed at +5 ps and read -4.1 ps once routed and extracted. Port
  # paths keep the margin over sign-off's reference register through the constraints' budget margin.
  extract_and_read eco_round$round $out/13_eco.odb
  lassign [slack_summary] setup hold
  if {$setup < 0 || $hold < $eco_hold_margin} {
    set routed [routed_nets]
    puts "eco setup swaps after round $round [setup_swaps 2]"
    puts "eco hold swaps after round $round [hold_swaps $eco_hold_margin 15 6]"
    lassign [slack_summary] setup hold
    if {[routed_nets] != $routed} {
      error "eco: the swaps after round $round changed the routed nets, [routed_nets] of $routed"
    }
    write_db $out/13_eco.odb
  }
  set electrical [electrical_count]
  puts "eco round $round: setup $setup ps, hold $hold ps, electrical violations $electrical"
  return [list $setup $hold $electrical]
}

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set routed [routed_nets]
if {!$met_as_read} {
  # First by swaps alone, which keep the routing: the drivers of nets over their slew or capacitance limit and the
  # cells of paths that miss setup go to faster flavours, then cells of paths short of hold to slower ones where
  # setup keeps 15 ps. Hold is taken to the margin of the repair below. These swaps are made by replace_cell with
  # the global router stopped. repair_timing's own swaps stopped OpenROAD in grt::GlobalRouter::addDirtyNet
  # without it, and with it the router's incremental end removed the wires of every net on a swapped cell (run
  # route-r7's trials).
  foreach pin [electrical_violators] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction==output"]
    if {[llength $driver] != 1 || [sta::is_clock [sta::find_pin [get_full_name $driver]]]} continue
    set cell [get_cells -of_objects $driver]
    set faster [swapped_master [get_property $cell ref_name] 1]
    if {$faster ne ""} {
      puts "eco electrical swap [get_full_name $cell] to $faster"
      replace_cell [get_full_name $cell] $faster
    }
  }
  read_extracted $::eco_parasitics
  puts "eco setup swaps [setup_swaps 2]"
  puts "eco hold swaps [hold_swaps $eco_hold_margin 15 6]"
  lassign [slack_summary] setup hold
  set electrical [electrical_count]
  puts "eco electrical violations $electrical"
  puts "eco routed nets [routed_nets] of $routed before the swaps"
}
if {$met_as_read} {
  file copy -force $::env(INPUT) $out/13_eco.odb
} elseif {$setup >= 0 && $hold >= $eco_hold_margin && $electrical == 0 && ![llength [cells_changed $before]] \
    && [routed_nets] == $routed} {
  puts "eco met by flavour swaps alone: no routing"
  write_db $out/13_eco.odb
} else {
  # Rounds with routing until the routed and extracted result meets setup, hold to its margin and every slew and
  # capacitance limit, at most eco_route_rounds of them. Run route-r13's merges ended one round 1.9 and 5.7 ps
  # short of setup at sign-off, the base merge 4 pins over the slew limit as well.
  set eco_route_rounds 3
  for {set round 1} {$round <= $eco_route_rounds} {incr round} {
    lassign [eco_route_round $round $setup] setup hold electrical
    if {$setup >= 0 && $hold >= $eco_hold_margin && $electrical == 0} {
      break
    }
  }
}
