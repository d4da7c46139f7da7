# Merge partition, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift off
# scan_en is held low in this mode, and the shift mode times the scan paths and the enable's tree.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# A timing view is written without drivers, since a driver's delay would count into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival core_clk]
# Flow sessions tighten every port budget below by ::budget_margin (ps). Sign-off chooses the budgets' reference
# register again on its own extracted clock arrivals, and in the final revision's merge (run route-r8) its choice
# was clocked 12.4 ps later than the flow's, which took an input path from +11.2 ps in the flow to -1.2 ps at
# sign-off. Sign-off and every other reader of this file take the budgets as written.
set margin [expr {[info exists ::budget_margin] ? $::budget_margin : 0}]

# Record channels from the counter partitions
set records [get_ports {src*_valid src*_null src*_idle src*_data*}]
set_input_delay {*}$outside -max [expr {400 + $margin}] $records
set_input_delay {*}$outside -min 0 $records
set_output_delay {*}$outside -max [expr {700 + $margin}] [get_ports src*_credit]
set_output_delay {*}$outside -min 0 [get_ports src*_credit]

# Shared events, reset, register bus and timestamp, from the south strip
set south_inputs [get_ports {shared_event* rst_n reg_valid reg_write reg_addr* reg_wdata* ts_value*}]
set_input_delay {*}$outside -max [expr {450 + $margin}] $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
# The enable is decoded at the top and lands on a single flop at the edge.
set_input_delay {*}$outside -max [expr {600 + $margin}] [get_ports reg_enable]
set_input_delay {*}$outside -min 0 [get_ports reg_enable]
set_output_delay {*}$outside -max [expr {550 + $margin}] [get_ports {reg_rdata* reg_drained}]
set_output_delay {*}$outside -min 0 [get_ports {reg_rdata* reg_drained}]

# Trace stream, through the port buffers under the partition
set_output_delay {*}$outside -max [expr {405 + $margin}] [get_ports {trace_valid trace_data*}]
set_output_delay {*}$outside -min 0 [get_ports {trace_valid trace_data*}]
set_input_delay {*}$outside -max [expr {405 + $margin}] [get_ports trace_ready]
set_input_delay {*}$outside -min 0 [get_ports trace_ready]

# Scan
set_input_delay {*}$outside -max [expr {580 + $margin}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max [expr {272 + $margin}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {272 + $margin}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
