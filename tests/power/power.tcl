# Power of one level over one activity window, in OpenSTA

set level $::env(LEVEL)
set scope $::env(SCOPE)
source flow/kit.tcl
sta::set_thread_count 1

# Views at the typical corner
foreach lib [concat [liberty_files TT {L R SL}] $sram_lib] {
  read_liberty $lib
}
foreach view $::env(VIEWS) {
  read_liberty $view
}

# Design, parasitics and constraints
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Activity
read_vcd -scope $scope $::env(VCD)
report_activity_annotation -report_unannotated
report_power -digits 6

# Standard cells alone, leaving out SRAMs and hardened partitions
set scene [sta::cmd_scene]
set cells_w 0.0
set cell_count 0
foreach inst [get_cells -hierarchical *] {
  if {![string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
    puts "result other [get_full_name $inst]"
    continue
  }
  set cells_w [expr {$cells_w + [lindex [sta::instance_power $inst $scene] 3]}]
  incr cell_count
}
puts "result cells_w $cells_w"
puts "result cell_count $cell_count"
