# Abstract and timing view of a partition, at the slow corner alone
source $::env(FLOW_DIR)/open.tcl
file mkdir $out/views
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out/views/$level.lef

# The clock port's driving cell would count into every arc of the view, so it is taken off first.
set_drive 0 [get_ports clk]
write_timing_model -library_name $level -cell_name $level $out/views/$level.lib

# Clock-tree arcs
# Before the tree is built they hold the delays of unbuffered clock nets (up to 2 ns), which the top would take
# as the partition's insertion delay. The top times every level with ideal clocks at this stage, so they go.
set file [open $out/views/$level.lib]
set lines [split [read $file] "\n"]
close $file
set kept {}
set block {}
foreach line $lines {
  if {[llength $block] || [regexp {^\s+timing\(\) \{$} $line]} {
    lappend block $line
    if {[regexp {^(\s+)\}$} $line -> indent] && [string length $indent] == [string length [lindex [regexp -inline {^\s+} [lindex $block 0]] 0]]} {
      if {![regexp {clock_tree_path} [join $block]]} {
        lappend kept {*}$block
      }
      set block {}
    }
    continue
  }
  lappend kept $line
}
set file [open $out/views/$level.lib w]
puts -nonewline $file [join $kept "\n"]
close $file
