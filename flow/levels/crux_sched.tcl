# Counter partition, hardened once and placed four times

# Synthesis
set vt_flavours {L R SL}
set abc_delay_ps 700
set blackboxes {}

# Floorplan
# The width is a multiple of 0.432 um (site and M5 pitch), so every copy at the top keeps its pins on track. The
# 536 rows make the partition tall enough for the die to come near 2:1 at the same area.
set die_width 51.840
set rows 536
set core_area [list 0.432 0.54 [expr {$die_width - 0.432}] [expr {0.54 + $rows * $row_height}]]
set die_area [list 0 0 $die_width [expr {[lindex $core_area 3] + 0.54}]]
set macro_places {
  *u_ram_lo* {south_west MY}
  *u_ram_hi* {south_east R0}
}
set macro_halo 1.08
set hold_room_depth 4.32
set align_to {}
set pin_groups [list \
  north 1.0 [expr {$die_width - 1.0}] M5 {sched_*} \
  north 1.0 [expr {$die_width - 1.0}] M5 {scan_in*} \
  north 1.0 [expr {$die_width - 1.0}] M5 {scan_out*} \
  south [expr {$die_width / 2}] [expr {$die_width / 2}] M5 {clk} \
  south 10.8 [expr {$die_width - 10.8}] M5 {rec_* reg_* rst_n scan_en ts_value*}]

# Power grid and routing
set supply_pin_layers M6
set straps {
  M5 0.12 0.072 5.4 0.3
  M6 0.288 0.096 5.4 0.513
}
set strap_connections {M2 M5 {} M5 M6 {}}
set macro_grids {
  sram fakeregfile_128x64 {M5 0.12 0.072 1.08 0.54} {M4 M5 {} M5 M6 {}}
}
set top_routing_layer M6

# Scan
set scan_chains {clk *}
set scan_chain_limit 300

# Placement
set place_density 0.60
set placement_padding 1

# Repair
# Setup is repaired to a margin before routing, since routed paths came out up to 40 ps worse than at the tree
# stage (run route-r2). The slew and capacitance margins cover the gap between estimated and extracted wires.
set setup_margin 20
set max_utilization 70
set max_wire_length 80
set slew_margin 20
set cap_margin 20

# Clock tree
# LVT buffers on M5 wires, with leaf clusters about a tap pitch across.
set clock_buffer_sizes {4 8 12}
set clock_cluster_size 16
set clock_cluster_diameter 20
set clock_branch_tolerance 15
set clock_leaf_reach 40
set clock_branch_rounds 4
set hold_margin 10
# Bound on repair_timing's -max_iterations after the tree. The merge still ran 1,123 iterations under it, in
# about 10 minutes, so it bounds less than its name says.
set setup_repair_iterations 400

# Routing
# Global routing leaves more of M2 and M3 to pin access. At a flat 0.25 they carried 44% and 53% of their
# capacity in the counter partition against 20% and less above, and the first pass of detailed routing left
# 8,556 violations, most of them M2 end-of-line and M3 spacing. These values moved a fifth of that wire
# upwards, and the same netlist's first pass left 6,706 (run route-r5).
set route_adjustments {M2 0.6 M3 0.5 M4 0.15 M5 0.15 M6 0.15}
