# Holds a global placement to its constraints, macros and supplies, and stops with an error on any finding
set signoff_constraints 1
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set failures {}

# Constraints
# Reading the SDC already stopped on any warning. check_setup must find nothing: no unconstrained endpoint,
# unclocked register, missing port delay, loop or bad generated clock. The chains are stitched after global
# placement, so a scan input that nothing drives yet is the only endpoint let through.
tee -variable setup_findings { check_setup -verbose }
set unstitched 0
foreach line [split [string trim $setup_findings] "\n"] {
  if {[regexp {^\s+(\S+)/SI$} $line -> name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr unstitched
      continue
    }
  }
  if {[regexp {unconstrained endpoints?\.$} $line]} continue
  lappend failures "constraints: [string trim $line]"
}
puts "unstitched scan inputs left out: $unstitched"
tee -variable unconstrained { report_checks -unconstrained -path_delay max -format end -group_path_count 5 }
if {[regexp {unconstrained} $unconstrained]} {
  lappend failures "constraints: unconstrained paths reported"
}
puts "check constraints: [expr {[llength $failures] ? "FAIL" : "pass"}]"

# Macros
# Each macro lies inside the core, on the manufacturing grid, with every signal pin on a track of its layer,
# and overlaps no other macro.
set macro_failures [llength $failures]
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL"} continue
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set position [$pin_box yCenter]
          set grid_positions [$tracks getGridY]
        } else {
          set position [$pin_box xCenter]
          set grid_positions [$tracks getGridX]
        }
        if {[lsearch -exact -integer $grid_positions $position] < 0} {
          lappend failures "macro $name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        }
      }
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# The legalizer then runs in this session alone, and check_placement must pass on its result.
if {[catch { detailed_placement } message]} {
  lappend failures "placement: legalization failed ($message)"
} elseif {[catch { check_placement -verbose } message]} {
  lappend failures "placement: check_placement failed ($message)"
}
puts "check macros: [expr {[llength $failures] > $macro_failures ? "FAIL" : "pass"}]"

# Supplies
# Every supply pin must sit on a net of its kind, and each net must be one connected grid.
set supply_failures [llength $failures]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend failures "[expr {$unconnected - 5}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    lappend failures "supply $net: check_power_grid failed ($message)"
  }
}
puts "check supplies: [expr {[llength $failures] > $supply_failures ? "FAIL" : "pass"}]"

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] check failures"
}
puts "check all: pass"
