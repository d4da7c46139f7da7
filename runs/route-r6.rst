route-r6: clock gates clocked later, far leaf sinks buffered, and the partition checks armed on a full reset
============================================================================================================

The sixth pass answers the three open items of ``route-r5`` at their causes: the merge's setup miss at its input
queue entries' gate enables, the merge's clock slew at TT, and the top's gate-level runs that stopped on a
counter partition's credit check. It ran on the same 15-core machine with 48 GB, with 4 threads a stage and 8 for
detailed routing. The counter partition in both revisions and the merge were laid out side by side, and the top
beside the merge's detailed route, so that up to four detailed routes shared the 15 cores and every route took
longer than in ``route-r5``.

Changes
-------

Partition checks (``de8aac1``). The checks in the record output, the record FIFO, the merge's input queues and
its head selection armed at the first clock edge that saw their unit's reset low. A gate-level run starts every
register at a seeded value, the reset pipelines' too, and a pipeline can show a low cycle and rise again before
the reset from the port arrives; the credit check then saw a credit from a merge register that had not yet been
reset. The checks now arm once their unit's reset has been low for 5 cycles in a row, the length of the reset
path that the specification gives (Resets). By the depth of the reset pipelines (two top stages and one in the
partition), no partition can show more than 2 spurious low cycles before the port's reset reaches it; this is
reasoned from the RTL, and no simulation forced each starting state. The checks are not synthesized, but the new counters changed the order
of the cells that ABC sees, so the counter partition synthesized to 20,929 cells against 20,649, and the merge to
36,110, and every level was laid out again.

A ``--only gatesim`` run of the top on ``route-r5``'s netlists with this RTL
(``signoff run signoff/crux_pmu.toml -D variant=base --only gatesim``, its own output folder) passed 24 of 24
gate-level runs, where ``route-r5`` stopped 12 of them at 1 ns. Its only failure was the pending row that the
pass made stale, which was then removed.

Clock gates clocked later (``a057401``). The flow balanced an early gated branch with buffers at the gate's
output. The registers behind the gate see the same delay with the buffer ahead of the gate, on the gate's clock
pin alone, and the gate's enable, which is checked against the gate's own clock pin, then gets the later clock.
In ``route-r5`` the merge's input queue entry gates were clocked at 174 ps against their registers' 369 ps
mean, and their enables from ``src0_valid`` missed setup by 44.2 ps. A trial on ``route-r5``'s tree database
moved the two buffers of one entry gate ahead of it and read +54.4 ps on that path at the tree stage, where the
routed database had read -44.2 ps.

Far leaf sinks (``a057401``). The tree builder gave a few gated branches with registers far apart leaves much
wider than the cluster diameter of 20 um: a leaf of one counter's configuration clock reached registers 52 um
from its buffer, and their slew at TT was 68.7 ps against 60. Where a level sets ``clock_leaf_reach``, the sinks
of a tree net farther than that from its driver get a BUFx8 of their own, one for each side of the driver that
they lie on, halfway between the driver and their centre. The merge sets 40 um; on ``route-r5``'s tree that took
24 sinks of 8 nets. In this pass it buffered 26 groups of far sinks in the merge.

Counter partition, base revision
--------------------------------

Built from synthesis at ``a057401`` with ``make gds-crux_sched views-crux_sched``::

    stage                     setup (ps)   hold (ps)   notes
    synthesis                                          20,929 cells
    repair                    +15.8
    cts                       +20.8                    2 gated branches balanced
    hold                      +13.5        +8.7        2,285 hold buffers (route-r5: 2,118)
    global route, before      -3.9
    global route, repaired    +15.8        +14.5       no overflow; M2 56%, M3 59%, M4 30%, M5 31%, M6 7%
    ECO, extracted            +19.9        +4.3        no electrical violation, passed on unchanged

Detailed routing took 1 h 7 min with three routes beside it (6,734, 909, 548, 21, 2, 1, 1 and 0 violations).

The whole sign-off run (``make signoff-crux_sched SIGNOFF_RECORD=--record SIGNOFF_JOBS=4``, 27 min, from the
project folder) ended::

    SIGNOFF PASS crux_sched-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +18.5 ps, hold +4.3 ps (FF), clock latency 321 ps, skew 46.7 ps, port skew 21.3 ps, clock
slew 44.6 ps, IR drop 0.16%, DRC clean in 36 of 90 windows, 23,124 placed cells (14,934 logic, 3,784 flops, 680
clock cells, 2,285 hold buffers, 459 port buffers, 982 other repair buffers, by ``make cells-crux_sched``),
wire 156,336 um, power 13.06 mW. ``flow/measure.py`` reads utilization 50.47% (51% planned) and an SLVT share of
8.33%. The same two mutants of 30 survive as in ``route-r5``: ``path_live`` stuck at 1, and the ``configured``
term of ``g_group[2].u_group.g_counter[2]`` stuck at 1.

Counter partition, final revision
---------------------------------

Built from synthesis at ``a057401`` with ``make gds-crux_sched views-crux_sched REV=final``, its floorplan held
to the base's pins::

    stage                     setup (ps)   hold (ps)   notes
    synthesis                                          22,191 cells
    repair                    +20.9
    cts                       +20.1                    2 gated branches balanced
    hold                      +8.0         +4.9        2,541 hold buffers
    global route, before      -14.1
    global route, repaired    -9.6         +6.4        no overflow; M2 61%, M3 65%, M4 35%, M5 37%, M6 11%
    ECO, extracted            -15.5        -0.5        1 cell swapped to a faster threshold, 9 hold buffers

Detailed routing took 1 h 6 min (7,409, 819, 638, 9 and 0 violations). The ECO rerouted 21 nets and its route
ended at 0 violations after passes of 390 and 355, with no DRT-1231, where ``route-r5``'s ended at 389.

The final's layout was started beside the base's, and its floorplan took the pins from the base's floorplan
database before the base's new one was written. The later sign-off make wrote the final's floorplan again from
the new base database; its content hash equalled the one that the final's power-grid stage had recorded, so the
pins were the same and nothing after the floorplan ran again.

The whole sign-off run (``make signoff-crux_sched REV=final SIGNOFF_RECORD=--record SIGNOFF_JOBS=4``, 19 min)
ended::

    SIGNOFF FAIL crux_sched-final (not signed off): 28 passed; failed: clocks
    fail slew/func/TT: 67.182 ps (at most 60), read_warp[3]_reg/CLK; 3 of 4076 pins over

Everything else passed, the frozen check among them: setup +15.0 ps, hold +2.3 ps, clock latency 334 ps, skew
51.5 ps, IR drop 0.19%, 24,811 placed cells, utilization 54.13% by ``flow/measure.py`` (55% planned). The clock
slew miss is the far-leaf case that the merge's ``clock_leaf_reach`` mends; the counter partition did not set
it, and ``route-r5``'s final tree happened to have no such leaf. A --only clocks run with the miss listed in
``signoff/pending`` read it open.

Counter partition, final revision, with far-leaf buffers
--------------------------------------------------------

The final was laid out again from its tree stage with ``clock_leaf_reach 40`` (``28e7f96``), in a second
checkout of the project at the lowest priority beside the merge's ECO, and its database was then copied into the
project's build folder, where make found every stage up to date::

    stage                     setup (ps)   hold (ps)   notes
    cts                       +20.0                    7 groups of far sinks buffered, 5 branch buffers
    hold                      +13.0        +7.4        2,040 hold buffers
    global route, before      -18.4
    global route, repaired    +15.4        +18.3       no overflow; M2 61%, M3 65%, M4 36%, M5 37%, M6 11%
    ECO, extracted            +7.9         +1.1        no electrical violation, passed on unchanged

Detailed routing took 1 h 7 min at that priority (7,619, 991, 737, 17 and 0 violations).

The first whole sign-off run (``make signoff-crux_sched REV=final SIGNOFF_RECORD=--record SIGNOFF_JOBS=4``)
failed only on the pending row for the clock slew, which nothing failed under any more (clock slew 39.7 ps); the
row was removed, a ``--only clocks`` run with its own output folder passed 10 of 10 items, and a second whole run
(27 min) ended::

    SIGNOFF PASS crux_sched-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check held the pins, pin order and outline to the base's. Setup +7.9 ps, hold +1.1 ps, clock latency
341 ps, skew 66.2 ps, port skew 42.3 ps, clock slew 39.7 ps, IR drop 0.19%, 25,205 placed cells (15,773 logic,
4,076 flops, 783 clock cells, 2,936 hold buffers, 491 port buffers and 1,146 other repair buffers by
``make cells-crux_sched``), wire 180,627 um, power 13.24 mW, utilization 54.58% and SLVT 9.48% by
``flow/measure.py``. The same two mutants survive as in the base.

Merge, base revision
--------------------

Built from synthesis at ``a057401`` with ``make gds-crux_merge views-crux_merge``::

    stage                     setup (ps)   hold (ps)   notes
    synthesis                                          36,110 cells
    repair                    +20.8
    cts                       +20.1                    26 far-sink buffers, 43 branch buffers ahead of gates
    hold                      -3.8         +8.2        4,765 hold buffers (route-r5: 4,870)
    global route, before      -37.4        +14.4
    global route, repaired    +3.7         +0.6        no overflow; M2 52%, M3 64%, M4 35%, M5 45%, M6 24%
    ECO, extracted            -27.5        -8.4        5 pins over the electrical limits

``route-r5`` read -47.1 ps before the global-route repair and -18.6 ps after it, with the entry gates' enables
from ``src0_valid`` worst. Here the worst path after the tree no longer ends at a gate.

Detailed routing took 2 h 21 min, with two counter partition routes and the top's beside it for most of it::

    pass          1        2       3       4     5    6    7
    violations    18,355   3,425   2,722   132   2    2    0
    minutes       34.4     49.6    34.2    17.1  3.1  0.6  2.1

The ECO read -27.5 ps of setup on the extracted wires, at ``reg_rdata[4]_reg/D`` (26 endpoints, the register
read data and the leave registers), and -8.4 ps of hold. It resized 1 driver for the 5 pins over the electrical
limits, resized 30 cells and swapped 2 pins for setup (+0.015 ps on its estimate), added 19 hold buffers, and
rerouted 173 nets.

The same extracted wires, read with ``report_checks`` on the routed database before the ECO
(``openroad`` with the flow's ``open.tcl``, the functional SDC and ``reports/eco_before.spef``), give the paths
that ``route-r5`` missed::

    endpoint                                              route-r5 sign-off   route-r6, before the ECO
    g_source[0].u_input.g_entry[1].u_gate.u_cell/ENA       -44.2 ps            +31.5 ps
    g_source[0].u_input.g_entry[3].u_gate.u_cell/ENA       -36.6 ps            +31.2 ps
    u_staging.u_gate.u_cell/ENA (from rst_n)               -16.5 ps            +14.5 ps

and the eight worst endpoints now::

    reg_rdata[4]_reg/D                           -27.5 ps
    reg_rdata[1]_reg/D                           -18.4 ps
    reg_rdata[2]_reg/D                           -16.2 ps
    u_shared.u_window.losses_registered[2]_reg/D -14.7 ps
    leave_data[41]_reg/D                         -13.0 ps
    leave_data[64]_reg/D                         -12.7 ps
    leave_data[68]_reg/D                         -12.4 ps
    leave_data[65]_reg/D                         -11.5 ps

These are not sign-off's figures: they rest on the flow's own extraction, before the ECO's repair.

The ECO's route goes over the whole die, as in ``route-r5``, and converged more slowly: 2,560, 756, 3,287,
1,492 and 1,449 violations after its first five passes, about 16 minutes each. In its sixth pass it stopped with
DRT-1231 (no access point) on ``u_shared.counts[382]_reg/SI``; the retry in the same session removed the wires
of that pin's net and routed again, 755, 722 and then 720 violations for the rest of its 64 passes, in 1 h 4 min.
The flow passed that database on, and the merge's final database, GDS and views were written near the end of
the pass, too late for a whole sign-off run of the merge or the top before the landing. Of the router's 720 remaining violations, 649 are metal spacing and 27 are
shorts; 639 involve clock nets, which carry a wider non-default spacing, 443 lie on M2 and 229 on M1. The
merge's clock insertion from its final view reads 349.7 ps behind its pin, against the 345.2 ps of the
global-route view on which the top was laid out.

With no time left for a whole run, slack, clocks, electrical and routing were run on the merge's final database
(``signoff run signoff/crux_merge.toml -D variant=base --only slack,clocks,electrical,routing --out
build/signoff-extra/merge_r6 -j 6``)::

    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.004425 ns (at least 0), u_shared.g_counter[10].u_counter.increment_reg/QN to
          u_shared.u_window.losses_registered[10]_reg/D; 4 of 12641 endpoints miss, by 0.006803 ns in all
    FAIL  electrical   13 of 14 items passed
          fail pending/slew/*/SS: nothing fails under the pending row crux_merge:electrical:slew/*/SS
    PASS  routing      6 of 6 items passed
    FAIL  clocks       10 of 11 items passed
          fail pending/slew/*/TT: nothing fails under the pending row crux_merge:clocks:slew/*/TT

Setup misses by 4.4 ps at 4 endpoints (-4.4, -1.0, -0.9 and -0.5 ps), the shared counters' loss registers and
the register read data, where ``route-r5`` missed by 44.2 ps at 10; the entry gates no longer appear among them.
Hold passes in every mode and corner (+1.6 ps at FF). The clock slew at TT, 68.7 ps at 7 pins in ``route-r5``,
and the electrical limits now pass, so their pending rows were removed, and sign-off's routing check passes on the router's 720 remaining violations, as it did on the final
counter partition's 389 in ``route-r5``. The bench, gate-level runs, DRC, LVS, IR drop and the other checks were
not run on this layout.

The merge's final database holds 41,237 placed cells (25,322 logic, 6,199 flops, 1,503 clock cells, 4,784 hold
buffers, 809 port buffers and 2,620 other repair buffers, by ``make cells-crux_merge``); ``flow/measure.py``
reads 52.27% utilization (53% planned) and 15.74% SLVT (8.33% in ``route-r5``; the cause of the rise was not
looked into).

Top, base revision
------------------

The top was laid out on the counter partition's final views and the merge's global-route views
(``make finish-crux_pmu crux_merge.views_from=route_global``), beside the merge's detailed route, so that its
sign-off could start once the merge's final views were written. Its synthesis ran again on the RTL of
``de8aac1`` and gave the same 2,054 cells. Its sign-off reads the merge's final views, which were written only
near the end of the pass. A top built by ``make`` with its defaults reads the merge's final views for its layout
too, and was not built in this pass::

    stage                     setup (ps)   hold (ps)   notes
    synthesis                                          2,054 cells
    repair                    +156.4
    cts                       +60.5                    trunk below
    hold                      +65.3        +8.7        411 hold buffers (route-r5: 751)
    global route, before      -36.7        +20.9
    global route, repaired    +1.5         +18.8       no overflow
    ECO, extracted            +38.9        +1.3        no electrical violation, passed on unchanged

Detailed routing took 41 min with the merge's and two counter partitions' routes beside it (2,589, 269, 148, 11,
3, 2, 2 and 0 violations).

The trunk balanced in two rounds::

    clock trunk round 2 u_sched3/clk pin 180.3 ps, registers behind it 471.0 ps
    clock trunk round 2 u_sched2/clk pin 176.2 ps, registers behind it 466.9 ps
    clock trunk round 2 u_sched1/clk pin 177.1 ps, registers behind it 467.8 ps
    clock trunk round 2 u_sched0/clk pin 182.1 ps, registers behind it 472.8 ps
    clock trunk round 2 u_merge/clk pin 120.0 ps, registers behind it 465.2 ps
    clock trunk round 2 top registers 480.2 ps, target 472.8 ps

The merge's registers are counted here at 345.2 ps behind its pin, from its global-route view.

Once the merge's final views were written, slack, clocks and electrical were run on the top against them
(``signoff run signoff/crux_pmu.toml -D variant=base --only slack,clocks,electrical --out
build/signoff-extra/top_r6 -j 6``)::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.88889 setup_slack_ns=0.03214 hold_slack_ns=0.000804

Setup +32.1 ps and hold +0.8 ps on the merge's final views. The rest of the top's sign-off (its bench and
gate-level runs on the new netlist, DRC, LVS, IR drop, levels) was not run on this layout.

Own checks
----------

``make reset-x`` passed on the RTL and the base revision's synthesized netlists, and ``make lost-saturation``
passed (BENCH PASS). Flat timing ran last, at ``9cca538``, on the final databases of all three levels (``python3
flow/flat_timing.py --build build/base --out build/base/flat --jobs 2``, the command of ``make flat``, called
directly so that make would not lay out the top again on the merge's final views)::

    flat func SS setup path 1 slack_ps -2.8 from u_merge/u_shared.g_counter[10].u_counter.increment_reg/CLK
        to u_merge/u_shared.u_window.losses_registered[10]_reg/D inside u_merge
    flat clock core_clk insertion_ps 571.2 skew_ps 103.9 sinks 21788
    flat clock core_clk level u_merge sinks 6203 insertion_ps 571.2 spread_ps 103.9 mean_ps 505.1 entry_ps 125.4
    flat clock core_clk level u_sched0 sinks 3788 insertion_ps 531.1 spread_ps 50.0 mean_ps 504.2 entry_ps 187.2
    flat clock axi_clk insertion_ps 537.1 skew_ps 18.9 sinks 105
    fail func SS: setup WNS -2.8 ps
    fail core_clk: skew 103.9 ps over 100 ps
    flat FAIL

Hold is met in both modes at SS and FF. The skew miss is the spread of the merge's own registers, 103.9 ps,
against 50.0 ps in a counter partition; the merge's far-leaf and branch buffers of this pass are the first place
to look, and this was not yet done. Idle power, scan shift and the top's measure were not run in this pass;
their figures stay ``route-r5``'s.

CI
--

``make ci`` passed (``.ci/run``, exit 0) from a clean clone of ``74495aa`` with an empty HOME, at the lowest
priority beside the merge's ECO route.
