# Clock arrival of every register of a routed level at SS on its extracted wires: the spread in 10 ps bins, and
# the latest registers with the driver of their leaf. It reads the final database and the final SPEF.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
read_spef $::env(SPEF)

set latest_count 40
foreach clock [all_clocks] {
  set name [get_name $clock]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $name]} {
    error "clock spread: $name reaches no register"
  }
  set rows {}
  dict for {pin corners} [dict get $all $name] {
    set latency [expr {[lindex [dict values $corners] 0] * 1e12}]
    set driver "none"
    foreach iterm [[sta::sta_to_db_net [$pin net]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    lappend rows [list $latency [sta::get_full_name $pin] $driver]
  }
  set rows [lsort -real -index 0 $rows]
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + [lindex $row 0]}]
  }
  puts [format "spread %s registers %d mean %.1f min %.1f max %.1f ps" $name [llength $rows] \
    [expr {$sum / [llength $rows]}] [lindex $rows 0 0] [lindex $rows end 0]]
  set bins {}
  foreach row $rows {
    dict incr bins [expr {int([lindex $row 0] / 10) * 10}]
  }
  dict for {bin count} $bins {
    puts [format "bin %s %d-%d ps %d" $name $bin [expr {$bin + 10}] $count]
  }
  foreach row [lrange $rows end-[expr {$latest_count - 1}] end] {
    puts [format "latest %s %.1f %s %s" $name {*}$row]
  }
}
