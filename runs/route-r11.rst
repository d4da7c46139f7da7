route-r11: an ECO that repairs however far setup misses, and the release run
===========================================================================

The eleventh pass answers the one level that failed in ``route-r10``, the final merge, whose ECO had read -54.6 ps
of setup on its extracted route and passed the database on unrepaired, beyond the ECO's 50 ps limit. It is the
release run: ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of ``fb8dde8`` at ``/work/rel``, on the same
15-core machine with 47 GB, with 4 threads a stage and 8 for detailed routing and the ECO, the RTL of ``de8aac1``
unchanged. Its build folder was ``route-r10``'s: the flow's stamps are digests of each stage's inputs, so only the
stages whose inputs changed ran again (see How it ran). It is therefore not a build from an empty folder; run
``route-r12`` is that build of the same commit.

Changes
-------

The ECO repairs however far setup misses (``329de26``). ``flow/eco.tcl`` no longer has ``eco_setup_limit``. Up to
``route-r10`` a setup miss over 50 ps on the extracted route passed the database on as read, its electrical and
hold repair included, meant to send such a level back to placement, which the flow does not do by itself. Every
level now runs its flavour swaps, ``repair_timing`` and hold repair on whatever it reads.

The own checks' verdict hangs on the levels' GDS files (``329de26``). The target ``build/REV/verdicts/own-checks``
depended on the phony ``routed``, so ``make signoff``'s second phase ran the own checks again in ``route-r10``. It
now depends on each level's ``final/LEVEL.gds``.

``signoff/pending`` (``fb8dde8``): the final merge's setup, hold and slew rows left ahead of this run; the
placed-cell row stays.

Result
------

Both revisions pass at every level. The final merge's ECO repaired the -54.6 ps it read to +4.4 ps at sign-off,
the final top was laid out again on the merge's new views and passes, and both revisions' own checks pass.
``signoff run --release`` passed on all six level and revision pairs. Release 1.0 is declared at ``fb8dde8``.

How it ran
----------

``make signoff SIGNOFF_RECORD=--record`` started at 08:36:20 on 2026-12-28 and ended at 10:32:05 with exit
status 0, 1 h 56 min. ``route-r10``'s ``make`` logs were moved aside first. What ran again, by the stamps:

- The ECO at all six levels, since ``flow/eco.tcl`` changed. The base counter partition's, the base merge's and
  the final counter partition's ECO databases came out byte for byte as in ``route-r10`` (none of them had read a
  miss over 50 ps), so their finish, GDS, views, sign-off runs and the base revision's top stood as they were:
  their verdicts are ``route-r10``'s on the same GDS files.
- The final merge from its ECO on, then its sign-off run.
- The final top from its floorplan on, since the merge's views changed, then its sign-off run.
- The final revision's own checks, ``make compare`` and the final merge's and top's hand-off views.

Partitions
----------

The counter partitions and the base merge are ``route-r10``'s layouts (see that record). The final merge, from the
same routed database as ``route-r10``'s::

    eco slack setup -54.6 ps hold -4.7 ps
    eco electrical violations 1
    eco electrical swap u_shared.g_counter[14].u_counter.interval[7]_reg to SDFHx1_ASAP7_75t_SL
    eco setup swaps 150          (140 cells on 29 paths, then 10 on 5)
    eco hold swaps 7
    eco slack setup -33.1 ps hold 0.9 ps
    repair_timing: 17 cells resized (10 up, 7 in Vt), estimated WNS +5.491 ps; hold repair: 1 buffer
    eco nets rerouted 19, wires removed 0
    detailed route: 759, 37, 8, 0 violations, 12 min 14 s, router peak 19.2 GB
    eco slack setup 4.4 ps hold 1.8 ps

The ECO took 20 minutes. Its whole run::

    SIGNOFF PASS crux_merge-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- Merge, final: setup +4.4 ps at SS (``g_source[0].u_input.rst_n_reg`` to
  ``u_shared.g_counter[19].u_counter.u_count_gate.u_cell/ENA``), hold +1.8 ps at FF
  (``u_shared.counts[560]_reg`` to ``u_shared.g_counter[18].u_counter.interval[11]_reg/SI``), clock slew 51.3 ps
  at TT (0 of 6,234 pins over 60), port skew 24.7 ps, worst data slew 316.4 ps at SS (limit 320), IR drop 0.27%
  (VSS) and 0.20% (VDD), DRC clean, frozen passes, 42,610 placed cells, 6,000.0 um2 of cells, 14.55 mW, 389,776
  um of wire.

Tops
----

The final top, laid out again on the final merge's new views::

    level            repair    cts      hold            route_global (before, after repair)   eco (read, end)
    crux_pmu final   +82.7     -3.0     +11.2 / +8.2    -109.1 / +19.6, -11.6 / +17.6          +20.4 / +1.6, +20.4 / +2.3

Its detailed route took 20 minutes and ended at 0 violations; the ECO met hold by 3 flavour swaps without a route.
The global-route estimate read 32 ps worse than the extracted route. Its whole run::

    SIGNOFF PASS crux_pmu-final: 30 passed; not applicable: antenna, rebuilt, faults, record

- Top, final: every check passes, levels (the final counter partition's and merge's runs, both PASS), frozen and
  lock among them. Setup +20.4 ps at SS (``u_sched0/rec_data[84]`` to ``u_merge/src0_data[84]``), hold +2.3 ps
  at FF, clock slew 20.5 ps, IR drop 0.64%, DRC clean, 8,185 placed cells of its own, 1,066.6 um2, 68.9 mW.

The base top is ``route-r10``'s: SIGNOFF PASS (29 checks), setup +11.1 ps, hold +2.2 ps, 8,157 cells of its own.

Own checks
----------

Base: ``route-r10``'s verdict (PASS) on the same GDS files stands; the target was not run again.

Final (``make REV=final build/final/verdicts/own-checks`` inside ``make signoff``): PASS.

- Flat timing: setup +7.3 ps at SS inside the merge (``u_merge/u_shared.counts[98]_reg`` to
  ``u_merge/u_shared.u_window.losses_registered[2]_reg``), the crossings +9.0 ps; hold +1.8 ps at FF inside the
  merge, the crossings +22.5 ps; shift mode hold +1.8 ps. core_clk insertion 551.3 ps and skew 59.4 ps; axi_clk
  567.7 ps and 19.2 ps.
- Measures: utilization 54.55% (counter partition) and 53.88% (merge); outline 340.848 x 169.290 um, 2.013:1;
  channels 11.664 um; SLVT share 10.02%, 10.65% and 9.15%, 10.15% of the design.
- Scan shift: 22, 22 and 118 chains simulated over 1,305, 1,991 and 1,991 shift cycles, pass. Four-state reset
  simulation and ``LOST`` saturation pass.
- Idle power: 4.948 of 47.467 mW, 10.42%.

``make compare`` passed at all three levels (2, 2 and 5 macros; 11,611, 18,595 and 43,274 VDD shapes and 11,638,
18,652 and 43,630 VSS shapes, the same in both revisions). ``make handoff`` built the final merge's and top's 12
files again; the other levels' were current.

Release runs
------------

``signoff run signoff/LEVEL.toml -D variant=REV --release -j N`` with its own ``--out``, in the clone at
``fb8dde8``, after the whole runs had written the record::

    SIGNOFF PASS crux_sched-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_sched-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_merge-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_merge-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_pmu-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS crux_pmu-final: 31 passed; not applicable: antenna, rebuilt, faults

The counter partitions' ran at ``-j 3`` from 09:22, the merges' from 09:49 (base ``-j 3``, final ``-j 4``), the
tops' from 10:29 (base ``-j 3``, final ``-j 4``); the last ended at 11:46. Each passed its lock and record checks.

Noticed
-------

- The release run reused ``route-r10``'s build, so its 1 h 56 min is an incremental time. ``route-r10``'s build
  from an empty folder took about 5 h 25 min with its held phases; ``route-r12`` times one from an empty folder.
- The ECO's route ran one round of the router's passes (759, 37, 8, 0) and did not need ``flow/route_check.tcl``'s
  rip-up round. The ECO also keeps its own retry for a route that stops on DRT-1231; both paths reroute named
  nets, and they were not merged.
- The final merge's global-route estimate read 45 to 50 ps kinder than its extracted route in ``route-r10``
  (-8.2 ps after the global-route repair, -54.6 ps as the ECO read); the cause was not traced in this run.
- The base revision's ``own-checks.log`` in the build is the log of ``route-r10``'s stopped rerun, not of its
  06:11 run, whose results ``route-r10``'s record gives.
