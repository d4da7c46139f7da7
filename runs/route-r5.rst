route-r5: every level again on the counter match fix and the gated register windows, with layer adjustments
===========================================================================================================

The fifth pass lays the levels out again on the RTL of ``a53adb9``: the register windows' clock gates
(``7eb519b``) and the counter match fix below, on ``route-r4``'s outline, with global-route adjustments per
layer. It answers the binding item of ``route-r4``, the time that detailed routing takes, at the global router.

The pass ran twice. The adjustment trials and the first counter partition route below ran on the previous
machine, whose build folder was lost when that machine was replaced before any layout finished. Every level
was then built again from synthesis, from the committed files, on a 15-core machine with 48 GB, with 4 threads a
stage and 8 for detailed routing, and two or three layouts side by side. The figures under Layout come from
that rebuild.

Global-route layer adjustments
------------------------------

At a flat adjustment of 0.25 the counter partition's global route filled M2 and M3 and left the layers above
nearly empty::

    layer   usage at 0.25   usage with M2 0.6, M3 0.5, 0.15 above
    M2      44%             55% of a smaller resource (44,277 against 72,796 of demand)
    M3      53%             61% (97,632 against 128,055)
    M4      21%             30%
    M5      19%             33%
    M6       4%              8%

The first pass of detailed routing spends most of its violations on M2 end-of-line keep-outs and M2 shorts, the
wires that pin access needs. One pass of each on the same netlist (the counter partition of ``7eb519b``, 4
threads each, side by side) gave::

                     flat 0.25    M2 0.6, M3 0.5, 0.15 above
    violations       8,556        6,706
    M2 eolKeepOut    2,595        1,770
    M2 short           767          278
    M3 spacing         653          312
    time             47 min       43 min

Global route stayed free of overflow, and setup after repair read +0.7 ps against +10.9 ps at 0.25 (the
router's estimates move about 10 ps between routes of the same netlist). The values went into the counter
partition and the top (``3d2b536``).

The merge's M3 is fuller. At 0.6 and 0.5 its global route still overflowed after 30 extra iterations and was
stopped. Three settings were then routed from its hold-stage database, 2 threads each::

    setting                       extra iterations   M2 demand   M3 demand   setup after repair (ps)
    flat 0.25                     10                 137,678     259,324     -41.7 (TNS -100.9)
    M2 0.45, M3 0.4, 0.15 above   18                 108,088     212,693     -71.1 (TNS -132.7)
    M2 0.35, M3 0.3, 0.15 above    9                 120,286     238,598     -18.6 (TNS -49.1)

All three ended with no overflow. The last went into the merge (``60a8391``). Its worst paths at global route
run from ``src0_valid`` to the entry gates' enables in the input queue (-31.1 ps on the router's estimates
before the final repair), where the gate sits about 200 ps earlier in the tree than the registers that launch
against the port budget, and the ICG's setup is 80 ps. ``route-r4`` recorded the same paths within 15 ps of
failing after the tree.

Counter match fix
-----------------

A bench test written for the mutant survivors switches SELECT from a stall reason to event bit 5 under
profiling, with every warp stalled for reason 5 (``635acc4``). Neither value matches any warp, but the RTL counted
the 16 warps for one cycle, since the match stage took the stall mode from the copy stage and the compared reason
from the current SELECT::

    BENCH FAIL: events cycle 149151: SELECT of counter 0 of scheduler 0 switched from a stall reason to 25:
    count moved from 00005e1ec700 to 00005e1ec710, though no warp matched

The reason and the final revision's slot mask are now registered with the mode (``a53adb9``), and the bench
passes 15 of 15 in both revisions at the counter partition, 15 at the merge and 16 at the top. The counter
partition's layout in progress was stopped at its sixth detailed-route pass (6,706, 809, 518, 15, 4 and 4
violations in 1 h 42 min) and started again from synthesis.

Counter partition, base revision
--------------------------------

Built from synthesis at ``fcda5d2`` (RTL of ``a53adb9``) with ``make build/base/crux_sched/final/crux_sched.gds
views-crux_sched``::

    stage                     setup (ps)   hold (ps)   notes
    synthesis                                          20,649 cells
    repair                    +15.9
    cts                       +20.1
    hold                      +20.6        +8.9        2,118 hold buffers (route-r4: 2,482)
    global route, before      -4.4
    global route, repaired    +18.8        +16.1       no overflow; M2 55%, M3 58%, M4 30%, M5 29%, M6 5%
    ECO, extracted            +18.3        +5.1        no electrical violation, passed on unchanged

Detailed routing took 35 min 7 s (``route-r4``: 3 h 1 min on the previous machine, with three routes sharing
it)::

    pass          1       2     3     4    5    6    7    8    9
    violations    6,024   757   439   10   2    2    4    4    0
    minutes       7.0     11.2  8.8   4.4  0.3  0.1  3.2  0    0.3

The whole sign-off run (``make signoff-crux_sched SIGNOFF_RECORD=--record``, ``signoff run
signoff/crux_sched.toml -D variant=base -j 4 --record``, 26 min, from the project folder so that the lock check
compared the locked limits) ended::

    SIGNOFF PASS crux_sched-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +18.3 ps, hold +3.2 ps, clock latency 321 ps, skew 32.7 ps, port skew 19.0 ps, clock slew
41.7 ps, IR drop 0.18% on VDD and 0.23% on VSS, DRC clean in 36 of 90 windows, 22,662 placed cells, 20,647
cells at its synthesis, wire 151,518 um, power 13.0 mW. Two mutants of 30 survive: ``path_live`` stuck at 1 (as
in ``route-r4``), and the ``configured`` term of one counter (``g_group[2].u_group.g_counter[2]``) stuck at 1.
That term only stops the two increments already in the match pipeline when SELECT goes to off, and the
interface lets events within 4 cycles before a SELECT write takes effect count under either value, so no bench
within the interface can tell the two apart.

Counter partition, final revision
---------------------------------

Built from synthesis at ``fcda5d2`` with ``make build/final/crux_sched/final/crux_sched.gds views-crux_sched
REV=final``, its floorplan held to the base's pins; the ECO ran again at ``ee7315a``::

    stage                     setup (ps)   hold (ps)   notes
    synthesis                                          22,334 cells
    repair                    +20.3
    cts                       +20.1
    hold                      +23.8        +7.2        1,739 hold buffers
    global route, before      -40.6        +11.4
    global route, repaired    -13.8        -5.6        no overflow; M2 60%, M3 66%
    ECO, extracted            -10.2        -16.8       1 cell resized, 33 hold buffers

At global route the worst paths run from the reset register of the first counter's blame unit, through one
BUFx5 that drives 76 loads, to the enables of the sample, buffer and PC shadow gates, which the tree clocks about
190 ps before the registers. The router's second route after the repair moved them by 34 ps (the repair left
+20.0 on the first route's estimates).

Detailed routing took 59 min (7,681, 941, 608, 16, 9, 9, 0 and 0 violations). The ECO's route stopped in its
second pass with DRT-1231 on ``buffer_data[53]_reg/SE``; the retry in the same session (``ee7315a``) removed
the wires of that pin's net and routed again, and ended after 64 passes with 389 of the router's own violations
left (373 metal spacing, 148 of them on M1 and 222 on M2, between clock nets and the supply rails near x = 5 to
12 um), in 35 min 54 s. The flow passes such a database on; it does not stop on the router's remaining
violations.

The whole sign-off run (``make signoff-crux_sched REV=final SIGNOFF_RECORD=--record``, ``-D variant=final -j
4``, 23 min) ended::

    SIGNOFF PASS crux_sched-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check held the pins, pin order and outline to the base's. Setup +5.3 ps, hold +0.6 ps, 17,074 timed
endpoints, 22,332 cells at its synthesis, cell area 3,654 um2, power 13.1 mW.

Of the router's 389 remaining violations, 387 involve a clock net, and clock nets carry a non-default rule of
wider spacing; sign-off holds such nets to the LEF's spacing, as its note says. Its DRC judged 36 of the 90
windows of 10 um and found no marker outside the rules that stock blocks break too; two more draws (``signoff
run signoff/crux_sched.toml -D variant=final --only drc --seed 2``, and ``--seed 3``) found none either. The M1 spacing rule
(M1.S.2) is one of the stock rules, so the 148 M1 violations are not judged by sign-off; no M2 marker appeared
in any of the three draws. The database is signed off as sign-off judges it, and the router's list stays a listed
weakness until the ECO routes without it. ``flow/measure.py`` reads 54.28% utilization (the specification plans 55%) and
10.02% SLVT; ``make cells-crux_sched REV=final`` counts 24,976 placed cells without taps (15,887 logic, 4,076
flops, 760 clock cells, 2,620 hold buffers, 491 port buffers, 1,142 other repair buffers).

Merge, base revision
--------------------

Built from synthesis at ``fcda5d2`` with ``make build/base/crux_merge/final/crux_merge.gds views-crux_merge``;
the ECO ran again at ``ee7315a`` after the fix below::

    stage                     setup (ps)   hold (ps)   notes
    synthesis                                          36,299 cells
    repair                    +4.6
    cts                       +0.2
    hold                      -4.5         +7.4        4,870 hold buffers (route-r4: 4,430)
    global route, before      -47.1        -5.0
    global route, repaired    -18.6        -5.3        no overflow
    ECO, extracted            -45.6        -8.4        51 pins over the slew or capacitance limit

Detailed routing took 1 h 33 min (``route-r4``: 21,148, 4,498 and 3,691 violations after three passes, stopped
unfinished)::

    pass          1        2       3       4      5     6
    violations    17,596   2,968   2,650   102    6     0
    minutes       19.3     34.3    21.7    14.2   2.8   0.9

The ECO's first run stopped in its electrical repair with ``invalid command name "NULL"``: it looked a driver's
instance up by OpenSTA's full name, which does not match the database's name for an escaped name. It now maps
the cell through ``sta::sta_to_db_inst`` (``ee7315a``).

The extracted setup misses come in two kinds: paths out of the register window's ``selected`` registers, and the
input queue entries' gate enables from ``src*_valid``::

    -45.6  u_shared.u_window.selected[3]_reg/QN -> u_shared.g_counter[3].u_counter.u_count_gate.u_cell/ENA
    -40.9  u_shared.u_window.selected[16]_reg/QN -> reg_rdata[1]_reg/D
    -30.3  src0_valid -> g_source[0].u_input.g_entry[1].u_gate.u_cell/ENA
    -22.4  u_shared.u_window.selected[3]_reg/QN -> u_shared.g_counter[3].u_counter.u_config_gate.u_cell/ENA
    -21.9  src0_valid -> g_source[0].u_input.g_entry[3].u_gate.u_cell/ENA

- The register window's ``selected`` registers now sit behind the window's access gate (``7eb519b``) and are
  clocked at 397 ps, late for a launch. Their decode reaches the shared counters' gates, clocked at 249 ps, and
  the read data registers, through placement buffers that drive 23, 34 and 50 loads.
- ``src0_valid`` arrives 400 ps after the registers' mean clock (369 ps), and the input queue entry's gate is
  clocked at 174 ps, with an ICG setup of 83 ps on a 133 ps slew from an AO21x2 that drives 20 fF of wire.

The ECO then repaired from the extracted wires: 5 drivers resized and 1 buffer added for the 51 pins over the
slew or capacitance limit, 49 cells resized for setup (its estimate -26.4 ps, 3 endpoints left), and 36 hold
buffers. Its route removed the wires of 211 nets and went over the whole die: 2,503, 782, 749, 22, 2, 2 and 0
violations in 1 h 19 min.

The whole sign-off run (``make signoff-crux_merge SIGNOFF_RECORD=--record``, ``-D variant=base -j 4``, 31 min)
ended::

    SIGNOFF FAIL crux_merge-base (not signed off): 24 passed; failed: gatesim, slack; open: clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

- gatesim: all 24 gate-level runs passed; the check failed only on the pending row from ``route-r2``, which
  nothing failed under any more. The row was removed.
- slack: hold (+2.2 ps) and the output paths now pass, so their rows were removed too. Setup misses by 44.2 ps
  at 10 of 12,641 endpoints (TNS -134.5 ps): three entry gates from ``src0_valid`` (-44.2, -36.6 and -15.8
  ps), the staging gate from ``rst_n`` (-16.5 ps) and a bound register (-8.8 ps) are the five worst in its
  report.
- electrical: one pin 0.3 ps over the 0.32 ns slew limit at SS (``g_source[2].u_input.watermark[47]_reg/SI``),
  against 121 in ``route-r2``.
- clocks: 68.7 ps of clock slew against 60 at TT, at 7 of 6,199 clock pins (20 in ``route-r2``).

Its figures: clock latency 362 ps, skew 54.7 ps, port skew 28.4 ps, IR drop 0.27%, DRC clean in the judged
windows, LVS clean, 41,939 placed cells (36,297 at its synthesis), cell area 5,905 um2, wire 393,039 um, power
14.4 mW. Mutants: 28 of 30, the survivors being bit 29 of the ``LOST`` read and the inverted reset term of the
leave registers' gate. ``flow/measure.py`` reads 53.04% utilization (53% planned) and 8.33% SLVT; ``make
cells-crux_merge`` counts 25,517 logic cells, 6,199 flops, 1,467 clock cells, 4,906 hold buffers, 808 port
buffers and 3,042 other repair buffers.

Top, base revision
------------------

The top was built twice in this pass. The first, on the merge's global-route views while the merge routed
(``crux_merge.views_from=route_global``), routed with no violation and passed its ECO at +35.3 / +4.4 ps; it
showed that the top's flow runs in about 35 minutes here, and it is not the top that was signed off. The
second was built on both partitions' final views, from its floorplan (its synthesis does not read the views and was
reused; floorplan to GDS 00:16 to 00:56), once the merge's ECO had finished
(``make build/base/crux_pmu/final/crux_pmu.gds``, flow of ``ee7315a``)::

    stage                     setup (ps)   hold (ps)   notes
    synthesis                                          2,054 cells
    repair                    +120.0
    cts                       +19.3                    trunk below
    hold                      +25.5        +8.1        751 hold buffers (route-r4: 451)
    global route, before      -61.6        +9.9
    global route, repaired    -14.4        +15.3       no overflow; one endpoint
    ECO, extracted            +13.4        +1.8        no electrical violation, passed on unchanged

Detailed routing took 26 min (2,306, 316, 185, 5, eleven passes at 1 and 0 violations).

The trunk read the partitions' final views and balanced in two rounds::

    clock trunk round 2 u_sched3/clk pin 180.6 ps, registers behind it 470.1 ps
    clock trunk round 2 u_sched2/clk pin 176.4 ps, registers behind it 465.9 ps
    clock trunk round 2 u_sched1/clk pin 178.7 ps, registers behind it 468.2 ps
    clock trunk round 2 u_sched0/clk pin 182.0 ps, registers behind it 471.5 ps
    clock trunk round 2 u_merge/clk pin 136.3 ps, registers behind it 466.7 ps
    clock trunk round 2 top registers 485.1 ps, target 471.5 ps

The registers behind the five pins lie within 465.9 to 471.5 ps, and the top's own 13.6 ps past the target.

Own checks
----------

Run on the base revision's final databases and netlists of all three levels (``make flat``, ``make power``,
``make scan-shift``, ``make reset-x``, ``make measure-LEVEL``, ``make lost-saturation``, side by side with the
top's sign-off run)::

    flat timing      FAIL: setup -14.6 ps at SS (u_sched0/rec_valid_reg to the merge's entry gate enable),
                     5 more paths inside the merge down to -8.8 ps; hold +8.9 ps at SS, +1.8 ps at FF
                     core_clk insertion 532.0 ps (595 allowed), skew 58.3 ps (100 allowed)
                     axi_clk insertion 537.9 ps (714 allowed), skew 20.0 ps
    idle power       PASS: 4.27 of 44.48 mW, 9.61% (14% allowed; 14.70% in route-r3)
    scan shift       PASS: 22, 22 and 118 chains
    reset-x          PASS: RTL and netlist
    LOST saturation  PASS
    measure          PASS: top 340.848 x 169.290 um, 2.013:1, channels 11.664 um, top SLVT 9.27%,
                     design 8.96%

The flat setup miss is the merge's own, seen from the counter partition's record register across both pins;
``route-r3`` read -119.8 ps, an insertion of 627.7 ps and a skew of 109.7 ps.

The whole sign-off run (``make signoff-crux_pmu SIGNOFF_RECORD=--record``, ``-D variant=base -j 8``, 43 min,
with the own checks running beside it) ended::

    SIGNOFF FAIL crux_pmu-base (not signed off): 25 passed; failed: slack, electrical; open: gatesim, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

- slack and electrical failed only on the pending rows of ``route-r3`` and ``route-r4`` (setup at
  ``trace_ready``, hold on ``scan_in[6]``, the register bus slews), which nothing failed under any more; they
  were removed. Setup +13.4 ps, hold +1.8 ps.
- gatesim: 12 of 24 runs, on the synthesized and the final netlist, stop at 1 ns from seed 1 on the counter
  partition's check 'credit returned with none outstanding' in ``u_sched0.u_out``. The check arms at the first
  cycle in which the unit's reset is low, and a run that starts every register at a seeded value starts the
  reset pipelines there too; this reading was not confirmed from a trace.
- levels: ``crux_merge`` has not passed its own run.

Its figures: DRC 0 outside the stock rules, LVS passed, clock latency 501 ps, skew 28.4 ps, port skew 14.8 ps,
clock slew 31.4 ps, IR drop 0.63% (2% allowed), 7,995 placed cells of its own (1,334 logic, 538 flops, 198
clock cells, 751 hold buffers, 1,260 port buffers, 3,914 other repair buffers), power 67.7 mW with the
partitions. Mutants 27 of 30, the survivors as in ``make ci``. A second run of slack and electrical with the
updated pending list and its own output folder (``--only slack,electrical --out
build/signoff-extra/top_pending``) passed both, 30 of 30 and 13 of 13 items.
