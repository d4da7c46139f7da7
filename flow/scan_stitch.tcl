# Scan chains stitched by location
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

# Clock domains
# A flop belongs to the clock port that its clock pin reaches back through clock gates and buffers.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chains"
  }
  dict lappend flops $root $inst
}

# Chains
# A chain starts at each scan_in bit that nothing at this level reads yet, the others feeding partitions. The
# settings give each clock its number of chains in order from the lowest free bit, with * for the rest. The flops
# of a clock are cut into strips across the edge that holds its scan ports, one strip for each chain and in the
# order of its ports. Each chain runs out from its scan_in through one half of its strip and back through the
# other half to its scan_out.
set free_bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free_bits $bit
  }
}
set free_bits [lsort -integer $free_bits]
set fixed 0
foreach {clock count} $scan_chains {
  if {$count ne "*"} {
    incr fixed $count
  }
}
set ranges {}
set next 0
foreach {clock count} $scan_chains {
  if {$count eq "*"} {
    set count [expr {[llength $free_bits] - $fixed}]
  }
  dict set ranges $clock [lrange $free_bits $next [expr {$next + $count - 1}]]
  incr next $count
}
if {$next != [llength $free_bits]} {
  error "scan chains of $scan_chains do not use the [llength $free_bits] free scan bits"
}

set report [open $out/scan_chains.txt w]
set released {}
dict for {clock bits} $ranges {
  set count [llength $bits]
  set members [dict get $flops $clock]

  set ports {}
  foreach bit $bits {
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan port bit $bit is missing"
    }
    set box [$scan_in getBBox]
    lappend ports [list $bit [$box xCenter] [$box yCenter] $scan_in $scan_out]
  }
  lassign [lindex $ports 0] bit x y
  set die [$block getDieArea]
  set horizontal [expr {$y == [$die yMin] || $y == [$die yMax]}]
  set along [expr {$horizontal ? 1 : 2}]
  set ports [lsort -integer -index $along $ports]

  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index $along $keyed]
  set total [llength $keyed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $keyed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    if {[llength $strip] > $scan_chain_limit} {
      error "chain $chain of $clock holds [llength $strip] flops, over $scan_chain_limit"
    }
    lassign [lindex $ports $chain] bit pin_x pin_y scan_in scan_out

    # Out along the half nearer the scan input, back along the other
    set across [expr {$horizontal ? 2 : 1}]
    set edge [expr {$horizontal ? $pin_y : $pin_x}]
    set half [expr {[llength $strip] / 2}]
    set outward [lrange $strip 0 [expr {$half - 1}]]
    set back [lrange $strip $half end]
    set depth {}
    foreach item $outward {
      lappend depth [list [lindex $item 0] [expr {abs([lindex $item $across] - $edge)}]]
    }
    set order [lmap item [lsort -integer -index 1 $depth] { lindex $item 0 }]
    set depth {}
    foreach item $back {
      lappend depth [list [lindex $item 0] [expr {abs([lindex $item $across] - $edge)}]]
    }
    lappend order {*}[lmap item [lsort -integer -decreasing -index 1 $depth] { lindex $item 0 }]

    # Connect
    set net [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $net
      }
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    lappend released $tied
    puts $report "chain $bit $clock [llength $order] [join [lmap inst $order { $inst getName }]]"
    puts "chain $bit on $clock: [llength $order] flops"
  }
}
close $report

# Drivers left without a load
# The RTL ties scan_out low, so each port left a tie, and perhaps a buffer, that now drive nothing.
foreach net $released {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} break
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    puts "removed [$driver getName] ([[$driver getMaster] getName]), which drove nothing"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

global_connect
write_db $out/6_scan_stitch.odb
