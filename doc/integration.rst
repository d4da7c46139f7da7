Crux-PMU integration
====================

Crux-PMU is the performance monitor of one shader cluster, placed once in each cluster as the hard macro
``crux_pmu``. Inside it, four counter partitions (``u_sched0`` to ``u_sched3``) and the merge partition
(``u_merge``) stand in a row along the north edge, and the top's own logic fills a strip along the south edge.
This note is for the engineer who places the block at the cluster top. What the ports do is in the Crux-PMU
interface, and the reasons behind the sizes and budgets are in the Crux-PMU specification, section Physical
budgets.

Outline and placement
---------------------

The figures below are those of the outline in which both revisions of run ``route-r14`` are built, as the level
settings in ``flow/levels/`` give them. The earlier outline (367.632 x 156.60 um) is the one that runs
``route-r2`` and ``route-r3`` were built in, and figures from those runs are marked as such.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - area (um2)
     - outline goal (um2)
   * - ``crux_pmu``
     - 340.848 x 169.29
     - 57,702
     - 58,150
   * - ``crux_sched``
     - 51.840 x 145.8
     - 7,558
     - 7,610
   * - ``crux_merge``
     - 82.512 x 145.8
     - 12,030
     - 12,140

The partitions are 536 rows of 0.27 um tall, with 0.54 um above and below the rows. At the top they stand in a
row 19.44 um above the south edge, with 2.16 um margins at the east and west ends and 11.664 um channels between
them. The north strip above them is 4.05 um tall and holds the port buffers. Every partition is placed R0.

.. list-table:: Partition places at the top (lower-left corners)
   :header-rows: 1

   * - instance
     - master
     - x (um)
     - y (um)
   * - ``u_sched0``
     - ``crux_sched``
     - 2.160
     - 19.44
   * - ``u_sched1``
     - ``crux_sched``
     - 65.664
     - 19.44
   * - ``u_merge``
     - ``crux_merge``
     - 129.168
     - 19.44
   * - ``u_sched2``
     - ``crux_sched``
     - 223.344
     - 19.44
   * - ``u_sched3``
     - ``crux_sched``
     - 286.848
     - 19.44

The block must be placed R0, with its long side north. The scheduler buses enter on the north edge in scheduler
order from west to east, so a mirrored copy would reverse that order, and the block's M7 straps must stay
vertical under the cluster's horizontal M8 straps. Its origin should sit on a multiple of 0.432 um in x and 2.16
um in y. The north and south pins then stay on the cluster's M5 tracks (0.048 um pitch), the east and west pins on
its M4 tracks and the rows on the site grid, which is the rule that the top applies to its own partitions.

Pins
----

Every signal pin is a rectangle 0.024 um wide and 0.096 um deep on the die edge, on the layer that the table
gives. The pin file
(``crux_pmu.pins.csv``, see Hand-off views) gives each pin's exact place and order. The spans below are for the
reshaped outline. The north and south spans follow from the partitions' reshaped floorplans, since every port on
those edges is set straight across the strip from the partition pin that it feeds. The east and west spans are
those of run ``route-r3``, because the south strip that they spread over keeps its 19.44 um.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - span (um)
   * - north
     - M5
     - ``sched0_*`` and ``scan_in/scan_out[21:0]`` over ``u_sched0``
     - 232
     - 3.276 to 52.860
   * - north
     - M5
     - ``sched1_*`` and ``scan_in/scan_out[43:22]`` over ``u_sched1``
     - 232
     - 66.780 to 116.364
   * - north
     - M5
     - ``scan_in/scan_out[65:44]`` over ``u_merge``
     - 44
     - 132.012 to 208.956
   * - north
     - M5
     - ``sched2_*`` and ``scan_in/scan_out[87:66]`` over ``u_sched2``
     - 232
     - 224.460 to 274.044
   * - north
     - M5
     - ``sched3_*`` and ``scan_in/scan_out[109:88]`` over ``u_sched3``
     - 232
     - 287.964 to 337.548
   * - south
     - M5
     - ``trace_data[127:0]``, ``trace_ready``, ``trace_valid`` under ``u_merge``, with ``clk`` at 170.412
     - 131
     - 162.876 to 177.948
   * - south
     - M5
     - ``rst_n``
     - 1
     - 181.212
   * - west
     - M4
     - ``axi_*`` (with ``axi_clk`` and ``axi_rst_n``), ``scan_en``, ``scan_in/scan_out[117:110]``
     - 139
     - 1.068 to 18.396
   * - east
     - M4
     - ``shared_event[31:0]``
     - 32
     - 1.260 to 18.156

Within each group the pins run in the dictionary order of their names, lowest bit first, from west to east on
the north and south edges and from south to north on the east and west edges. Over a counter partition the bus
signals come in the order ``event``, ``event_warp``, ``issue_class``, ``issue_pc``, ``issue_valid``,
``issue_warp``, ``warp_active``, ``warp_ctx``, ``warp_stall``, and the partition's scan pins are spread over the
same span, each ``scan_out`` beside the ``scan_in`` of its chain. For example, ``sched0_event[0]`` is the
westmost pin of the block, at x = 3.276 um.

The pin file has one line a signal pin, with a header line.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``pin``
     - port name, bit in brackets
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - ``M4`` or ``M5``
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``
   * - ``x_um``, ``y_um``
     - centre of the pin shape from the block's origin
   * - ``order``
     - place along the edge, from 1, counted from the west end (north and south) or the south end (east and west)

Port budgets, functional mode
-----------------------------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's registers. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``sched*``, ``rst_n``
     - ``core_clk``
     - 400
     -
   * - ``shared_event``
     - ``core_clk``
     - 445
     -
   * - ``trace_*``
     - ``core_clk``
     - 356
     - 356
   * - ``axi_*``
     - ``axi_clk``
     - 620
     - 620
   * - ``scan_*``
     - the chain's clock
     - 222.222 on ``core_clk``, 444.445 on ``axi_clk``
     - as input

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, functional
     - period, shift
     - pin
   * - ``core_clk``
     - ``clk``
     - 888.889 ps (1.125 GHz)
     - 10 ns
     - south edge, x = 170.412 um
   * - ``axi_clk``
     - ``axi_clk``
     - 1777.778 ps
     - 10 ns
     - west edge, y = 6.828 um

``axi_clk`` is ``clk`` divided by two in the cluster, with its rising edges on alternate rising edges of
``clk``. The two clocks are synchronous and every path between them is timed, with no false path or clock group.
The cluster must deliver both with matched insertion: at every corner, an edge of ``axi_clk`` must reach its
port within 25 ps of the ``clk`` edge that it is divided from, before or after it. The block is timed with both
clocks at their ports on a common zero and this window added to the uncertainty of every path between the two
clocks (52 ps for setup and 33 ps for hold, in both directions, in the functional constraints), so the crossing
paths inside the block are closed against it. These paths stay inside the block and do not appear in its timing
views, so no check at the cluster level can show a miss: the window is a requirement on the cluster's clock tree.

The block's clock trees are built for an insertion delay of at most 595 ps for ``core_clk`` and 714 ps for
``axi_clk``, from the port to the registers at SS with the 5% derate, and a skew of at most 100 ps. The flat timing
of run ``route-r14`` measured 549.3 ps and 66.5 ps for ``core_clk`` and 568.6 ps and 19.7 ps for ``axi_clk`` on the
base revision, and 550.4 ps, 70.3 ps, 539.3 ps and 18.9 ps on the final. In run ``route-r9`` the top's trunk reached the
merge's clock pin 21 to 30 ps before the counter partitions' pins (154.6 against 176.0 to 181.8 ps in the base,
153.6 against 177.3 to 183.2 ps in the final, by the views' latencies at SS), so that the registers behind all five
pins are clocked within 470.9 to 483.2 ps (base) and 481.1 to 488.2 ps (final); the top's own registers are aimed
at the trunk script's target, 476.7 ps (base) and 488.2 ps (final). The timing views of the top carry the clock latency as clock tree path arcs on each clock pin; they
are written by ``make handoff`` and were not read for this guide.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - active
     - minimum length
     - budget
   * - ``rst_n``
     - ``clk``
     - low
     - 16 ``clk`` cycles
     - 400 ps in
   * - ``axi_rst_n``
     - ``axi_clk``
     - low
     - 8 ``axi_clk`` cycles
     - 620 ps in

Both resets are synchronous to their own clocks and must come from registers on those clocks in the cluster,
because the block times them as ordinary inputs within the budgets above. What a reset of one domain alone does is
given in the Crux-PMU interface, section Clocks and resets.

Supplies
--------

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. Its supply pins are its M7 straps,
0.544 um wide and 5.4 um apart for each net, which run north to south over the whole block. In the reshaped
outline there are 63 straps of each net, with their centres at x = 2.432 + 5.4 k um for VSS and 3.36 + 5.4 k um for
VDD (k = 0 to 62). Under them the partitions bring their M6 supply pins up to the M7 straps at every crossing.
Each partition has M5 and M6 straps 5.4 um apart and M1 and M2 rails on every row, and the SRAMs' M4 stripes are
reached by M5 straps over them.

The grid expects the cluster's M8 straps to cross it every 50 um, at y = 28, 78 and 128 um, with vias to every
M7 strap of the same net. The static drop is analysed with the supply fed at those 189 crossings a net, which
``flow/power_sources.py`` writes into the top's sign-off configuration. The width of the cluster's M8 straps is the
cluster's choice, since the analysis takes the supply at the crossing points. The 3% drop budget per rail is split as 2% (12.6 mV) at the top and 1% (6.3 mV) in each partition. The
counter partitions draw about 3.2 uA/um2, so the M8 straps that feed them must cross the block at most 88 um
apart: fed only from the die's edges, an M7 strap over a counter partition would drop about 46 mV.
Sign-off measured 0.64% at the top, 0.15% in the counter partition and 0.31% in the merge of the base revision,
and 0.65%, 0.15% and 0.25% in the final (run ``route-r14``).

Routing layers and keep-outs
----------------------------

The partitions route on M1 to M6, and the top adds M7, which runs vertically. The abstract blocks M1 to M7 and
the threshold-voltage layers over the whole outline, so the cluster can route over the block on M8 and above
only. Signal wires reach the pins from outside the outline, on M5 at the north and south edges and on M4 at the
east and west edges. The block's outline is its keep-out, and the cluster's own spacing rules set the clearance to its
neighbours.

Scan
----

In shift mode ``scan_en`` is held high, both clocks run at 100 MHz, and each ``scan_in[k]`` is the head of chain
k, whose tail is ``scan_out[k]``. Every port has a quarter of the 10 ns period (2500 ps) each way. Each chain
stays inside one level and one clock domain, and none is over 300 flops. In functional mode ``scan_en`` is low.

.. list-table::
   :header-rows: 1

   * - scan bits
     - level
     - clock
     - longest chain, base revision, run ``route-r8`` (flops)
   * - 21:0
     - ``u_sched0``
     - ``core_clk``
     - 172
   * - 43:22
     - ``u_sched1``
     - ``core_clk``
     - 172
   * - 65:44
     - ``u_merge``
     - ``core_clk``
     - 282
   * - 87:66
     - ``u_sched2``
     - ``core_clk``
     - 172
   * - 109:88
     - ``u_sched3``
     - ``core_clk``
     - 172
   * - 115:110
     - top
     - ``core_clk``
     - 73 (longest of six)
   * - 117:116
     - top
     - ``axi_clk``
     - 53 (longest of two)

The chains are stitched again in every layout, so their lengths follow each layout; ``make scan-shift`` shifts a
pattern through every chain of the routed netlists. The chain counts were set from the final revision, whose
merge has the most flops.

Revisions
---------

Two revisions are delivered. The base revision ignores the warps' context slots. The final revision adds context
filtering and fills the record's slot field. Both share every file but the revision package
(``rtl/crux_rev_base_pkg.sv`` or ``rtl/crux_rev_final_pkg.sv``), and make chooses one with ``REV``:

.. code-block:: sh

   make routed REV=base
   make handoff REV=base
   make routed REV=final
   make handoff REV=final
   make compare

The final revision is built from the same level settings and scripts. Its ports are the base's, so they are placed
in the same way, and the cluster can place either revision in the same place; the abstracts differ only in the threshold-voltage layer obstructions of the counter partition (see Verification status). Two checks hold the final to the base. The final sign-off
configurations keep the base's pins, pin order and outline in their ``[frozen]`` tables, and ``make compare-LEVEL``
compares the macros (name, master, place and orientation) and the VDD and VSS grid shapes of the two routed
databases and fails on any difference. In the base revision the ``warp_ctx`` pins are present but unread.

Hand-off views
--------------

``make handoff`` writes each level's views into ``build/REV/LEVEL/handoff/`` from its routed database, together
with a ``SHA256SUMS`` file. The block is delivered as ``crux_pmu``, and the partitions' folders serve the same
purpose for the top.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, with the kit's cells and, at the top, the partitions' layouts merged in
   * - ``LEVEL.lef``
     - abstract with the pins, the supply straps and obstructions on the routing layers
   * - ``LEVEL.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - timing model of the functional mode, one corner a file
   * - ``LEVEL.v``
     - routed netlist without fill and taps
   * - ``LEVEL.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - extracted parasitics
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the block's constraints for each mode
   * - ``LEVEL.pins.csv``
     - pin file

Each timing model is written in an OpenROAD session that loads only its own corner, because with several
corners loaded every view gets the slow corner's clock-to-output. The models are written from the functional
constraints without their driving cells, since the driver's delay would otherwise be counted into every arc.
OpenROAD's ``write_timing_model`` leaves the constraints' 5% derates out of the models that it writes, so the
script moves each input's setup and hold arc by the change in that input's required time with the derates and
without them (in a counter partition at SS, setup arcs by 14 to 27 ps and hold arcs by 17 to 23 ps). The clock-to-
output arcs are left as written: the cluster top derates them as cell delays. A cluster top that applies its own
derates should therefore not derate the check arcs of these models again.
ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction. The constraints read
``/opt/signoff/sdc.tcl`` for the mean clock arrival that the budgets count from. Each functional constraint file
adds the Tcl variable ``budget_margin`` to every ``-max`` budget where it is set, and 0 where it is not. The
block's own flow sets it to 15 ps, since sign-off chooses the budgets' reference register again on its own
extracted wires; sign-off and a cluster top that reads these files leave it unset and time the budgets in the
table above.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - voltage
     - temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The SRAMs (``fakeregfile_128x64``, two in each partition) have a typical view only, so every corner times them
with typical delays and a 10% derate each way. The slack of every path into or out of an SRAM at SS and FF rests
on that model and is an estimate. The static drop takes each SRAM at 3 mW rather than a figure from the model.

Verification status
-------------------

Run ``route-r14`` built and judged both revisions at commit ``47b7962``, from the counter partitions' layouts of
run ``route-r13`` and the merges' routes of that run, through the ECO, and both tops from their floorplans. Every
level of both revisions passes its whole sign-off run. Flat timing across the levels passes in both: base setup
+5.3 ps and hold +2.0 ps at FF (crossings into and out of the partitions +29.9 ps and +20.2 ps), final setup
+4.6 ps and hold +2.1 ps at FF (crossings +16.1 ps and +11.5 ps). The paths between ``core_clk`` and ``axi_clk``,
timed with the 25 ps pin window, meet hold at FF by +2.0 ps (base) and +2.2 ps (final), from ``core_clk`` to
``axi_clk``. Every detailed route of the run ended at no violation by the router's own count. The views to
integrate are those of ``route-r14``'s layouts. Release 1.0 (``fb8dde8``, run ``route-r11``) predates the repairs
to the record FIFOs, the AXI4-Lite slave's read order, the shared-unit queue and the pin window, and its views are
not to be integrated. ``signoff run --release`` passed at every level of both revisions at commit ``c5714ae`` (run ``route-r15``). No release has been declared on these layouts.
Sign-off times the top with the partitions' timing views as given and does not compare a view with
its layout, so the flat timing of ``make flat`` is the check that covers that.

``make handoff`` built all twelve files at each level of both revisions in ``route-r14``. In ``route-r8`` the
partitions' pin files were the same in both revisions, and so were the merge's abstracts; the counter partition's
two abstracts had the same pins and routing obstructions, and their threshold-voltage layer obstructions differed
by 0.011 um at the west edge, where the final's reach further. These were not compared again on ``route-r9``'s
files; its sign-off runs' frozen check held the final's pins, pin order and outline to the base's at every level.
``make compare-LEVEL`` passed at every level on the routed databases of ``route-r14`` (and, in an
earlier run, failed on a copy of the counter partition with one SRAM moved by 0.216 um and on a copy with one VSS
strap removed). The abstract has not been checked in a cluster-level DRC, and the timing views cover the
functional mode only.
