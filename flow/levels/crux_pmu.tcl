# Top level: four counter partitions and the merge partition in a row, strips above and below

# Synthesis
set vt_flavours {L R SL}
set abc_delay_ps 700
set blackboxes {crux_sched crux_merge}

# Floorplan
# Partitions stand west to east in scheduler order with the merge in the middle, all R0. Every x is a multiple
# of 0.432 um and the south strip a multiple of 2.16 um, so the partitions' M5 pins and the merge's M4 side pins
# stay on the top's tracks. The south strip carries every horizontal route of the top, and the north strip holds
# only the port buffers.
set sched_width 51.840
set merge_width 82.512
set partition_height 145.8
set channel 11.664
set margin 2.16
set south_strip 19.44
set north_strip 4.05
set die_width [expr {2 * $margin + 4 * $sched_width + $merge_width + 4 * $channel}]
set die_height [expr {$south_strip + $partition_height + $north_strip}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list 0.432 0.54 [expr {$die_width - 0.432}] [expr {$die_height - 0.54}]]
set x $margin
set macro_places {}
foreach partition {u_sched0 u_sched1 u_merge u_sched2 u_sched3} {
  lappend macro_places $partition [list [list $x $south_strip] R0]
  set x [expr {$x + ($partition eq "u_merge" ? $merge_width : $sched_width) + $channel}]
}
# The halo is under two rows, so the rail along the top of the south strip's last row keeps its via stacks to
# M7. At 0.54 um pdngen dropped them beneath the partitions, and that VSS rail read 20.6 mV, 2.9% (run route-r2).
set macro_halo 0.5
set hold_room_depth 0
set middle [expr {$die_width / 2}]
set align_to {u_sched0 u_sched1 u_merge u_sched2 u_sched3}
set pin_groups [list \
  south $middle $middle M5 {clk} \
  south [expr {$middle + 10.8}] [expr {$middle + 10.8}] M5 {rst_n} \
  west 1.0 [expr {$south_strip - 1.0}] M4 {axi_* scan_en scan_*} \
  east 1.0 [expr {$south_strip - 1.0}] M4 {shared_event*}]

# Power grid and routing
# The top adds only M7, vertical, over the whole die. Its own rows reach the M7 straps through via stacks, and
# each partition's M6 supply pins meet the straps above them. The 5.4 um pitch puts a strap over every row in
# a channel, and the cut pitch keeps the V6 cuts 45 nm apart.
set supply_pin_layers M7
set straps {
  M7 0.544 0.384 5.4 2.0
}
set strap_connections {M2 M7 {0.34 0.08}}
set macro_grids {
  partitions {crux_sched crux_merge} {} {M6 M7 {0.34 0.08}}
}
set top_routing_layer M7

# Scan
# The top's own chains take the scan bits that feed no partition, the two highest on axi_clk.
set scan_chains {clk * axi_clk 2}
set scan_chain_limit 300

# Placement
set place_density 0.50
set placement_padding 1

# Repair
# The partitions count as placed area here, so the ceiling sits above their three quarters of the core.
# Nets along the south strip are buffered every 60 um: the register bus ran 150 um from one inverter and, once
# routed, broke the slew limit at 0.425 ns (run route-r3).
set setup_margin 10
set max_utilization 95
set max_wire_length 60
set slew_margin 20
set cap_margin 20

# Clock tree
# LVT buffers on M5 wires, with leaf clusters about a tap pitch across.
set clock_buffer_sizes {4 8 12}
set clock_cluster_size 16
set clock_cluster_diameter 20
# The register tree's 70 sinks lie along the 340 um south strip, and a level-balancing leaf reached a register
# 116 um from its buffer, whose clock slew read 122.9 ps at TT against 60 (run route-r14, both revisions): sinks
# farther than this from their leaf's driver get a copy of it, as in the partitions.
set clock_leaf_reach 40
# The partitions' clock pins get a trunk of their own, a BUFx12 at most every 50 um, and each branch is delayed so
# that the registers behind its pin are clocked with the top's own.
set clock_trunk_clock core_clk
set clock_trunk_spacing 50
set clock_trunk_tolerance 8
# A delay buffer's step before one has been measured
set clock_trunk_step 20
set clock_trunk_rounds 4
set clock_branch_tolerance 15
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
set route_adjustments {M2 0.6 M3 0.5 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
