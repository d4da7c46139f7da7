route-r8: timing views with on-chip variation, the base top on the merge's final views, and the final revision
===============================================================================================================

The eighth pass takes ``route-r7``'s open items: the flat setup miss of 1.3 ps on a crossing into the merge, the
top's sign-off run, which had not yet given a verdict on the merge's final views, and the final revision's merge
and top, which had not been laid out. It ran on the same 15-core machine with 48 GB, with 4 threads a stage and 8
for detailed routing, the RTL of ``de8aac1`` unchanged.

Changes
-------

Timing views with on-chip variation (``e977e70``). The flat miss of ``route-r7`` ran from ``u_sched3/rec_valid_reg``
to the enable of the merge entry gate ``g_source[3].u_input.g_entry[0].u_gate.u_cell``. The top's own sign-off
read at least +25 ps on that crossing, since its worst path anywhere was +25.2 ps, and flat timing read -1.3 ps. A
trial wrote the merge's SS view of ``route-r7`` twice, once from the functional constraints and once from a copy
without their ``set_timing_derate`` lines: the two Liberty files were the same in all 1,441 arcs. So
``write_timing_model`` leaves the derates out. The top derates a view's clock-to-output arcs as cell delays, which
covers the launching partition, but it never derates a view's setup and hold arcs, so the capturing partition's
own data path (late) and clock path (early) were timed at their plain delays. On that crossing this is about
5% of the merge's 192 ps from its pin to the gate's enable and 5% of the 207 ps of clock from its pin to the gate.

``flow/views.tcl`` now takes each input's required time at the pin twice after writing the model, with the
derates and after ``unset_timing_derate``, and moves the input's setup arc by the drop and its hold arc by the
rise, rise and fall apart. The required time is the port's slack plus the pin's arrival for setup and the
arrival less the slack for hold, so it does not depend on the input delay or the reference pin that the budgets
count from. The clock-to-output arcs are left as written. The script stops if a check arc has no timed path or if
it finds no arc to move; given constraints with no clock it stopped with ``views: no check arc found to move``.
In the counter partition's views at SS the setup arcs moved by 14.0 to 26.8 ps and the hold arcs by 17.1 to
22.7 ps (8.5 to 15.4 and 10.1 to 13.2 ps at FF), 1,098 arcs in each view; in the merge's, 2,502 arcs, and the
failing crossing's arc at ``src3_valid`` (data falling) from 27.8 to 46.8 ps. A first answer, a top setup margin
of 35 ps in place of 10 (``119e4e7``), was withdrawn in the same commit as the views' change, since the top now
sees the crossing as flat timing does.

Both revisions in ``make signoff`` (``b72ead9``). The target now builds and judges both revisions: the base's
partitions are floorplanned first, since a final floorplan is checked against the base's pins; then the base and
the final's partitions run side by side; a level's whole sign-off run starts as soon as its GDS exists, and the
top's after its partitions' runs; each run's exit status is kept in ``build/REV/verdicts``, so that one failure
stops no other run; then the own checks of each revision, ``make compare`` and the hand-off views of both. Since
an OPEN or PARTIAL run exits 0 as a PASS does, the verdict word is kept instead (``6ba2237``), and anything but
SIGNOFF PASS fails the target. The whole target has not been run yet.

The final top's sign-off configuration (``signoff/crux_pmu.final.toml``) now names its own database, GDS and the
partitions' final-revision views, with a ``[frozen]`` table that keeps the base top's pins, pin order and outline.
The supply feed points moved to ``signoff/crux_pmu.toml``, which both revisions read.

The ECO script's refactor of ``route-r7`` (``5cbe575``) made make run the eco stage of every level again. The base
counter partition and the base merge wrote the same databases as in ``route-r7`` (the merge's ECO swapped 155
cells for setup and 43 for hold, resized 2 drivers and rerouted 82 nets, as before), so their GDS and their sign-off
runs of ``route-r7`` stand. The final counter partition's ECO swapped 8 cells for setup and 4 for hold, resized one driver,
buffered one net and rerouted 5 nets, and wrote the same DEF and GDS as in ``route-r7``.

Partitions, base revision
-------------------------

Unchanged from ``route-r7``: the counter partition (SIGNOFF PASS, 28 checks, setup +23.4 ps, hold +3.7 ps) and
the merge (SIGNOFF PASS, 28 checks, setup +2.7 ps, hold +2.2 ps), whose GDS files kept their hashes through this
pass's eco stages. Their views were written again with ``flow/views.tcl`` of ``e977e70``. The merge's final view
puts its registers 349.5 ps behind its pin.

Top, base revision
------------------

Laid out from its floorplan on both partitions' final views of this pass (``make gds-crux_pmu`` at ``e977e70``),
beside the final merge's detailed route, in 28 minutes from floorplan to GDS. Its trunk, from the views' register
latencies::

    clock trunk round 2 u_sched0/clk pin 181.9 ps, registers behind it 472.9 ps
    clock trunk round 2 u_sched1/clk pin 177.1 ps, registers behind it 468.1 ps
    clock trunk round 2 u_sched2/clk pin 176.3 ps, registers behind it 467.3 ps
    clock trunk round 2 u_sched3/clk pin 180.5 ps, registers behind it 471.5 ps
    clock trunk round 2 u_merge/clk pin 117.4 ps, registers behind it 466.9 ps
    clock trunk round 2 top registers 480.5 ps, target 472.9 ps

The hold stage inserted 1,243 hold buffers (653 in ``route-r7``): with the views' hold arcs now carrying the
partitions' own variation, every crossing into a partition asks about 20 ps more hold at SS. The global route had
no overflow and read setup -88.7 ps on its estimate before its repair and -1.7 ps after; detailed routing took
18 minutes (2,496, 257, 175 and on to 0 violations), 206,860 um of wire.

The first ECO read +27.6 ps and -3.0 ps at FF on the extracted wires, swapped 10 cells to slower flavours and
read 0.0 ps, found no candidate on the last path (the reset input into ``u_core_reset.stage[1]_reg``) and wrote
the database without a route. Its whole sign-off run ended::

    FAIL  slack        28 of 30 items passed, 58 s
            fail hold/func/FF: -0.002188 ns (at least 0), rst_n to u_core_reset.stage[1]_reg/D; 1 of 2806 endpoints miss, by 0.002188 ns in all
    SIGNOFF FAIL crux_pmu-base (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The ECO now counts hold as met only with its repair's 2 ps margin (``e877809``). Run again, it made the same 10
swaps, then inserted one hold buffer, rerouted 2 nets to 0 violations, and the counter partition's and the merge's
eco stages wrote their databases unchanged. The second whole run (``signoff run signoff/crux_pmu.toml -D
variant=base -j 8 --record``, 27 minutes, the final merge's route beside it) ended::

    SIGNOFF PASS crux_pmu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +27.6 ps at SS, hold +0.04 ps at FF (+22.5 ps at SS), clock latency 505.6 ps, skew 33.0 ps,
port skew 15.9 ps, clock slew 45.9 ps, IR drop 0.64%, DRC clean, gate-level runs 24 of 24, mutants 27 of 30,
8,524 placed cells of its own (1,334 logic, 538 flops, 198 clock cells, 1,244 hold buffers, 1,260 port buffers and
3,950 other repair buffers), wire 206,849 um. With this run every level of the base revision has passed its
whole sign-off run on the GDS that it judges.

Own checks, base revision
-------------------------

``make own-checks`` on the base revision as signed off above (the measures, scan shift, the four-state reset
simulation, ``LOST`` saturation, flat timing and idle power), with no failure in its log:

- Flat timing (``flow/flat_timing.py``, both netlists and every copy's parasitics): FLAT PASS. Setup +4.3 ps at
  SS, inside the merge (``u_shared.counts[1011]_reg`` to ``u_shared.u_window.losses_registered[21]_reg``, the
  merge's own binding path); the worst crossing +21.4 ps, where ``route-r7`` read -1.3 ps from
  ``u_sched3/rec_valid_reg`` to a merge entry gate. Hold +2.2 ps at FF inside the merge, crossings +18.7 ps at FF
  and +34.6 ps at SS. core_clk insertion 551.7 ps (limit 595) and skew 81.3 ps (limit 100); axi_clk 542.8 ps and
  11.7 ps. The split against the specification's shares is reported and not judged: entry skew 57.9 ps
  (share 20), partition tree 426.0 ps (395) and partition spread 77.1 ps (60), all from the merge, whose pin the
  trunk reaches 55 ps before the counter partitions' so that its later registers meet theirs.
- Floorplan and cell measures (``flow/measure.py``): 340.848 x 169.290 um, 2.013:1, channels 11.664 um;
  utilization 50.33% (counter partition) and 52.29% (merge); SLVT share 8.41%, 15.86%, 8.32% (the top's own
  cells) and 10.58% over the whole design.
- Scan shift through every chain of the final netlists: 22 chains of 172 flops (counter partition), 22 of 281
  or 282 (merge) and 118 at the top, 0 wrong bits.
- Four-state reset simulation, RTL and netlists: pass. ``LOST`` saturation: pass.
- Idle power: 4.671 of 45.370 mW at full load, 10.30% against 14% (10.20% in ``route-r7``).

CI (``.ci/run`` from a clean clone of ``4c71a9d`` with an empty HOME): passed in 13 min 18 s.

Counter partition, final revision
---------------------------------

Its eco stage ran again each time the ECO script changed. Up to ``6ae4867`` it wrote the same DEF and GDS as in
``route-r7`` (SIGNOFF PASS, 29 checks, setup +16.4 ps, hold +2.4 ps). With ``729dc11`` it found 5 port paths
under the 15 ps margin after its route and swapped 12 cells on them (setup +15.1 ps, hold +2.3 ps on its own
extraction), so its GDS changed and it was judged again (below).

Merge, final revision
---------------------

Laid out from synthesis (``make gds-crux_merge REV=final`` at ``84f4113``, with its floorplan checked against the
base's pins), beside the base top's layout and sign-off runs::

    stage                     setup (ps)   hold (ps)   notes
    repair                    +20.9
    cts                       +9.9
    hold                      +14.1        +8.3        5,430 hold buffers (base, route-r7: 4,753)
    global route, before      -29.4
    global route, after       +0.7         +6.9        no overflow; M2 at 52.9% of its capacity, all layers 45.5%
    detailed route                                     1 h 52 min, 19,146, 4,099, 3,507, 404, 111, 51, 7, 7 and 0 violations

The merge's route took 1 h 52 min (``route-r7``'s base merge 2 h 15 min), with the base top's layout and
sign-off and a CI run beside it.

ECO, first form (the script of ``e877809``): the extracted wires read -40.1 ps and -9.0 ps; 272 cells were
swapped faster on 51 paths and 22 slower on hold paths, to -6.3 ps and -0.4 ps; the routed repair resized one
driver and buffered one net, rerouted 43 nets to 0 violations in 12 minutes, and the finish stage's extraction
read setup -4.1 ps.

ECO, second form (``6ae4867``): the routed result is extracted in a session of its own and, where it misses setup,
the swap rounds run once more; 10 cells on 2 paths and 1 hold swap took it to +4.8 ps and +2.0 ps on that
extraction, and the finish stage read +1.4 ps. The whole sign-off run (``signoff run signoff/crux_merge.toml -D
variant=final -j 8 --record``) ended::

    PASS  frozen       3 of 3 items passed, 87 s
    FAIL  slack        35 of 36 items passed, 90 s
            fail setup/func/SS: -0.010992 ns (at least 0), src0_valid to bound[6]_reg/D; 5 of 12713 endpoints miss, by 0.02338 ns in all
    SIGNOFF FAIL crux_merge-final (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The same path read +1.4 ps in a flow session on the same database. The input delay of ``src0_valid`` counts from
the register nearest the mean clock arrival (``at_mean_arrival``), and the two sessions chose different registers:
the flow's ``u_shared.g_counter[16].u_counter.interval[13]_reg``, clocked 389.6 ps late at SS, and sign-off's
``bound[189]_reg``, clocked 402.0 ps late. Among 6,200 registers spread over 77 ps, the nearest to the mean
turns on fractions of a picosecond between two extractions, and registers with the same mean arrival differ by
more than 10 ps in their late arrival. In a flow session, eight port paths of the final merge were under 15 ps and
fourteen of the base merge's (the worst +2.1 ps), which sign-off passed at +2.7 ps with its own choice.

ECO, third form (``729dc11``): after the route, the paths from the input ports and to the output ports are also
swapped to a 15 ps margin. The extracted route read -4.1 ps and +1.6 ps; 3 port paths were under the margin, and
26 cells on 5 paths and 1 hold swap took it to +4.8 ps and +2.0 ps; the finish stage read +4.8 ps. In a flow
session loading SS alone, the port paths then read +11.2 ps and more. The whole sign-off run ended::

    FAIL  slack        35 of 36 items passed, 98 s
            fail setup/func/SS: -0.00117 ns (at least 0), src0_valid to g_source[0].u_input.g_entry[2].u_gate.u_cell/ENA; 2 of 12713 endpoints miss, by 0.001526 ns in all

The final counter partition's whole run on its new GDS (``signoff run signoff/crux_sched.toml -D variant=final -j 6
--record``, 12 minutes) ended::

    SIGNOFF PASS crux_sched-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +18.9 ps (``route-r7``: +16.4 ps), hold +2.3 ps, clock latency 337.7 ps, skew 49.3 ps, port skew
27.4 ps, clock slew 43.4 ps, IR drop 0.20%, DRC clean, 25,126 placed cells, wire 180,270 um, 13.26 mW. The frozen
check held its pins, pin order and outline to the base's.

Every cell on that path is already of the fastest flavour: the input's buffer ``place5065`` (BUFx6f) drives 54
loads (59 fF), and the AND gate behind it takes 139 ps with its wire. Swaps cannot mend it; resizing or splitting
that net in the ECO's routed repair is the next step, and it was not tried in this pass. After three ECO forms the
miss stands in ``signoff/pending`` with its figure and cause, and a third whole run with that row
(``-j 6``) ended::

    SIGNOFF OPEN crux_merge-final (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup -1.2 ps at SS (1.5 ps in all over 2 endpoints), hold +2.0 ps, clock latency 375.7 ps, skew
67.1 ps, port skew 31.3 ps, clock slew 43.4 ps, IR drop 0.18%, DRC clean, 42,705 placed cells (25,579 logic, 6,234
flops, 1,514 clock cells, 5,431 hold buffers, 818 port buffers, 3,129 other repair buffers), wire 388,634 um,
14.54 mW. The frozen check held its pins, pin order and outline to the base's, and ``make compare-crux_merge``
found the base's 2 SRAMs in the same places and orientations and the same 18,595 VDD and 18,652 VSS shapes.

Top, final revision
-------------------

Laid out from its floorplan, checked against the base top's pins, on both partitions' final-revision views of
``729dc11`` (``make gds-crux_pmu REV=final``), in 25 minutes from floorplan to GDS. The views put the counter
partition's registers 305.4 ps and the merge's 342.6 ps behind their pins at SS. Its trunk::

    clock trunk round 2 u_sched0/clk pin 183.0 ps, registers behind it 488.4 ps
    clock trunk round 2 u_sched1/clk pin 177.5 ps, registers behind it 482.9 ps
    clock trunk round 2 u_sched2/clk pin 176.9 ps, registers behind it 482.3 ps
    clock trunk round 2 u_sched3/clk pin 181.1 ps, registers behind it 486.5 ps
    clock trunk round 2 u_merge/clk pin 136.6 ps, registers behind it 479.2 ps
    clock trunk round 2 top registers 495.7 ps, target 488.4 ps

The hold stage inserted 920 hold buffers (+22.4 ps and +8.9 ps after it). The global route had no overflow and
read -105.6 ps on its estimate before its repair and -5.8 ps after. Detailed routing took 17 minutes and ended at
0 violations after 19 iterations, the last eight of them on one stubborn violation. The ECO read +16.2 ps and
+1.9 ps at FF, swapped one cell to a slower flavour and wrote the database without a route (+16.2 ps, +2.5 ps).
``make compare-crux_pmu``: the five partitions in the same places and orientations, and the same 43,274 VDD and
43,630 VSS shapes as the base top.

Its whole sign-off run (``signoff run signoff/crux_pmu.toml -D variant=final -j 8 --record``, 29 minutes, after the
merge's OPEN run) ended::

    OPEN  levels
            fail crux_merge: build/signoff/crux_merge-final/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN crux_pmu-final (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The layout picture is ``doc/img/crux_pmu_final_routed.png`` (``flow/picture.py`` on the three final databases of
this pass). Every other check passed, the frozen check among them (the base top's pins, pin order and outline). Its figures:
setup +16.2 ps, hold +4.8 ps, clock latency 529.7 ps, skew 22.4 ps, port skew 11.5 ps, clock slew 31.4 ps, IR
drop 0.64%, DRC clean, LVS clean, gate-level runs 24 of 24, mutants 26 of 30, 8,261 placed cells of its own (1,347
logic, 538 flops, 200 clock cells, 920 hold buffers, 1,260 port buffers, 3,996 other repair buffers), wire
210,477 um.

Own checks, final revision
--------------------------

``make own-checks REV=final`` on the final revision as judged above, with no failure in its log:

- Flat timing: FLAT PASS. Setup +4.8 ps at SS inside the merge (``u_shared.u_window.offset[0]_reg`` to a counter's
  configuration gate); the worst crossing +6.0 ps (``u_sched3/rec_data[100]_reg`` to the merge's
  ``bound[164]_reg``). The input port path that the merge's own run misses by 1.2 ps is met across the levels,
  since its real launching register is a counter partition's, not the reference register of the merge's budget.
  Hold +2.0 ps at FF inside the merge, crossings +23.6 ps at FF. core_clk insertion 557.8 ps and skew 70.3 ps;
  axi_clk 567.5 ps and 18.9 ps. Split, reported and not judged: trunk 187.1 ps, entry skew 43.8 ps, partition tree
  414.5 ps, partition spread 70.3 ps, top offset 9.4 ps.
- Measures: utilization 54.50% (counter partition, specification 55%) and 53.86% (merge; the plan's 56% assumed
  more logic than the final adds); SLVT 9.31%, 10.27%, 9.55% (the top's own cells) and 9.59% over the design;
  outline 340.848 x 169.290 um, 2.013:1, channels 11.664 um.
- Scan shift: 22 chains of up to 186 flops (counter partition), 22 of up to 284 (merge) and 118 at the top (its
  own up to 73), 0 wrong bits.
- Four-state reset simulation, RTL and netlists: pass. ``LOST`` saturation: pass.
- Idle power: 5.053 of 47.350 mW at full load, 10.67% against 14%.
- ``make compare``: pass at all three levels.
- ``make handoff REV=final``: 12 files at each level. The partitions' pin files are the same as the base's; the
  counter partition's abstracts differ in their threshold-voltage layer obstructions, which reach 0.011 um
  further west in the final.

Summary
-------

Base revision: SIGNOFF PASS at every level (the partitions in ``route-r7``, the top in this pass), and every own
check passes. Final revision: the counter partition SIGNOFF PASS, the merge SIGNOFF OPEN on one setup miss of
1.2 ps at an input port's budget (pending, after three ECO forms), and the top SIGNOFF OPEN on its levels check
alone, which reads the merge's OPEN; every own check passes, flat timing among them. The base levels were laid
out by the flow up to ``e877809``; the ECO changed after them (``6ae4867``, ``729dc11``), so a rebuild at the last
commit would run their eco stages again and may swap cells on the base merge's port paths. The release run, one
``make signoff`` of both revisions from a clean checkout, was not made in this pass.
