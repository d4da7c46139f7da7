route-r12: the release commit built from an empty folder
=========================================================

The twelfth pass changes nothing in the design or the flow. It builds the release commit ``fb8dde8`` from an
empty build folder, to time ``make signoff`` from nothing and to see whether the commit gives the layouts of the
release run ``route-r11`` again. ``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone at ``/work/rel2``,
its build linked to an empty folder, on the same 15-core machine with 47 GB, with 4 threads a stage and 8 for
detailed routing and the ECO, nothing else running beside it but a CI run of 15 minutes (from 16:00).

Result
------

The base revision's routed layouts came out as in ``route-r10`` (and so as in the release): at all three levels
the databases from global route through ``14_final.odb`` have the same digests, and each level passes again. The final revision did
not: its counter partition's and merge's hold stages wrote databases that differ from ``route-r10``'s, from the
same tree databases and thread count, and from there the layouts differ. The final counter partition passes; the
final merge misses setup by 0.2 ps at one endpoint, so it fails sign-off, and the final top passes every check but levels, which reads the merge's FAIL. Flat timing
across the final revision's levels passes (+5.5 ps setup, +2.1 ps hold at FF): the merge's miss lies on an input
against its port budget, and in the assembled design every crossing has at least 15.3 ps to spare.

The release commit therefore does not rebuild its final merge to a pass from nothing. The release's signed-off
layouts are those of ``route-r11``; the runs do not repeat exactly, and the final merge's margin after its ECO
(+4.4 ps there, -0.2 ps here) is smaller than the spread between two builds.

Where the builds part
---------------------

Digests of each stage's database against ``route-r10``'s build (whose databases up to the ECO are those of the
release run):

- Base counter partition and base top: every database the same, ``13_eco.odb`` and ``14_final.odb`` included.
- Base merge: ``7_place_detail.odb``, ``8_repair.odb`` and ``10_hold.odb`` differ, while ``9_cts.odb`` and every
  database from ``11_route_global.odb`` on are the same. Its hold log reports 17,477 instances mirrored
  (``route-r10``: 17,476). What the differing databases differ in was not read.
- The GDS and SPEF files of all three base levels differ from ``route-r10``'s. The SPEF files differ in their
  ``*DATE`` line (read for the counter partition); the GDS files differ in 1,026 to 1,344 bytes each, which were
  not read, so that they differ only in their write dates is not shown.
- Final counter partition: the same through ``9_cts.odb``. Its hold stage mirrored 10,112 instances
  (``route-r10``: 10,113; ``route-r9``: 10,112), and the databases differ from there on.
- Final merge: the same through ``9_cts.odb``. Its hold stage's log is the same line for line, but its database
  differs, and from there on the layout does.

The count comes from ``optimize_mirroring`` in ``flow/hold.tcl`` (DPL-0020), after ``repair_timing -hold`` and
``detailed_placement``, whose lines match. What makes the stage differ between two runs with the same input was
not traced further in this run.

Partitions
----------

Stage slacks in the flow (ps; setup, then hold where the stage repairs it)::

    level               route_global (before, after repair)   eco (read, end)
    crux_sched final    -37.0 / -6.4, +12.3 / +11.0            +14.0 / +2.1
    crux_merge final    -28.8 / +9.8, -24.8 / +4.5             -44.5 / -5.8, -0.9 / +2.0

The final merge's detailed route ended at 0 violations in the router's 7th iteration (52 were left after the 4th,
48 after the 5th and 6th), in 2 h 24 min. Its ECO read -44.5 ps, -5.8 ps and 14 pins over their slew limit, swapped 179 cells for
setup and 24 for hold (-33.7 ps, 0.0 ps), resized 17 cells and cloned 2 by ``repair_timing`` (estimate +5.3 ps),
resized one driver and added one buffer for slew and one hold buffer, and rerouted 17 nets; its route
went 685, 45, 17, 0 violations. The routed result read -17.2 ps; one more swap round
took it to -0.9 ps and it was passed on.

Whole runs (``signoff run signoff/LEVEL.toml -D variant=REV -j 8 --record``, by ``make signoff``)::

    SIGNOFF PASS crux_sched-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crux_merge-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crux_sched-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL crux_merge-final (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
            fail setup/func/SS: -0.000195 ns (at least 0), src0_valid to g_source[0].u_input.g_entry[0].u_gate.u_cell/ENA; 1 of 12713 endpoints miss, by 0.000195 ns in all

- Counter partition, base: setup +30.3 ps, hold +2.1 ps, clock slew 49.8 ps, 23,188 cells (as ``route-r10``).
- Merge, base: setup +3.0 ps, hold +2.0 ps, clock slew 54.9 ps, 41,064 cells (as ``route-r10``).
- Counter partition, final: setup +14.0 ps, hold +2.1 ps, clock slew 43.3 ps, IR drop 0.15%, 25,050 cells.
- Merge, final: setup -0.2 ps at SS on the input ``src0_valid`` into source 0's first entry's clock gate, hold
  +2.5 ps, clock slew 47.6 ps, worst data slew 308.6 ps, IR drop 0.27%, DRC clean, 42,612 cells.

Tops
----

The base top's databases are ``route-r10``'s, digest for digest (its GDS and SPEF files are not, as above). The final top, on this run's final views::

    level            repair   cts     hold            route_global (before, after repair)   eco (read, end)
    crux_pmu final   +81.4    +6.9    -1.7 / +8.9     -55.8 / +8.7, -18.4 / +6.4             +12.8 / +2.1

Whole runs::

    SIGNOFF PASS crux_pmu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL crux_pmu-final (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

- Top, final: setup +21.2 ps at SS (``u_sched3/rec_valid`` to ``u_merge/src3_valid``), hold +0.7 ps, clock slew
  30.9 ps, IR drop 0.64%, 7,965 placed cells of its own, 1,045.9 um2; frozen and lock pass.

Own checks
----------

Flat timing passes in both revisions. Base: setup +4.6 ps, hold +2.0 ps at FF, core_clk 555.1 ps and 74.5 ps,
axi_clk 567.5 ps and 19.6 ps (as ``route-r10``). Final: setup +5.5 ps inside the merge (crossings +15.3 ps), hold
+2.1 ps at FF (crossings +18.3 ps), core_clk 554.2 ps and 63.3 ps, axi_clk 565.8 ps and 20.1 ps. Scan shift
(22, 22 and 118 chains in each revision) and the four-state reset simulation pass in both. Idle power 10.46% (base, 4.795 of 45.831 mW) and
10.30% (final, 4.888 of 47.458 mW). Both revisions' own-check verdicts are PASS.

``make compare`` passed at all three levels, and ``make handoff`` built 12 files at every level of both
revisions.

How long it took
----------------

``make signoff`` started at 14:36:06 on 2026-12-28 and ended at 20:19:12 with make's error status (the final
merge's and top's FAIL verdicts), 5 h 43 min from an empty folder, over the aim of about 5 hours. The phases::

    14:36  synthesis and the base partitions' floorplans
    15:31  base counter partition to GDS; 15:35 the final counter partition
    17:00  base merge to GDS (detailed route 1 h 43 min)
    18:49  final merge to GDS (detailed route 2 h 24 min, ECO 20 min); both tops laid out from here
    19:29  both tops to GDS; their whole runs to 20:08 and 20:10, the own checks beside them to 20:15 and 20:18
    20:19  make compare and the hand-off views done

The final merge's detailed route is the long pole: it starts only after the final counter partition's, by the
order that keeps three routes at most, and its router spent about an hour on its last 52 violations, in two iterations that ran nearly on one
thread (14 and 13 minutes) and a third of 31 minutes. Memory in
use, sampled every minute, peaked at 38.1 GB of 47.

Release runs
------------

None were made on this build: the release runs are ``route-r11``'s. This build's records were written by
``--record`` in the clone and are not committed; ``runs/signoff.csv`` keeps ``route-r11``'s figures, the
release's.
