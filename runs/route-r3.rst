route-r3: the top on the partitions' final views, with its supply rail and partition clock pins mended
========================================================================================================

The third pass lays out the top again, now on the final views of both partitions (the Makefile's default), with
two fixes that the reports of run ``route-r2`` called for. The partitions keep their ``route-r2`` layouts. The RTL
is that of ``329af9a``, and the flow that of ``c85d45e``, at 4 threads and 8 for detailed routing.

Supply rail along the south strip
---------------------------------

The VSS drop of 2.72% in ``route-r2`` came from a single rail. Along the top of the south strip's last row
(y = 18.9 um) pdngen had put via stacks to M7 only in the channels, because the rail lay exactly on the edge of
the 0.54 um halo round the partitions, and the cells of that row, a clock leaf buffer among them, fed their
current along the M2 rail to the nearest channel::

    VSS rail y (um)    18.36   18.90   19.44 (channels only)
    stacks to M7          68       9       8
    worst drop (mV)      0.5    19.1     0.4

With a halo of 0.5 um the tapcell step cuts the same rows, and that rail has 69 stacks. Sign-off now reads a worst
drop of 0.34% on VDD and 0.35% on VSS.

Partition clock pins
--------------------

The tree builder leaves the wire from a leaf buffer to a hardened partition's clock pin unbuffered. In
``route-r2`` one BUFx8 at x = 222 um drove the clock pins of ``u_sched1``, ``u_merge`` and ``u_sched3`` (124, 39
and 116 um away), and sign-off's timing reports show 354 ps of slew at ``u_sched3/clk`` and 185 ps at
``u_merge/clk``. Sign-off's clock slew check (60 ps) does not cover a hardened block's pin, and the views take
the slew into their arcs, so no check failed. Flat timing, however, counted the slow edge into the partition's own
tree: 382 ps inside ``u_sched3``, against 321 ps in the partition's own run.

The cts stage now buffers these pins itself. Each pin named in ``clock_macro_pins`` gets a BUFx12 beside it and a
repeater every 50 um back towards its driver::

    clock pin u_sched0/clk 8.8 um from its driver, 1 buffers
    clock pin u_sched1/clk 124.3 um from its driver, 3 buffers
    clock pin u_merge/clk 39.2 um from its driver, 1 buffers
    clock pin u_sched2/clk 24.2 um from its driver, 1 buffers
    clock pin u_sched3/clk 115.9 um from its driver, 3 buffers

At placement the pins then see 21 to 23 ps of slew. Two other ways failed first and are not in the flow:
``-macro_clustering_size 1`` stopped the tree builder with a segmentation fault in ``writeClockNetsToDb``, after
it had clustered 11 sinks into none, and ``-macro_clustering_max_diameter 40`` left the tree as it was. Both
partitions' ``9_cts.odb`` came out byte for byte the same when make reran their cts stage on each version of the
script, so their later stages were not rerun.

A hold margin of 30 ps, tried against the 22.8 ps that flat timing lost at FF on paths into ``u_sched3``, ran the
hold repair out of buffers (2,066 inserted, RSZ-0060) and was dropped. The margin stays at 10 ps.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - cts
     - -20.4
     -
     - 9 clock pin buffers, 19 buffers at axi_clk's root
   * - hold (SS and FF)
     - -18.1
     - +8.5
     - 706 hold buffers
   * - global route
     - -28.9
     - +9.7
     - -103 before repair; no overflow, M2 16.5%, M7 10.3%
   * - detailed route
     -
     -
     - 2,548, 451, 391, 17, 7, 7, 1, 1, 0 violations (about 45 minutes)
   * - ECO, extracted
     - -17.4
     - -2.7
     - 6 hold buffers; 226, 223, 223, 1, 0 violations
   * - final
     - -17.8
     - +22.3
     - the flow's own extraction at SS

The one setup miss left is ``trace_ready`` into the merge's pin. The port's input delay (356 ps) counts from the
mean arrival at the top's registers, 595 ps, while the merge's pin is reached at 166 ps and the merge's view asks
for the signal 70.9 ps ahead of that edge. In flat timing the merge's registers reach their mean at 541 ps, 53 ps
before the top's, and the top's wire and port buffer (25 ps) cannot make that up. A later clock at the merge's
pin, or a budget that counts from the merge's registers, would close it.

Sign-off
--------

The whole run on the top (``signoff run signoff/crux_pmu.toml -j 9 --record``, configuration of ``c85d45e``,
about 55 min) ended in SIGNOFF FAIL with 24 checks passed::

    FAIL  electrical   7 of 13 items passed, 108 s
            fail slew/func/SS: 6 pins over; worst place1388/A 0.4249 ns (at most 0.32), place1363/A 0.4155 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst place1388/A 0.3484 ns (at most 0.32), place1363/A 0.3324 ns (at most 0.32)
    FAIL  slack        29 of 31 items passed, 109 s
            fail pending/hold/*/FF: nothing fails under the pending row crux_pmu:slack:hold/*/FF: remove the row
            fail setup/func/SS: -0.019324 ns (at least 0), trace_ready to u_merge/trace_ready; 1 of 2806 endpoints miss
    FAIL  ir           2 of 3 items passed, 1308 s
            pass drop/VDD: 0.33557 % (at most 2), 2.35 mV at delaybuf_7_core_clk (38.664, 16.47)
            pass drop/VSS: 0.35229 % (at most 2), 2.47 mV at clkbuf_3_1__f_clk_regs (86.238, 13.5)
            fail pending/drop/VSS: nothing fails under the pending row crux_pmu:ir:drop/VSS: remove the row
    PASS  drc          3 of 3 items passed, 3300 s
    OPEN  levels       0 of 2 items passed, 0 s
            fail crux_sched: no run of its own has judged this GDS
    SIGNOFF FAIL crux_pmu-base (not signed off): 24 passed; failed: ir, slack, electrical; open: gatesim, levels

Hold now passes at every corner (+3.8 ps), and so does the VSS drop, so two rows of the pending list no longer
failed and the run failed them as stale. They were removed after the run, and the setup row updated. The slew
misses are new. They lie on the register bus (``reg_wdata[15]`` and ``reg_addr[1]``), which one INVx3 each drives
about 150 um along the south strip to the partitions' pins. The placement estimates saw no miss on them, and the
ECO repairs only timing. Lock, structure, crossings, clocks, routing, lvs, equiv, rtl, sdc, constrained,
exceptions, macros, bench, coverage, mutants and power passed, and the DRC read no violation in 119 windows
(55,791 markers in the rules that stock blocks break too). The top has 4,359 placed cells of its own (4,591 in
``route-r2``), 572 um2.

The level check found no run of the partitions' own for their GDS, because this run read a second build folder
that held the partitions' databases but not their sign-off reports. The partitions' ``route-r2`` runs were
copied there, since they judged the same GDS files. A run of levels, power, slack and electrical alone (``--only``,
with ``--record``, so no sign-off) then read levels as open on the partitions' FAIL verdicts, slack and electrical
as open on the updated list, and power as 69.8 mW with the partitions' own runs counted in. The whole run had
recorded 1.39 mW, the top's own cells alone.


Own checks
----------

All on the final netlists, databases and parasitics of this run, with the partitions' of ``route-r2``.

``tests/scan_shift`` passed every chain (22 in each partition, 118 at the top through the partitions'
netlists). ``flow/measure.py`` read an SLVT share of 5.12% for the top's own cells and 9.44% over the design, and
11.664 um for each channel.

``flow/flat_timing.py`` failed, with the hold across the levels much improved and the skew worse::

    flat func SS setup_wns_ps -119.8 setup_tns_ps -19032.2
    flat func SS hold paths inside 40618 violating 1 worst_ps -1.7 crossing 3568 violating 7 worst_ps -16.0
    flat func FF hold paths inside 40618 violating 7 worst_ps -10.9 crossing 3568 violating 90 worst_ps -8.6
    flat clock core_clk insertion_ps 627.7 skew_ps 109.7 sinks 21351
    flat clock core_clk level u_merge sinks 5962 insertion_ps 571.8 mean_ps 540.7 entry_ps 187.4 tree_ps 384.5
    flat clock core_clk level u_sched0 sinks 3739 insertion_ps 616.6 mean_ps 593.2 entry_ps 276.5 tree_ps 340.1
    flat clock core_clk split trunk_ps 276.5 entry_skew_ps 89.1 tree_ps 384.5 partition_spread_ps 53.8 top_offset_ps 27.1
    fail core_clk: insertion 627.7 ps over 595 ps
    fail core_clk: skew 109.7 ps over 100 ps

The counter partitions' own trees now take 340 ps, as in their own runs, against 382 ps behind the slow edges of
``route-r2``. The worst crossing hold at FF went from -22.8 to -8.6 ps. The skew grew because the merge's pin is
reached 89 ps before ``u_sched0``'s, and the insertion is still set by the top's own registers, which follow the
partitions to 628 ps. The SS hold misses are scan-in paths from the top's ports into ``u_sched0``.

``tests/power`` read 14.70% of full load (14.62% in ``route-r2``): the partitions' figures are unchanged, and the
top's own cells draw 1.14 of 1.83 mW, the nine clock pin buffers among them::

    power crux_pmu 1.1354 1.8277 62.12
    power total 6.7566 45.9499 14.70
    power FAIL total 14.70

CI (``make ci``) passed from a clean clone with an empty HOME at ``c85d45e`` in 19 min 51 s.


Not run
-------

The partitions were not laid out again, so their whole runs of ``route-r2`` stand, and the top's level check
fails on them. The gate-level fix for the partitions' protocol checks, and the setup repair of the merge's compare
path, wait for their next layout pass.
