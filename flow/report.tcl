# Timing, size and Vt mix at placement
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
file mkdir $out/reports
estimate_parasitics -placement

# Paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $out/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.rpt

# Worst endpoints with start, depth and slack
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path_end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property [lindex $points end] pin]]
  set depth 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_hierarchical]} {
      incr depth
    }
  }
  lappend worst [format "%8.1f %3d %s -> %s" [get_property $path_end slack] $depth $start $end]
}

# Size, utilization and Vt mix
# Utilization counts placed cells with buffers, clock cells and taps, without fill or decap, over the core less
# the macros.
set cells 0
set cell_area 0
set macro_area 0
set slvt 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
}
set core [$block getCoreArea]
set core_area_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set file [open $out/reports/place.rpt w]
puts $file "Summary"
puts $file [format "setup WNS       %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup TNS       %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold WNS        %.1f ps (no hold repair yet)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "cells           %d (scan flops %d)" $cells $scan_flops]
puts $file [format "cell area       %.1f um2" $cell_area]
puts $file [format "utilization     %.1f %% (core %.1f um2 less macros %.1f um2)" \
  [expr {100.0 * $cell_area / ($core_area_um2 - $macro_area)}] $core_area_um2 $macro_area]
puts $file [format "SLVT            %.1f %% of cells" [expr {100.0 * $slvt / $cells}]]
puts $file "electrical      [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout"
puts $file ""
puts $file "Worst endpoints (slack ps, depth, start -> end)"
puts $file [join $worst "\n"]
close $file
