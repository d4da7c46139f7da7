# Abstract and timing view of a partition at one corner, from its routed database and parasitics, or from its
# global-route database with placement parasitics
set ::clock_tree_built 1
set ::timing_view 1
source $::env(FLOW_DIR)/open.tcl
set views $::env(VIEW_DIR)
file mkdir $views
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set corner [lindex $corners 0]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views/$level.$corner.lib

# Registers' mean clock latency behind the clock pin, which the top's clock trunk balances against
set file [open $views/$level.$corner.latency w]
foreach clock [all_clocks] {
  puts $file [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $file

# On-chip variation in the setup and hold arcs
# write_timing_model leaves the SDC's derates out: it wrote the same Liberty for the merge with and without them
# (trial on run route-r7's merge), so a check arc held the partition's own clock and data paths at their plain
# delays, and the top read a crossing into the merge 26 ps kinder than flat timing. The top derates a view's
# clock-to-output arcs as cell delays, but never its check arcs. So each input's required time at the pin is taken
# with the derates and without, and the difference is added to the arc: a setup arc grows by what the late data
# and the early clock inside take, and a hold arc by what the early data and the late clock take.
proc required_times {inputs} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set times {}
  foreach port $inputs {
    set pin [sta::get_port_pin_error port $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        set arrival [get_property $pin arrival_${side}_$edge]
        # Setup slack is required less arrival, hold slack arrival less required.
        set sign [expr {$side eq "max" ? 1 : -1}]
        set required [expr {[string is double -strict $slack] && [string is double -strict $arrival] \
          && abs($slack) < 1e6 && abs($arrival) < 1e6 ? $arrival + $sign * $slack : ""}]
        dict set times [get_name $port] $side $edge $required
      }
    }
  }
  return $times
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_sources} {
    lappend inputs $port
  }
}
set derated [required_times $inputs]
unset_timing_derate
set plain [required_times $inputs]

# Rewrite the arcs' scalar constraints, pin by pin, in the file just written
set file [open $views/$level.$corner.lib]
set lines [split [read $file] "\n"]
close $file
set pin ""
set type ""
set moved 0
set untimed {}
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set type ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    set type $check
  } elseif {[regexp {timing_type :} $line]} {
    set type ""
  } elseif {$type ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    set constraint_edge $edge
  } elseif {$type ne "" && [info exists constraint_edge] && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
    set side [expr {$type eq "setup" ? "max" : "min"}]
    set with [dict get $derated $pin $side $constraint_edge]
    set without [dict get $plain $pin $side $constraint_edge]
    if {$with eq "" || $without eq ""} {
      lappend untimed "$pin $type $constraint_edge"
    } else {
      # Setup: required time falls by the derates' cost; hold: required time rises by it.
      set shift [expr {$side eq "max" ? $without - $with : $with - $without}]
      set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
      incr moved
    }
    unset constraint_edge
  }
  lappend out $line
}
if {[llength $untimed] > 0} {
  error "views: [llength $untimed] check arcs without a timed path to move, first [lindex $untimed 0]"
}
if {$moved == 0} {
  error "views: no check arc found to move in $views/$level.$corner.lib"
}
set file [open $views/$level.$corner.lib w]
puts -nonewline $file [join $out "\n"]
close $file
puts "views: $moved check arcs moved by the derates' cost"

