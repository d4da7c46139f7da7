# Clock tree, and setup repair against it
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

# Clock wires on M5
# The platform's estimate (the average of its layers) is more than twice M5's resistance, and the tree's
# buffers are sized from it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Partitions' clock pins
# At the top the partitions' pins are taken off the clock net here and reached by a trunk of our own once the
# tree of the top's own registers is built.
if {[info exists clock_trunk_clock]} {
  source $::env(FLOW_DIR)/clock_trunk.tcl
  set trunk [clock_trunk_detach $clock_trunk_clock]
}

set buffers [lmap size $clock_buffer_sizes { string cat BUFx${size}_ASAP7_75t_[lindex $vt_flavours 0] }]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -repair_clock_nets
detailed_placement

# Long leaves
# A gated branch with few registers spread far apart can get leaves much wider than the cluster diameter. In the
# merge a leaf of a counter's configuration clock reached registers 52 um from its buffer, and their clock slew
# at TT was 68.7 ps against 60 (run route-r5). Where a level sets clock_leaf_reach (um), the sinks of a tree net
# farther than that from its driver get a driver of their own, one for each side of the driver that they lie on,
# halfway between the driver and their centre. The new driver is a copy of the leaf's buffer on the same input
# net, so the far sinks keep the leaf's depth. A buffer behind the leaf's driver, as in run route-r6, clocked them
# about 20 ps after the rest of their leaf: the merge's latest 40 registers, up to 443 ps against a mean of
# 381 ps, which made most of the flat skew's 103.9 ps.
proc clone_leaf_driver {driver pins location name} {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || ![string match BUF* [$master getName]]} {
    error "clock leaf [[$driver getNet] getName]: driver [$inst getName] is not a buffer"
  }
  set clone [odb::dbInst_create $block $master ${name}_driver]
  [$clone findITerm A] connect [$input getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$clone findITerm Y] connect $net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $clone setPlacementStatus PLACED
}

if {[info exists clock_leaf_reach]} {
  set split 0
  foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    set sides {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) <= $clock_leaf_reach * 1000} continue
      set side [expr {abs($x - $dx) > abs($y - $dy) ? ($x > $dx ? "east" : "west") : ($y > $dy ? "north" : "south")}]
      dict lappend sides $side [list [$iterm getInst] [[$iterm getMTerm] getName] $x $y]
    }
    dict for {side sinks} $sides {
      set pins {}
      set sx 0
      set sy 0
      foreach sink $sinks {
        lassign $sink inst term x y
        lappend pins [get_pins [$inst getName]/$term]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set location [list [expr {($dx + $sx / [llength $sinks]) / 2000.0}] [expr {($dy + $sy / [llength $sinks]) / 2000.0}]]
      incr split
      puts [format "leaf %s: %d sinks to the %s, copy of its driver %s at %.1f %.1f" [$net getName] [llength $sinks] \
        $side [[$driver getInst] getName] {*}$location]
      clone_leaf_driver $driver $pins $location clock_leaf_$split
    }
  }
  detailed_placement
}

# Leaf drivers at their sinks' centre
# The tree builder leaves some leaf buffers near their parent rather than among their registers: the buffers that
# balance levels (clknet_L_B_0 nets) and the leaves of gated branches. In run route-r9's base merge a BUFx12 of
# counter 14's configuration clock stood 27.5 um from the centre of its 16 registers from this stage on; its
# routed net came to 3.3 kOhm, and 12 of its clock pins read 73.9 ps of slew at TT against 60. Where a level sets
# clock_leaf_offset (um), each buffer of a clknet net whose loads are only registers and clock gates, with their
# centre farther than that from it, is moved to that centre. A net with a buffer or an inverter among its loads
# (the tree builder adds inverters as dummy loads) is left as it is. The moved buffer's input wire grows by about
# what its output wire loses, and the input has one load where the output has up to the cluster size. The pass
# comes after the long-leaf pass: ahead of it (trial on run route-r9's base merge), a moved driver lay more than
# clock_leaf_reach from its parent, which then got a copy on the clock gate's output, and that gate's registers
# were clocked 45 ps later. After it, the same trial moved 6 drivers by 20.2 to 28.0 um, and the registers'
# latency range stayed at 319.5 to 419.0 ps (419.5 before).
proc leaf_driver_centre {net} {
  set driver ""
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {$driver eq "" || $count == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [list [$driver getInst] [expr {$sx / $count}] [expr {$sy / $count}]]
}

if {[info exists clock_leaf_offset]} {
  set moved 0
  foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} continue
    set found [leaf_driver_centre $net]
    if {$found eq ""} continue
    lassign $found inst cx cy
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance <= $clock_leaf_offset * 1000} continue
    set master [$inst getMaster]
    $inst setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
    incr moved
    puts [format "leaf %s: driver %s moved %.1f um to its sinks' centre %.1f %.1f" [$net getName] [$inst getName] \
      [expr {$distance / 1000.0}] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
  }
  puts "leaf drivers moved to their sinks' centre: $moved"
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
# latency lies more than clock_branch_tolerance below the mean of all registers of its clock gets a buffer, one
# a round. The buffer goes ahead of the gate, on its clock pin alone, and not at its output: the registers see
# the same delay either way, and the gate's enable check, which is timed to the gate's own clock pin, gets the
# later clock. With the buffers at the gates' outputs, the merge's input queue entry gates were clocked at
# 174 ps against their registers' 369 ps mean and their enables from src0_valid missed setup by 44.2 ps (run
# route-r5).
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
proc delay_gate {gate} {
  global branch_buffer inserted
  incr inserted
  set pin [get_pins $gate/CLK]
  insert_buffer -buffer_cell $branch_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
    -buffer_name clock_branch_delay_$inserted -net_name clock_branch_net_$inserted
}

for {set round 1} {$round <= $clock_branch_rounds} {incr round} {
  set early {}
  dict for {gate deficit} [branch_means] {
    if {$deficit > $clock_branch_tolerance} {
      lappend early $gate
      puts [format "branch %s %.1f ps early, round %d" $gate $deficit $round]
      delay_gate $gate
    }
  }
  if {![llength $early]} {
    break
  }
  estimate_parasitics -placement
}

# Late branches
# A level can clock a gated branch later than its clock's mean on purpose, where every path into the branch's
# registers is long and every path out of them is short. clock_branch_offsets pairs a gate's instance name with
# the most lateness allowed in ps. A buffer goes in ahead of the gate while one more buffer's delay keeps the
# branch within that bound.
if {[info exists clock_branch_offsets]} {
  set steps {}
  for {set round 1} {$round <= 2 * $clock_branch_rounds} {incr round} {
    set added {}
    dict for {gate deficit} [branch_means] {
      dict for {pattern offset} $clock_branch_offsets {
        if {![string match $pattern $gate]} continue
        set lateness [expr {-$deficit}]
        set step [expr {[dict exists $steps $gate] ? [dict get $steps $gate] : 20.0}]
        if {$lateness + $step > $offset} continue
        puts [format "branch %s %.1f ps late, at most %.1f, round %d" $gate $lateness $offset $round]
        delay_gate $gate
        dict set added $gate $lateness
      }
    }
    if {![dict size $added]} {
      break
    }
    estimate_parasitics -placement
    set means [branch_means]
    dict for {gate before} $added {
      set gained [expr {-[dict get $means $gate] - $before}]
      if {$gained > 1.0} {
        dict set steps $gate $gained
      }
    }
  }
}

# Partition trunk
if {[info exists clock_trunk_clock]} {
  clock_trunk_build $trunk
}

# Clocks timed together
# A level's clocks share their zero and are timed as synchronous, but the tree builder balances each alone. At the
# top, core_clk's registers follow the partitions' insertion delay and axi_clk's do not, and the handshake between
# them missed hold by 420 ps. A clock whose registers' mean latency lies more than clock_branch_tolerance below the
# latest clock's gets a chain of buffers between its port and its tree: one buffer to measure a buffer's delay,
# then as many as the rest needs.
proc clock_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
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
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations \
  -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out/9_cts.odb
