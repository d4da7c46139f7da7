# Crux-PMU top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# axi_clk is clk divided by two outside the block, rising on every other rising edge of clk. Both are
# defined at their ports with a common zero, so every path between them is timed as synchronous.
create_clock -name core_clk -period 888.889 [get_ports clk]
create_clock -name axi_clk -period 1777.778 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew window between the clock pins
# The cluster divides axi_clk from clk and brings it in on a branch of its own, so either pin may see its edge up
# to 25 ps before the other at any corner. The window is added to the uncertainty of every path between the two
# clocks in both directions. An inter-clock value replaces the clock's own, so it carries the 27 and 8 ps as well.
set pin_skew 25
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {27 + $pin_skew}]
  set_clock_uncertainty -from $launch -to $capture -hold [expr {8 + $pin_skew}]
}

# Scan shift off
# scan_en is held low in this mode, and the shift mode times the scan paths and the enable's tree.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
# Flow sessions tighten every port budget below by ::budget_margin (ps). Sign-off chooses the budgets' reference
# register again on its own extracted clock arrivals, and in the final revision's merge (run route-r8) its choice
# was clocked 12.4 ps later than the flow's, which took an input path from +11.2 ps in the flow to -1.2 ps at
# sign-off. Sign-off and every other reader of this file take the budgets as written.
set margin [expr {[info exists ::budget_margin] ? $::budget_margin : 0}]

# Scheduler buses and reset
set_input_delay {*}$core -max [expr {400 + $margin}] [get_ports {sched* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {sched* rst_n}]

# Shared events
set_input_delay {*}$core -max [expr {445 + $margin}] [get_ports shared_event*]
set_input_delay {*}$core -min 0 [get_ports shared_event*]

# Trace stream
set_output_delay {*}$core -max [expr {356 + $margin}] [get_ports {trace_valid trace_data*}]
set_output_delay {*}$core -min 0 [get_ports {trace_valid trace_data*}]
set_input_delay {*}$core -max [expr {356 + $margin}] [get_ports trace_ready]
set_input_delay {*}$core -min 0 [get_ports trace_ready]

# AXI4-Lite slave and its reset
set axi_inputs [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*} -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$axi -max [expr {620 + $margin}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {620 + $margin}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan, a quarter of the chain's clock period
# The top's two AXI chains take the two highest scan bits, and every other bit is on core_clk.
set width [llength [get_ports scan_in*]]
set core_scan_in [get_ports scan_en]
set core_scan_out {}
set axi_scan_in {}
set axi_scan_out {}
for {set bit 0} {$bit < $width} {incr bit} {
  if {$bit < $width - 2} {
    lappend core_scan_in {*}[get_ports "scan_in\[$bit\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$bit\]"]
  } else {
    lappend axi_scan_in {*}[get_ports "scan_in\[$bit\]"]
    lappend axi_scan_out {*}[get_ports "scan_out\[$bit\]"]
  }
}
set_input_delay {*}$core -max [expr {222.222 + $margin}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {222.222 + $margin}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max [expr {444.445 + $margin}] $axi_scan_in
set_input_delay {*}$axi -min 0 $axi_scan_in
set_output_delay {*}$axi -max [expr {444.445 + $margin}] $axi_scan_out
set_output_delay {*}$axi -min 0 $axi_scan_out
