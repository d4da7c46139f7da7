route-r1: first pass through clock tree and routing
===================================================

The first run of the new stages (clock tree, hold repair, global and detailed route, ECO, fill, GDS and the
partitions' views), with ``make route-LEVEL`` at 4 threads and detailed routing at 8. It took several starts,
and each stopped on something that the next commit fixed. The RTL is that of commit ``109bd53``.

Trial tree on the previous RTL
------------------------------

A trial clock tree on the placed ``crux_sched`` of run ``place-c12`` put its registers at 284 to 386 ps (99 ps
of skew by ``report_clock_skew`` at SS with the derates). Every one of the 400 worst setup paths then started at
``reg_enable``, down to -294 ps at the record path's clock gates, whose clock pins sit about 200 ps up the
tree::

    u_buffer.u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  938.05 1232.01 -293.95 (VIOLATED)
    u_sample.u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  998.42 1235.96 -237.54 (VIOLATED)
    u_out.u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1021.85 1232.21 -210.36 (VIOLATED)

So the enable is now registered at each partition's edge (commit ``2e9d642``). On the merge the same effect hit
the gate above the 128 leave-data flops, whose enable was the pop out of the five-way compare (-213 ps), and that
gate now takes its enable from registers (``6c9fa7a``).

Gated branches
--------------

The tree builder balances gated branches by depth only. In the merge the leave-data and staging branches reached
their flops at 322 and 325 ps against about 360 ps elsewhere, while a small branch behind four padding buffers
reached them at 414 ps. The cts stage now puts a buffer at the output of every gate whose branch is more than
15 ps early, up to four rounds. Skew by ``report_clock_skew`` went from 99 to 87 ps in ``crux_sched`` and from 126
to 101 ps in ``crux_merge``. Late branches are not mended, and the merge's worst path still starts in one::

    g_source[0].u_input.read_pointer[1]_reg/CLK   launch clock 414.6 ps
    leave_data[80]_reg/CLK                        capture clock 334.5 ps
    slack -65.2 ps (22 levels through the compare)

Repair
------

With SS and FF loaded together, ``repair_timing -setup`` on the merge made no move in 30 minutes. A trial with SS
alone made 110 moves in 3 minutes, so setup is repaired at SS at the end of the cts stage and hold in a stage of
its own at both corners. Even so setup repair ran 40 minutes on the merge without ending, and it is now bounded.
After it, an incremental global route on the merge ended in congestion (``GRT-0116``) where the first route had
no overflow, so global route now routes again in full after its repair.

Results
-------

Flow of commit ``93c91eb`` (``make route-LEVEL``, 4 threads, detailed route 8), figures at SS with the derates
from the stage logs::

    crux_sched  cts: setup +6.1 ps   hold: 2,377 buffers, +8.2 ps   global route: setup -26.4 ps, hold +11.5 ps
    crux_merge  cts: setup -40.6 ps  hold: 5,157 buffers, +6.9 ps   global route: setup -128.5 ps, hold +11.3 ps

.. list-table::
   :header-rows: 1

   * - level
     - skew after the tree (ps)
     - global route usage, M2 / M3
     - overflow
     - detailed route violations after iteration 0, 1, 2, 3
   * - ``crux_sched``
     - 87 (295 to 381)
     - 43% / 48%
     - 0
     - 9,182, 1,628, 1,180, 17, then 7 and 0
   * - ``crux_merge``
     - 101 (320 to 421)
     - 51% / 61%
     - 0
     - 19,239, then stopped

The merge's first iteration took 37 minutes at 8 threads, with the counter partition routing beside it::

    [INFO DRT-0199]   Number of violations = 19239.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      161    480      0   1450      0    453      0    175      0     27
    Short                0   2014     86    768      8    374     17    161      7     41
    eolKeepOut           0   5544      0   1298      0    725      0     84      0      0

At that pace its route would not have ended in this session, so it was stopped, and the counter partition went on
alone. It routed without a violation (154,244 um of wire, 268,332 vias), and extracted at SS and FF it misses by
a little::

    eco slack setup -36.4 ps hold -8.8 ps
    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    [INFO RSZ-0046] Found 6 endpoints with hold violations.

The first ECO extracted the design in its own session and then routed the repaired nets, and its router
reported 350,363 violations at 30%: extraction had dropped the router's patches from the database in memory.
The ECO now reads a SPEF from a child session. Its second run resized 4 cells and added 6 hold buffers, and its
route came down from 552 violations after the first iteration to 415 after the second, about 13 minutes an
iteration. It was thought stopped at the end of the session, but it ran on and ended with no violation
(see run ``route-r2``). ``doc/img/crux_sched_routed.png`` shows the routed
partition, drawn by ``flow/picture.py`` from ``12_route_detail.odb``. The merge needs less density before it is routed again: its utilization at global route is 54.1%, a point
over the 53% that it is sized for, and its M3 is 61% used against 48% in the counter partition.

Outlines for the limits
-----------------------

Utilization at global route, with the clock tree, hold buffers and repair in place (``flow/measure.py`` on
``11_route_global.odb``): ``crux_sched`` 49.9%, ``crux_merge`` 54.1%. The ECO and fill that follow add little to
it. Keeping the partitions' common height (133.11 um, 489 rows) and widths in steps of 0.432 um, the
specification's utilization gives these outlines:

.. list-table::
   :header-rows: 1

   * - level
     - cell area (um2)
     - sized for
     - die (um)
     - die area (um2)
     - base at
     - final revision expected at
   * - ``crux_sched``
     - 3,389
     - 51%
     - 55.728 x 133.11
     - 7,418
     - 50.7%
     - 53.4% (synthesis 5.3% larger)
   * - ``crux_merge``
     - 5,957
     - 53%
     - 90.288 x 133.11
     - 12,018
     - 53.0%
     - 53.4% (synthesis 0.8% larger)
   * - ``crux_pmu``
     -
     -
     - 364.176 x 156.60
     - 57,030
     -
     -

The final revision does not reach the 55% and 56% that the specification expects in these outlines, because its
growth is smaller than the 8% planned (synthesis of both revisions at commit ``109bd53``). The top's width follows
from four counter partitions, the merge, four 11.664 um channels and 2.16 um margins.

Idle power on stand-ins
-----------------------

``tests/power/idle_power.py`` on the RTL of ``109bd53``, with the partitions' netlists and placement parasitics
from their global-route databases (clock trees in place) and the top's synthesized netlist, at TT::

    power crux_sched 4.3539 33.6503 12.94
    power crux_merge 1.4073 10.6918 13.16
    power crux_pmu 2.1976 2.2628 97.12
    power total 7.9588 46.6049 17.08
    power FAIL total 17.08

(idle mW, full mW, ratio %). The first measurement, on the placed netlists before the front-end and top gates,
read 47.8%. The top's own cells draw the same in both windows, because neither window uses the register bus and
the timestamp runs in both.

Own checks on the routed counter partition
------------------------------------------

On a netlist written from ``crux_sched``'s ``12_route_detail.odb`` (before the ECO), the scan shift simulation
passed every chain, through the clock tree and the hold buffers, and ``flow/measure.py`` read the same
utilization as at global route::

    crux_sched chain 21 clock clk length 170 inversions 170 compared 1022 wrong 0 unknown 0 first -1 pass
    crux_sched gates 48 failed 0 pass
    crux_sched summary: 22 chains simulated over 1193 shift cycles, pass
    measure crux_sched utilization_pct 49.87 51 pass
    measure crux_sched slvt_share_pct 9.21 <=35 pass

Sign-off's timing and layout groups on the routed counter partition
--------------------------------------------------------------------

``signoff run --only timing,layout`` on ``crux_sched``'s ``12_route_detail.odb`` (before the ECO), through a
scratch configuration that differs from ``signoff/crux_sched.toml`` only in naming that database and no GDS. It
is not a whole run: function, logic, DRC and LVS were left out. Its verdict was SIGNOFF FAIL::

    FAIL  electrical   11 of 13 items passed, 158 s
            fail slew/func/FF: 19 pins over; worst _28479_/B 0.3296 ns (at most 0.32), _28480_/A2 0.3295 ns (at most 0.32)
    FAIL  slack        29 of 36 items passed, 160 s
            fail setup/func/SS: -0.036415 ns (at least 0), u_window.offset[2]_reg/QN to counts[86]_reg/D; 12 of 7665 endpoints miss, by 0.1348 ns in all
            fail hold/func/FF: -0.004644 ns (at least 0), scan_in[1] to rec_data[21]_reg/SI; 2 of 7665 endpoints miss, by 0.005951 ns in all
    PASS  routing      6 of 6 items passed, 218 s
    PASS  clocks       10 of 10 items passed, 350 s
    PASS  ir           2 of 2 items passed, 426 s
    SIGNOFF FAIL crux_sched-routed (not signed off): 12 passed; failed: slack, electrical; not applicable: antenna

Placement, grid, macros, parasitics, corners, exceptions, constrained, sdc and power passed as well. Its figures:
22,693 placed cells, clock latency 321 ps and skew 44 ps by sign-off's measure, port skew 21 ps, 13.5 mW (10.2 mW
of it the two SRAMs' Liberty), static drop 0.27% (1.9 mV) against the partition's 1%. The flow's own extraction
had read the same setup slack (-36.4 ps), so the two agree at this level. The slew misses are 10 ps at FF on
19 pins, which repair at SS alone does not see; the ECO and the hold stage load FF but do not repair slew there.

Not run
-------

The ECO's end, fill, GDS and views of either partition, the whole top, every whole sign-off run, and the own checks on
final netlists (scan shift, flat timing, idle power, measures on the final database). RTL freeze is not declared,
since the merge's compare path and idle power may still call for RTL changes.
