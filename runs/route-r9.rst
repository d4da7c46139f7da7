route-r9: the release run, both revisions from a clean checkout with a budget margin in the flow
================================================================================================

The ninth pass is the release run of issue "Final revision in the base's outline, hand-off views of both
revisions, and release 1.0": one ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of ``abff448``,
which builds both revisions at every level from their sources, runs each level's whole sign-off run, the own
checks of each revision, ``make compare`` and the hand-off views of both. It ran on the same 15-core machine with
48 GB, with 4 threads a stage and 8 for detailed routing and the ECO, the RTL of ``de8aac1`` unchanged.

Changes
-------

Budget margin in the flow (``987e469``). Every port budget counts from the register nearest the mean clock
arrival (``at_mean_arrival``), and sign-off chooses that register again on its own extraction. In ``route-r8``'s
final merge its choice, ``bound[189]_reg``, was clocked 402.0 ps late at SS and the flow's 389.6 ps, so
``src0_valid`` to the entry gate ``g_source[0].u_input.g_entry[2].u_gate.u_cell`` read +11.2 ps in the flow and
-1.2 ps at sign-off. The ECO's 15 ps port margin after the route (``729dc11``) came too late for that path: every
cell on it was already of the fastest flavour and its input buffer drove 54 loads, which only a placement or
routed repair splits. The functional constraints of every level now add ``::budget_margin`` to each ``-max``
budget, 0 where it is unset; ``flow/open.tcl`` sets it to 15 ps in flow sessions, and leaves it unset where
``signoff_constraints`` or ``timing_view`` is set. So the placement, tree, global-route and ECO repairs all see
port paths 15 ps tighter, and sign-off, the timing views and the handed-off SDC read the budgets as written. A
session of the final merge's placement database read ``src0_valid``'s input delay as 415.0 ps in the flow and
400.0 ps with ``signoff_constraints`` set. The ECO's own port margin after the route was withdrawn in the same
commit.

Order of ``make signoff`` (``abff448``). In ``b72ead9`` the final's top started only after the base's whole
revision, own checks included, and a final partition's run could start before the base's routed database that its
``[frozen]`` table reads existed. Now the base's partitions are judged and its top floorplanned while the final's
partitions are laid out; then both revisions' tops are laid out and judged side by side, and each revision's own
checks run beside its top's sign-off run, their result kept as a word in ``build/REV/verdicts/own-checks``. A
final level's run waits for the base's GDS of the level while the base's make runs.

Result
------

The final revision passes its whole sign-off run at every level on the release run's layouts: the counter
partition in the release run itself, the merge and the top judged again in the same build (a stale pending row,
and an out-of-memory stop of the top's run). The base revision does not: its merge fails clocks on one clock
leaf's slew (73.9 ps at TT against 60), and its top fails only levels, which reads the merge's FAIL. The own checks
of both revisions pass, ``make compare`` passes and the hand-off views of both revisions were built. The run took
4 h 48 min. Release 1.0 is not declared.

How it ran
----------

``make signoff SIGNOFF_RECORD=--record`` started at 20:14 in a clean clone of ``abff448`` (a folder beside which
no copy of the locked limits lies, so every run's lock check reads "not applicable"; the lock was compared in the
working checkout by ``signoff lock``). The phases::

    20:14  synthesis and the base partitions' floorplans
    20:15  the partitions of both revisions laid out side by side; the base's judged and its top floorplanned
    21:09  base counter partition routed (detailed route 47 min), 21:14 the final's (50 min)
    22:42  base merge to GDS (detailed route 1 h 43 min, ECO 18 min), base top floorplanned
    23:36  final merge to GDS (detailed route 1 h 38 min of work, ECO 26 min)
    23:38  both revisions' tops laid out side by side, the final's partitions judged
    00:14  both tops to GDS (detailed route 20 min each); both tops judged, own checks beside them

Memory guard. With both counter partitions in detailed routing (about 10 to 12 GB each) and the base merge's
route growing to 16 GB, the final merge's route would have started a fourth route on a 48 GB machine. A script of
this session held that route (SIGSTOP) from 20:54 to 21:12, until both counter partitions' routes had ended, and
gave the counter partitions' OpenROAD processes a higher out-of-memory score. A route's result does not depend on
when it runs, so this changes only the times. ``make signoff`` does not yet order the routes by memory itself.

Partitions
----------

Stage slacks in the flow (ps; setup, then hold where the stage repairs it; the flow's port budgets are 15 ps
tighter than sign-off's)::

    level               repair   cts     hold            route_global (before, after repair)   eco (read, end)
    crux_sched base     +14.4    +19.4   +20.4 / +6.0    -4.7 / +17.4, +18.3 / +11.3            +21.1 / -1.4, +21.1 / +2.1
    crux_sched final    +4.0     +7.8    +16.3 / +7.7    -37.0 / -6.4, +12.3 / +11.0            +14.0 / +2.1 (met as read)
    crux_merge base     +20.4    +19.7   -5.2 / +7.8     -29.9 / +17.6, -12.5 / -8.5            -29.7 / -15.3, +4.8 / +1.9
    crux_merge final    +20.1    +19.8   -6.4 / +3.2     -29.1 / +11.0, -28.8 / +3.4            -41.7 / -6.0, +4.2 / +2.1

The base counter partition's ECO met by 5 hold swaps without a route; the final's met as read. The base merge's
ECO swapped 105 cells for setup and 16 for hold (-26.7 ps, -6.0 ps), then repaired and rerouted 44 nets; its route
stopped once on a pin without an access point (the scan enable of ``u_shared.counts[754]_reg``), removed that net's
wires and ended its second attempt with 394 violations by the router's own count (211 shorts, 116 end-of-line
keep-outs, 26 metal spacing, 21 cut spacing, 15 end-of-line spacing; the most on ``net3956``, ``net3932`` and
``net3919``). The final merge's ECO swapped 204 and 20 cells (-9.3 ps, +2.0 ps), repaired and rerouted 20 nets,
ended its route with 11 violations, read -12.0 ps on the routed result and swapped 5 more cells to +4.2 ps. The ECO
script passes a routed database on whatever its route's last count, and nothing in the flow failed on these; the
main routes of every level ended at 0. Sign-off's DRC passed both merges on the 36 of 135 windows that its deck
runs on, and its LVS, which traces the GDS's metal to the cells' pins, passed both. Whether the router's markers are
real in the GDS was not traced.

Whole sign-off runs (``signoff run signoff/LEVEL.toml -D variant=REV -j 8 --record``, run by make in the clone)::

    SIGNOFF PASS crux_sched-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL crux_merge-base (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crux_sched-final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL crux_merge-final (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

- Counter partition, base: setup +30.3 ps, hold +2.1 ps at FF, clock latency 325.8 ps, skew 47.7 ps, clock slew
  49.8 ps, IR drop 0.21%, DRC clean, 23,188 placed cells.
- Counter partition, final: setup +14.0 ps, hold +2.1 ps, skew 42.9 ps, clock slew 43.3 ps, IR drop 0.15%,
  25,050 placed cells; frozen passes.
- Merge, base: setup +4.8 ps, hold +1.9 ps, DRC clean, IR drop 0.22%, 41,070 placed cells; clocks fails::

      fail slew/func/TT: 73.892 ps (at most 60), u_shared.g_counter[14].u_counter.interval[27]_reg/CLK; 12 of 6199 pins over

  All 12 pins are registers of one leaf of counter 14's configuration clock,
  ``clknet_2_3_0_u_shared.g_counter[14].u_counter.config_clk``: 16 registers at y 130 to 145 um, driven by a
  BUFx12 at (40.0, 116.9) um, 23 um south of them and 27.5 um from their centre. That buffer stands there from the
  tree stage on (``9_cts.odb``; the legalization after the tree moved no cell more than 11.5 um), and no later
  stage moved it or changed the net: its extracted resistance is 3.3 kOhm both before the ECO and in sign-off's
  extraction, and the far registers' clock pins see 19.5 ps of wire delay. The tree stage's long-leaf pass splits
  only sinks farther than 40 um from their driver, and these lie within 38 um. In ``route-r7`` the merge's clock
  slew was 55.9 ps. At SS the same pins read 77.6 ps; at TT every other clock pin of the merge is under 60 ps.
- Merge, final: setup and hold pass. The only failing item was the pending row of ``route-r8``'s setup miss, which
  sign-off now found nothing under. With the row removed (``0b9ce43``), a whole run in the same build ended
  ``SIGNOFF PASS crux_merge-final: 28 passed`` (setup +3.8 ps, hold +2.1 ps). So the budget margin closed the
  final merge's input-budget miss of ``route-r8``.

ECO trials on the base merge's clock leaf (not landed). Runs of a changed ``flow/eco.tcl`` on the base merge's
routed database, each in a folder of its own, tried to move a slow clock leaf's driver to its sinks' centre inside
the ECO's routed repair. A first run stopped on a script error (a net looked up by its timing name); then:

1. The global router's incremental end stopped with GRT-0232 (routing congestion too high) after the two moved
   drivers' nets were routed again; the same ECO without the moves had ended normally.
2. With the clock nets' non-default rules taken off before the global router's start, and its end allowing
   congestion, the ECO's detailed route stalled at 442 violations (228 shorts and 131 end-of-line keep-outs,
   spread over the die) from its third iteration on, and the routed result read hold -5.3 ps. The clock pins'
   worst slew on that result fell to 57.1 ps at SS. The release run's own ECO of the same database, without the
   move, ended its route at 394 violations of the same kinds, so the stall is not the move's alone.

The changes were withdrawn. The leaf's driver should come to its sinks in the tree stage, before any route, where
the long-leaf pass already places drivers; that reruns every level from the tree stage and was not made here.

Tops
----

Both tops were laid out side by side from their floorplans on their own revision's partition views, in about 35
minutes each to GDS (detailed route 20 minutes each)::

    level            repair    cts      hold           route_global (before, after repair)   eco (read, end)
    crux_pmu base    +102.8    +26.3    +9.2 / +8.5    -74.3 / +26.7, -7.7 / +22.7            +25.3 / -6.1, +25.2 / +2.7
    crux_pmu final   +80.6     -0.5     +11.1 / +7.4   -362.0 / +5.4, -9.1 / +7.3             +16.7 / -4.2, +16.7 / +2.4

The base top's ECO inserted hold buffers and rerouted 2 nets; the final's met by 7 hold swaps without a route.
Their whole runs::

    SIGNOFF FAIL crux_pmu-base (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
            fail crux_merge: build/signoff/crux_merge-base/report.json says FAIL
    SIGNOFF PASS crux_pmu-final: 29 passed; not applicable: lock, antenna, rebuilt, faults, record   (judged again, below)

- Top, base: every check but levels passes. Setup +25.2 ps, hold +5.3 ps, clock latency 505.7 ps, skew 50.7 ps,
  clock slew 35.4 ps, IR drop 0.64%, DRC clean, 8,913 placed cells of its own.
- Top, final: the release run's own sign-off run of it was ended by the kernel at 00:40 for want of memory (its
  log ends in "Killed"; verdict file "no verdict"), after four ``signoff run --release`` runs of the partitions had
  been started beside it and the two own-check runs. Those four runs were stopped, and the top was judged again in
  the same build (``signoff run signoff/crux_pmu.toml -D variant=final -j 8 --record``, from 00:41): SIGNOFF PASS, 29 checks, frozen and levels among them. Setup +16.7 ps, hold +2.6 ps, clock latency 528.4 ps,
  skew 45.1 ps, clock slew 23.3 ps, IR drop 0.64%, DRC clean, 8,204 placed cells of its own.

Own checks
----------

``make own-checks`` of each revision, beside its top's sign-off run; both PASS:

- Flat timing, base: FLAT PASS. Setup +4.9 ps at SS inside the merge (``bound[112]_reg`` to ``leave_data[46]_reg``),
  the worst crossing +14.3 ps; hold +1.9 ps at FF, crossings +21.9 ps. core_clk insertion 562.5 ps and skew
  89.5 ps; axi_clk 543.2 ps and 11.6 ps.
- Flat timing, final: FLAT PASS. Setup +4.9 ps inside the merge, the worst crossing +5.9 ps
  (``u_sched0/rec_data[88]_reg`` to ``u_merge/bound[8]_reg``); hold +2.1 ps at FF, crossings +21.1 ps. core_clk
  insertion 551.1 ps and skew 59.1 ps; axi_clk 565.9 ps and 19.0 ps.
- Measures: utilization 50.62% and 52.23% (base), 54.52% and 53.87% (final); outline 340.848 x 169.290 um,
  2.013:1; channels 11.664 um; SLVT share 10.79% (base) and 10.09% (final) of the design.
- Scan shift: chains of 172, 281 to 282 and at most 73 flops (base), 185 to 186, 283 to 284 and at most 73
  (final), 0 wrong bits. Four-state reset simulation and ``LOST`` saturation: pass.
- Idle power: 4.818 of 45.776 mW, 10.52% (base); 4.944 of 47.501 mW, 10.41% (final), against 14%.

``make compare`` passed at all three levels (the same macros, and 11,611, 18,595 and 43,274 VDD shapes at the three
levels in both revisions). ``make handoff`` built 12 files at every level of both revisions.

The whole target took 17,288 s (4 h 48 min), from 20:14 to 01:02, and exited 2: its verdicts were::

    verdict crux_sched (base): PASS
    verdict crux_merge (base): FAIL
    verdict crux_pmu (base): FAIL
    verdict own-checks (base): PASS
    verdict crux_sched (final): PASS
    verdict crux_merge (final): FAIL
    verdict crux_pmu (final): no verdict
    verdict own-checks (final): PASS

Release runs
------------

``signoff run signoff/LEVEL.toml -D variant=REV --release`` with its own ``--out``, from a clone of ``51404da``
beside the working checkout (so that the lock is compared), its build linked to the release run's. A first set on
the four partitions (``-j 2``, from 00:33) was stopped at 00:41, when the kernel had ended the final top's
sign-off run for want of memory. The second set (``-j 3``, from 01:12)::

    SIGNOFF PASS crux_sched-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_sched-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL crux_merge-base (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_merge-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every one of them passed its lock and record checks; the base merge fails clocks as in its whole run. The final
top's release run (``-j 8``, from 01:36) passed 26 checks, lock, frozen, slack, clocks, gatesim, power and ir among
them, and was stopped at 01:48 during its DRC, before its LVS and mutants, to land this record: it gave no verdict.
The base top's release run was not made, since its levels check reads the base merge's FAIL.

Layout pictures: ``doc/img/crux_pmu_routed.png`` (base) and ``doc/img/crux_pmu_final_routed.png`` (final), drawn by
``flow/picture.py`` from the three final databases of each revision of this run.
