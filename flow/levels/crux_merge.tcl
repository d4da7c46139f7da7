# Merge partition, placed once between the second and third counter partitions

# Synthesis
set vt_flavours {L R SL}
set abc_delay_ps 700
set blackboxes {}

# Floorplan
# The width is a multiple of 0.432 um (site and M5 pitch), so the copy at the top keeps its pins on track. At
# the counter partitions' 536 rows it keeps the area that gave 53% utilization in run route-r2. The staging SRAMs
# face each other across the middle of the south edge, where the trace pins and the output stage sit.
# The record inputs spread over most of the side edges: packed into 36 um of each edge, their queues and the
# hold buffers in front of them filled the edge to 90-104% and the first pass of detailed routing left 19,239
# violations there (run route-r1).
set die_width 82.512
set rows 536
set core_area [list 0.432 0.54 [expr {$die_width - 0.432}] [expr {0.54 + $rows * $row_height}]]
set die_area [list 0 0 $die_width [expr {[lindex $core_area 3] + 0.54}]]
set sram_gap 16.2
set middle [expr {$die_width / 2}]
set macro_places [list \
  *u_ram_lo* [list [list [expr {$middle - $sram_gap / 2 - 8.36}] 0.54] MY] \
  *u_ram_hi* [list [list [expr {$middle + $sram_gap / 2}] 0.54] R0]]
set macro_halo 1.08
set hold_room_depth 4.32
set align_to {}
set pin_groups [list \
  north 1.0 [expr {$die_width - 1.0}] M5 {scan_in*} \
  north 1.0 [expr {$die_width - 1.0}] M5 {scan_out*} \
  south $middle $middle M5 {clk} \
  south [expr {$middle - $sram_gap / 2 + 0.5}] [expr {$middle + $sram_gap / 2 - 0.5}] M5 {trace_*} \
  west 1.0 22.0 M4 {reg_* ts_value* rst_n} \
  west 24.0 132.0 M4 {src0_* src1_*} \
  east 1.0 22.0 M4 {shared_event* scan_en} \
  east 24.0 132.0 M4 {src2_* src3_*}]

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
# Sinks farther than this from their leaf's driver get a copy of that driver. At 40 um it takes 24 sinks of 8
# nets in run route-r5's tree, among them the 6 registers whose slew at TT was 68.7 ps; at 30 um it would take
# 172 sinks of 57 nets, most of them input queue entries whose slew was within the limit.
set clock_leaf_reach 40
# A leaf buffer whose registers' centre lies farther than a cluster's diameter from it is moved to that centre,
# after the long-leaf pass. Run route-r9's base merge failed clock slew at one such leaf, 27.5 um off; the
# counter partition's worst clock slew was 48.3 ps against 60 (run route-r7), and it keeps its tree as built.
set clock_leaf_offset 20
set clock_branch_rounds 4
# The leave register and its valid flag are clocked up to 30 ps after the mean. Their inputs come through the
# five-way timestamp compare and the 128-bit select, while their outputs to the staging SRAM keep over 400 ps. A
# scan chain can end on one of these flops, and sign-off holds registers on port paths to the mean within 5% of
# the period or 30 ps, so the offset goes no further.
set clock_branch_offsets {u_leave_data_gate.u_cell 30 u_leave_gate.u_cell 30}
set hold_margin 10
# Bound on repair_timing's -max_iterations after the tree. The merge still ran 1,123 iterations under it, in
# about 10 minutes, so it bounds less than its name says.
set setup_repair_iterations 400

# Routing
# Global routing leaves more of M2 and M3 to pin access, as in the counter partition, but less far, since the
# merge's M3 is fuller. At 0.6 and 0.5 its global route still overflowed after 30 extra iterations. At 0.35 and
# 0.3 it routed with no overflow, with 13% less wire on M2 and 8% less on M3 than at a flat 0.25 (run route-r5).
set route_adjustments {M2 0.35 M3 0.3 M4 0.15 M5 0.15 M6 0.15}
