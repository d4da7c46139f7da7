# Abstract and timing view of a partition at one corner, from its routed database and parasitics
set ::clock_tree_built 1
set ::timing_view 1
source $::env(FLOW_DIR)/open.tcl
file mkdir $out/views
read_spef $out/final/$level.spef

set corner [lindex $corners 0]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}

write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/$level.$corner.lib
