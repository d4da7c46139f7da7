# Crux-PMU top, scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks at the shift rate
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift on
# scan_en is held high in this mode, so every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Scan bits by clock
# The top's two AXI chains take the two highest scan bits, and every other bit is on core_clk.
set width [llength [get_ports scan_in*]]
set core_inputs [get_ports {sched* rst_n shared_event* trace_ready scan_en}]
set core_outputs [get_ports {trace_valid trace_data*}]
set axi_inputs [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*} -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
for {set bit 0} {$bit < $width} {incr bit} {
  if {$bit < $width - 2} {
    lappend core_inputs {*}[get_ports "scan_in\[$bit\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$bit\]"]
  } else {
    lappend axi_inputs {*}[get_ports "scan_in\[$bit\]"]
    lappend axi_outputs {*}[get_ports "scan_out\[$bit\]"]
  }
}

# Every port, a quarter of the shift period each way
set_input_delay {*}$axi -max 2500 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2500 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
