# Fill, final database, DEF, netlist and parasitics
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
file mkdir $out/final

# Fill
# Filler cells carry only the rails, so they cannot break spacing to the routed wires. No decap is added after
# routing, for that reason. Each gap takes the filler of its neighbours' implant, so every flavour is offered.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Database and DEF come before extraction, which drops the router's patches.
write_db $out/14_final.odb
write_def $out/final/$level.def

# Netlist without the physical-only cells
set physical {}
foreach master [concat [get_lib_cells -quiet */FILLER*] [get_lib_cells -quiet */TAPCELL*] [get_lib_cells -quiet */DECAP*]] {
  lappend physical [get_name $master]
}
write_verilog -remove_cells [lsort -unique $physical] $out/final/$level.verilog.tmp
file rename -force $out/final/$level.verilog.tmp $out/final/$level.v

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/final/$level.spef
read_spef $out/final/$level.spef
report_worst_slack -max
report_worst_slack -min
report_tns
