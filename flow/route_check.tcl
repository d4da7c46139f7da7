# Violations that a detailed route leaves
# The router counts its violations after every pass. A stage that passed a database on whatever that count said
# handed sign-off a layout with known faults: in run route-r9 the merges' ECO routes ended at 394 violations in
# the base (211 of them shorts) and 11 in the final, and sign-off's DRC, which runs 36 of the merge's 135 windows,
# passed both. So a route that ends with violations has the wires of every net named in the router's report
# removed and runs again, and the stage stops with an error if violations are still left after route_rounds such
# rounds.
set route_rounds 2

# The router's count after its last pass, from its messages
proc route_violations {messages} {
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $messages]
  if {![llength $counts]} {
    error "route: the router's messages give no count of violations"
  }
  return [lindex $counts end]
}

# The signal nets that the router's report names
proc route_report_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route: the report $report names net $name, which the database does not have"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# Runs route (a command list that writes the router's report to report) again while the last route, whose
# messages are given, left violations; returns the messages of the last route.
proc route_until_clean {route report messages route_rounds stage} {
  set violations [route_violations $messages]
  for {set round 1} {$violations > 0} {incr round} {
    if {$round > $route_rounds} {
      error "$stage: $violations violations left after [expr {$round - 1}] rounds of removing the wires of the\
        nets in violation and routing again (report $report)"
    }
    set nets [route_report_nets $report]
    if {![llength $nets]} {
      error "$stage: $violations violations, and the report $report names no signal net"
    }
    set removed 0
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
    puts "$stage: $violations violations; round $round removes the wires of $removed of [llength $nets] nets named\
      in the report and routes again"
    tee -variable messages $route
    set violations [route_violations $messages]
  }
  puts "$stage: the router counts no violation"
  return $messages
}
