route-r7: far leaf sinks on a copy of their driver, and an ECO that swaps flavours before it reroutes
======================================================================================================

The seventh pass answers ``route-r6``'s open items: the merge's register spread, which made the flat core_clk
skew 103.9 ps against 100, and the merge's ECO route, which went over the whole die for two hours and left 720 of
the router's own violations. It ran on the same 15-core machine with 48 GB, with 4 threads a stage and 8 for
detailed routing, the RTL of ``de8aac1`` unchanged.

Changes
-------

Far leaf sinks (``b8f625a``). ``route-r6`` gave the sinks of a clock leaf that lie farther than
``clock_leaf_reach`` from its driver a BUFx8 behind that driver. In the merge that clocked them about 20 ps after
the rest of their leaf: on ``route-r6``'s final database and extracted wires at SS, the merge's 6,199 registers
spread from 350.2 to 443.3 ps (mean 381.1 ps), and the 36 latest, from 420.9 ps up, were all behind such
buffers, against 420.0 ps for the latest register on an ordinary leaf. Those registers set the top of the flat
core_clk skew. Now each group of far sinks gets a copy of the leaf's driver, on the driver's own input net and
placed halfway between the driver and the sinks' centre, so the far sinks keep the leaf's depth. The clock slew
that the buffers mended in ``route-r5`` and ``route-r6`` stays in the sign-off's clocks check.

ECO by threshold-voltage swaps (``8a91651``). ASAP7's three flavours of a cell share its outline and pins, so a
swap keeps every wire. The ECO now swaps first: the drivers of nets over their electrical limits and every
data-path cell of each path that misses setup go one flavour faster (two rounds at most), and then, on each path
short of hold by the ECO's 2 ps margin, the cell with the most setup slack goes one flavour slower where that
slack exceeds 15 ps. Where that meets setup, hold and the electrical limits and every net keeps its wires, the
database is written with no route. Only what the swaps leave goes to the repair that resizes and buffers, now to
a 5 ps setup margin, and then to the incremental route. Three trials on ``route-r6``'s databases set the form:

- ``repair_timing -sequence vt_swap`` without the global router started stopped OpenROAD in
  ``grt::GlobalRouter::addDirtyNet``; with it started, the router's incremental end removed the wires of every
  net on a swapped cell (2 of 2 nets on one swapped buffer of the final counter partition), so a swap made that
  way needs a route after all. The swaps are made with ``replace_cell`` and the router stopped, and the ECO
  counts the routed nets before and after.
- A swapped cell's nets lose their extracted parasitics to the resizer's own estimate: after 101 swaps on the
  final counter partition, setup read -959 ps. A swap changes no wire, so the extracted parasitics are read
  again after each round; with that, the same trial (forced to swap paths under 25 ps) read +25.2 ps, hold
  +2.5 ps, and all 25,266 routed nets kept their wires.
- On the merge, repair_timing's swaps alone took ``route-r6``'s extracted -27.5 ps to -11.2 ps (35 cells), and
  hold from -8.4 to +0.4 ps (19 cells).

Clock nets' non-default rules off before an ECO route (``8a91651``). A routed database read back and routed
again with nothing changed, one pass at 3 threads: the final counter partition of ``route-r6`` had 132
violations at 30% of the die after 20 minutes with the clock nets' non-default rules in place, and 0 over the
whole die in 10 minutes with the rules taken off; the merge of ``route-r6`` with the rules off also passed at 0.
The clock wires keep the spacing that they were routed with, and sign-off holds every net to the LEF's spacing.
With the rules off, a repair that moves cells still makes the first pass long and dirty: 2,283 violations after
the repair of 19 cells and 54 swaps on ``route-r6``'s merge, and 659 after the forced repair of 208 cells on the
final counter partition. The cause of that was not found; the swaps come first so that an ECO seldom reroutes.

Counter partition, base revision
--------------------------------

Laid out again from its tree stage at ``b8f625a`` (``make route_detail-crux_sched``, then ``make gds-crux_sched
views-crux_sched`` at ``8a91651``)::

    stage                     setup (ps)   hold (ps)   notes
    repair                    +15.8
    cts                       +20.7                    6 groups of far sinks on copies of their driver, 2 branch buffers
    hold                      +9.5         +8.7        2,141 hold buffers (route-r6: 2,285)
    global route, before      -3.7
    global route, repaired    +10.7        +10.5       no overflow; M2 56%, M3 60%, M4 30%, M5 31%, M6 7%
    ECO, extracted            +18.4        +3.7        no electrical violation, passed on unchanged

Detailed routing took 41 min (6,441, 893, 492, 9 and 0 violations). The register spread at SS on the extracted
wires (``make clock-spread-crux_sched``) runs from 302.2 to 345.9 ps, mean 322.3 ps.

The whole sign-off run (``make signoff-crux_sched SIGNOFF_RECORD=--record SIGNOFF_JOBS=4``, with the merge's
route beside it) ended as below. A first run without the record, with the final counter partition's route
beside it, ended ``SIGNOFF PASS crux_sched-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, with the same figures but for the bench's own run time::

    SIGNOFF PASS crux_sched-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +23.4 ps, hold +3.7 ps (FF), clock latency 322.3 ps, skew 43.7 ps, port skew 23.6 ps, clock
slew 48.3 ps, IR drop 0.16%, 22,984 placed cells (14,934 logic, 3,784 flops, 686 clock cells, 2,141 hold
buffers, 459 port buffers and 980 other repair buffers by ``make cells-crux_sched``), wire 156,028 um, power
13.07 mW, mutants
28 of 30. ``flow/measure.py`` reads utilization 50.33% (51% planned) and an SLVT share of 8.41%.

Counter partition, final revision
---------------------------------

Laid out again from its tree stage at ``b8f625a`` beside the base's (``make route_detail-crux_sched REV=final``,
then ``make gds-crux_sched views-crux_sched REV=final`` at ``8a91651``), its floorplan unchanged and held to the
base's pins::

    stage                     setup (ps)   hold (ps)   notes
    repair                    +20.9
    cts                       +20.0                    8 groups of far sinks on copies of their driver, 10 branch buffers
    hold                      +11.4        +7.2        2,843 hold buffers (route-r6: 2,936 in all at sign-off)
    global route, before      -2.9
    global route, repaired    -0.6         -4.3        no overflow; M2 61%, M3 65%, M4 36%, M5 37%, M6 11%
    ECO, extracted            -9.3         -7.9        23 pins over the electrical limits
    ECO, swaps                +12.7        +0.3        8 cells faster for setup, 4 slower for hold, 1 driver faster
    ECO, routed repair                                 1 driver resized and 1 buffer for the 20 pins left, 1 hold buffer

Detailed routing took 1 h 24 min with the merge's and the top's routes beside it (7,783, 899, 583, 16, 2 and 0
violations). The ECO rerouted 5 nets, with the clock nets' non-default rules off, in 8 minutes: 62, 1, 1 and 0
violations, where ``route-r6``'s merge took 2 h over its ECO route and ``route-r5``'s final counter partition
ended at 389. The final database read +10.8 ps of setup at SS on its own extraction.

The whole sign-off run (``make signoff-crux_sched REV=final SIGNOFF_RECORD=--record SIGNOFF_JOBS=4``) ended::

    SIGNOFF PASS crux_sched-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check held the pins, pin order and outline to the base's. Setup +16.4 ps, hold +2.4 ps, clock latency
337.7 ps, skew 49.3 ps, port skew 27.4 ps, clock slew 43.4 ps, IR drop 0.20%, 25,126 placed cells (15,773 logic,
4,076 flops, 789 clock cells, 2,844 hold buffers, 491 port buffers and 1,153 other repair buffers), wire
180,270 um, power 13.26 mW, mutants 28 of 30. ``flow/measure.py`` reads utilization 54.50% (55% planned) and SLVT
9.28%.

Merge, base revision
--------------------

Laid out again from its tree stage at ``b8f625a`` (``make route_detail-crux_merge``, then ``make gds-crux_merge
views-crux_merge`` at ``8a91651``)::

    stage                     setup (ps)   hold (ps)   notes
    repair                    +20.8
    cts                       +20.1                    27 groups of far sinks on copies of their driver, 48 branch buffers
    hold                      +13.5        +8.0        4,747 hold buffers (route-r6: 4,765)
    global route, before      -32.6        +12.5
    global route, repaired    -3.1         -1.3        no overflow; M2 52%, M3 64%, M4 35%, M5 45%, M6 24%
    ECO, extracted            -25.1        -11.6       20 pins over the electrical limits
    ECO, swaps                -21.5        -1.4        5 drivers and 155 cells faster, 43 cells slower
    ECO, routed repair        +5.6 (est.)  +2.1 (est.) 2 drivers and 17 cells resized, 6 hold buffers, 82 nets rerouted

The global route's repair reached +8.0 ps on its estimate, and the detailed placement and second global route
after it left -3.1 ps. The detailed route was stopped once at 80% of its second pass, when the machine ran out of
memory with a merge ECO trial and a second check beside it and the kernel ended the router; its second start
took 2 h 15 min (18,870, 3,727, 2,782, 142, 28, 13, 12, 12 and 0 violations). Part of its log was overwritten by
a second route of the merge that a make of the top started on the same database, which was stopped at once;
the counts above are the first route's.

On the extracted wires, the swaps moved the worst path, ``u_shared.g_counter[10].u_counter.increment_reg`` to
``u_shared.u_window.losses_registered[10]_reg``, by only 3.6 ps: its cells were already of the fastest flavour
after the second round. The counter's increment register sits on a gated branch clocked about 410 ps behind the
pin, and the loss register on the ungated register tree at about 360 ps, so the path gives up about 50 ps of
skew. The routed repair resized 17 cells on it and its neighbours, and the ECO route, with the clock nets'
non-default rules off, went 851, 69, 19, 1, 1 and 0 violations in 17 minutes: the ECO stage took 23 minutes in
all, where ``route-r6``'s took 2 h and left 720. The final database read +2.1 ps of setup at SS on the flow's own
extraction.

``make clock-spread-crux_merge`` on the final database: 6,199 registers from 356.2 to 423.9 ps, mean 380.7 ps
(``route-r6``: 350.2 to 443.3 ps, mean 381.1 ps). The latest are now registers of a counter's configuration
branch on an ordinary leaf, 422.3 to 423.9 ps.

Its first whole sign-off run (``make signoff-crux_merge SIGNOFF_RECORD=--record SIGNOFF_JOBS=4``) failed its
slack check on one item only, the pending row of ``route-r6``'s setup miss, under which nothing failed any more.
It was stopped, the row removed, and a second whole run (``SIGNOFF_JOBS=8``, with the top's run beside it)
ended::

    SIGNOFF PASS crux_merge-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +2.7 ps at SS (``u_shared.counts[1011]_reg`` to ``u_shared.u_window.losses_registered[21]_reg``),
hold +2.2 ps at FF, clock latency 380.7 ps, skew 67.8 ps (``route-r6``: 93.1 ps), port skew 27.8 ps, clock slew
55.9 ps, IR drop 0.26%, DRC clean, 41,218 placed cells (25,322 logic, 6,199 flops, 1,509 clock cells, 4,753 hold
buffers, 809 port buffers and 2,626 other repair buffers by ``make cells-crux_merge``), wire 386,828 um, power
14.60 mW. Mutants: 29 of 30 in the whole draw (2 more proved equivalent) and 19 of 20 in the control draw; the
survivors are bit 29 of the ``LOST`` read and the inverted reset term of the leave registers' gate, as before.
``flow/measure.py`` reads utilization 52.29% (53% planned) and an SLVT share of 15.86%.

Top, base revision
------------------

Laid out from its floorplan on the counter partition's final views of this pass and the merge's global-route
views of this pass (``make gds-crux_pmu crux_merge.views_from=route_global``), beside the merge's detailed route.
Its trunk, from the views' register latencies::

    clock trunk round 1 u_sched1/clk 59.9 ps early, 3 delay buffers
    clock trunk round 1 u_merge/clk 45.2 ps early, 2 delay buffers
    clock trunk round 2 u_sched0/clk pin 182.1 ps, registers behind it 473.1 ps
    clock trunk round 2 u_sched1/clk pin 178.2 ps, registers behind it 469.2 ps
    clock trunk round 2 u_sched2/clk pin 176.3 ps, registers behind it 467.3 ps
    clock trunk round 2 u_sched3/clk pin 180.5 ps, registers behind it 471.5 ps
    clock trunk round 2 u_merge/clk pin 120.0 ps, registers behind it 465.6 ps
    clock trunk round 2 top registers 474.6 ps, target 473.1 ps

Global route +9.2 ps of setup and +13.0 ps of hold with no overflow; detailed routing 30 min (2,338, 285, 196,
15 and 0 violations). The ECO read +41.2 ps and -1.7 ps on the extracted wires, and 120 cells swapped to a slower
flavour on 125 hold paths brought hold to +0.9 ps with no route. The merge's final view puts its registers
349.5 ps behind its pin, against 345.6 ps in its global-route view on which the trunk was balanced.

Its whole sign-off run (``make signoff-crux_pmu crux_merge.views_from=route_global SIGNOFF_RECORD=--record
SIGNOFF_JOBS=6``) was started a minute after the merge's second run, and ended::

    SIGNOFF FAIL crux_pmu-base (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail crux_merge: no run of its own has judged this GDS; see 'signoff help levels'

Every other check passed. The merge's second run had emptied the merge's sign-off folder when the top's run began,
and the levels check found no run of the merge on that GDS, although the GDS's hash is the one that the merge's
PASS later recorded. ``signoff run signoff/crux_pmu.toml -D variant=base --only levels --out
build/signoff-extra/top_levels_r7`` after the merge's PASS read ``PASS levels 2 of 2 items passed``. A second
whole run of the top (``SIGNOFF_JOBS=14``) passed every check up to LVS and was stopped at landing with its DRC
unfinished, so it gave no verdict.

The top's figures from the first run: setup +25.2 ps, hold +0.03 ps at FF, clock latency 506.2 ps to its own
registers, skew 23.3 ps, port skew 12.4 ps, clock slew 24.1 ps, IR drop 0.63%, DRC clean, 7,954 placed cells of
its own (1,334 logic, 538 flops, 197 clock cells, 653 hold buffers, 1,260 port buffers and 3,972 other repair
buffers), wire 209,047 um, power 53.62 mW, gate-level runs 24 of 24, mutants 27 of 30. The DRC took 49 of the
run's 55 minutes. ``flow/measure.py``: 340.848 x 169.290 um, 2.013:1, channels 11.664 um, SLVT 8.79% of the top's
own cells and 10.61% of the design.

Own checks
----------

Run on the base revision's final databases and netlists of all three levels, ``python3 flow/flat_timing.py
--build build/base --out build/base/flat --jobs 2`` (at ``3a8d744``) and ``make power scan-shift reset-x
lost-saturation measure-crux_pmu crux_merge.views_from=route_global`` at the lowest priority beside the
sign-off runs::

    flat timing      FAIL: setup -1.3 ps at SS, u_sched3/rec_valid_reg to the enable of
                     u_merge/g_source[3].u_input.g_entry[0].u_gate.u_cell (the next crossing +3.5 ps,
                     the worst inside the merge +4.3 ps); hold +16.6 ps at SS, +2.2 ps at FF
                     core_clk insertion 551.3 ps (595 allowed), skew 82.4 ps (100 allowed)
                     axi_clk insertion 543.7 ps (714 allowed), skew 11.6 ps
    idle power       PASS: 4.62 of 45.33 mW, 10.20% (14% allowed; 9.61% in route-r5)
    scan shift       PASS: 22, 22 and 118 chains
    reset-x          PASS: RTL and netlist
    LOST saturation  PASS
    measure          PASS at every level

Flat timing splits the core_clk insertion as a trunk of 182.3 to 186.5 ps to the counter partitions' pins (125.2 ps to
the merge's), trees of 342.7 ps in a counter partition and 426.1 ps in the merge, a spread of 77.0 ps inside the
merge and 46.8 ps inside a counter partition; the merge's registers lie 504.8 ps from the port on average and the
counter partitions' 500.0 to 504.2 ps. The one setup miss is a record-channel crossing into an entry gate's
enable, which each level meets on its own budget; ``route-r6`` read -2.8 ps inside the merge and ``route-r5``
-14.6 ps on the same kind of crossing.

Incidents
---------

- The machine ran out of memory at 10:11 with the merge's detailed route, the final counter partition's, the
  top's, a sign-off run and two ECO trials on the merge and the counter partition beside each other, and the
  kernel ended the merge's route at 80% of its second pass. It was started again at once; the pass lost about an
  hour and a half. The trials were stopped, and no trial of more than a few GB ran beside a merge route after.
- ``make gds-crux_pmu`` for the top depends on the partitions' GDS, and so started a second detailed route of the
  merge on the same database while the first ran. It was stopped after 13 minutes, before it wrote anything but
  its log, which it had truncated.

Open after this pass
--------------------

- The top's SIGNOFF PASS waits for a whole run made after the merge's (see above).
- Flat timing: setup -1.3 ps at one crossing into a merge entry gate.
- The final revision's merge and top were not laid out; the counter partition's final revision passes.
- Placed cells: 141,108 against about 117,000.
