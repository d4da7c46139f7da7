# Clock tree, and setup repair against it
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

# Clock wires on M5
# The platform's estimate (the average of its layers) is more than twice M5's resistance, and the tree's
# buffers are sized from it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set buffers [lmap size $clock_buffer_sizes { string cat BUFx${size}_ASAP7_75t_[lindex $vt_flavours 0] }]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -repair_clock_nets
detailed_placement

# Partitions' clock pins
# The tree builder leaves the wire from a leaf buffer to a partition's clock pin unbuffered. At the top one BUFx8
# drove three partitions' pins up to 120 um away, and sign-off read 185 to 354 ps of slew at them. Each pin in
# clock_macro_pins gets a buffer beside it, and a repeater every clock_macro_repeat_distance back to its driver.
if {[info exists clock_macro_pins]} {
  set repeater BUFx12_ASAP7_75t_[lindex $vt_flavours 0]
  set repeaters 0
  foreach name $clock_macro_pins {
    lassign [split $name /] owner terminal
    lassign [[[$block findInst $owner] findITerm $terminal] getAvgXY] found pin_x pin_y
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] driver_x driver_y
    set length [ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
    set stages [expr {max(1, int(ceil($length / $clock_macro_repeat_distance)))}]
    set load $name
    for {set stage 0} {$stage < $stages} {incr stage} {
      set x [ord::dbu_to_microns [expr {$pin_x + ($driver_x - $pin_x) * $stage / $stages}]]
      incr repeaters
      insert_buffer -buffer_cell $repeater -load_pins [get_pins $load] \
        -location [list $x [ord::dbu_to_microns $driver_y]] -buffer_name clock_pin_buffer_$repeaters \
        -net_name clock_pin_net_$repeaters
      set inserted [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction==output"]
      set load [get_full_name [get_cells -of_objects $inserted]]/A
    }
    puts [format "clock pin %s %.1f um from its driver, %d buffers" $name $length $stages]
  }
  detailed_placement
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
estimate_parasitics -placement
report_clock_skew

# Gated branches
# The tree builder balances the branches behind clock gates only coarsely, and a large gated branch can reach
# its registers 40 ps or more before the rest, which the paths into it lose. Each branch whose registers' mean
# latency lies more than clock_branch_tolerance below the mean of all registers of its clock gets a buffer at
# its gate's output, one a round.
proc branch_gate {pin} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return ""
}

proc branch_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set branches {}
    set all {}
    dict for {pin corners} $pins {
      set latency [expr {[lindex [dict values $corners] 0] * 1e12}]
      lappend all $latency
      dict lappend branches [branch_gate $pin] $latency
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict for {gate latencies} $branches {
      if {$gate ne ""} {
        dict set means $gate [expr {$mean - [tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      }
    }
  }
  return $means
}

set branch_buffer BUFx4_ASAP7_75t_[lindex $vt_flavours 0]
set inserted 0
for {set round 1} {$round <= $clock_branch_rounds} {incr round} {
  set early {}
  dict for {gate deficit} [branch_means] {
    if {$deficit > $clock_branch_tolerance} {
      lappend early $gate
      puts [format "branch %s %.1f ps early, round %d" $gate $deficit $round]
      incr inserted
      insert_buffer -buffer_cell $branch_buffer -net [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]] \
        -buffer_name clock_branch_delay_$inserted -net_name clock_branch_net_$inserted
    }
  }
  if {![llength $early]} {
    break
  }
  estimate_parasitics -placement
}

# Clocks timed together
# A level's clocks share their zero and are timed as synchronous, but the tree builder balances each alone. At the
# top, core_clk's registers follow the partitions' insertion delay and axi_clk's do not, and the handshake between
# them missed hold by 420 ps. A clock whose registers' mean latency lies more than clock_branch_tolerance below the
# latest clock's gets a chain of buffers between its port and its tree: one buffer to measure a buffer's delay,
# then as many as the rest needs.
proc clock_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set all {}
    dict for {pin corners} $pins {
      lappend all [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  }
  return $means
}

if {[llength [all_clocks]] > 1} {
  set means [clock_means]
  set reference [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
  set steps {}
  for {set round 1} {$round <= $clock_branch_rounds} {incr round} {
    set added {}
    dict for {clock mean} $means {
      set deficit [expr {[dict get $means $reference] - $mean}]
      if {$clock eq $reference || $deficit <= $clock_branch_tolerance} continue
      set count [expr {[dict exists $steps $clock] ? max(1, int($deficit / [dict get $steps $clock])) : 1}]
      set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      set net [[[$block findBTerm $port] getNet] getName]
      puts [format "clock %s %.1f ps early, %d buffers at its root, round %d" $clock $deficit $count $round]
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        incr inserted
        insert_buffer -buffer_cell $branch_buffer -net $net \
          -buffer_name clock_root_delay_$inserted -net_name clock_root_net_$inserted
      }
      dict set added $clock $count
    }
    if {![dict size $added]} {
      break
    }
    estimate_parasitics -placement
    set before $means
    set means [clock_means]
    dict for {clock count} $added {
      set gained [expr {[dict get $means $clock] - [dict get $before $clock]}]
      if {$gained > 0} {
        dict set steps $clock [expr {$gained / $count}]
      }
    }
  }
}
detailed_placement
estimate_parasitics -placement
# A second report_clock_skew stops the top with an assertion inside OpenSTA, so only latency is reported here.
report_clock_latency

# Setup repair against the tree
# It runs here at the slow corner alone. With the fast corner loaded as well, repair_timing on the merge made no
# move in 30 minutes, against 110 moves in 3 minutes with one corner. Its iterations are bounded, since on the
# merge it then ran on for 40 minutes without finishing.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations \
  -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out/9_cts.odb
