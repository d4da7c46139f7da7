route-r10: leaf drivers at their registers' centre, and routes that end clean or stop
======================================================================================

The tenth pass answers the one check that failed in ``route-r9``, the base merge's clock slew, at the tree stage
where it arose, and makes every detailed route of the flow end at no violation by the router's own count. It was
started as the release run: ``make signoff`` in a clean clone of ``83410dd`` beside the working checkout (so that
every run's lock check compares the locked limits), on the same 15-core machine with 47 GB, with 4 threads a stage
and 8 for detailed routing and the ECO, the RTL of ``de8aac1`` unchanged.

Changes
-------

Leaf drivers at their registers' centre (``3450223``). In ``route-r9``'s base merge the 12 clock pins over the
slew limit all hung on ``clknet_2_3_0_u_shared.g_counter[14].u_counter.config_clk``, a leaf of 16 registers whose
BUFx12 the tree builder had left 27.5 um from their centre, near its parent and counter 14's clock gate. Its
routed net came to 3.3 kOhm and 12.7 fF of wire, against 1.4 to 2.3 kOhm and 5.4 to 8.4 fF on the three other
leaves of the same gate. ``flow/cts.tcl`` now moves each buffer of a ``clknet`` net whose loads are only registers
and clock gates to their centre where it lies farther than ``clock_leaf_offset`` from it, after the long-leaf pass.
The merge sets 20 um, its cluster diameter; the counter partition, whose worst clock slew was 48.3 ps in
``route-r7`` and 49.8 ps in ``route-r9``, does not set it, and its tree is built as before. Trials on
``route-r9``'s base merge placement:

- With the pass ahead of the long-leaf pass and an offset of 10 um, 44 drivers moved. A moved driver then lay more
  than 40 um from its parent, the long-leaf pass gave the parent a copy on counter 14's clock gate's output, and
  that gate's registers were clocked 45 ps later (latest register 464.0 ps against 419.5 ps).
- After the long-leaf pass, at 20 um: 6 drivers moved by 20.2 to 28.0 um, the failing leaf's by 28.0 um, and the
  registers' latency at the tree stage spanned 319.5 to 419.0 ps (419.5 ps before). This is what landed.

Routes end clean or stop (``4c2a09a``). ``flow/route_check.tcl`` reads the router's count after its last pass. If
violations are left, the wires of every signal net that the router's report names are removed and the route runs
again, at most twice; then the stage stops with an error. The main route and the ECO's route both use it. On
``route-r9``'s base merge ECO database (394 violations), one such round removed the wires of 241 nets and routed
them again in 13 minutes: 3,079 violations after the first pass, then 240, 88, 5, 1, 1 and 0. A session that fed
the helper ``route-r9``'s ECO log with no rounds allowed stopped with "eco: 394 violations left after 0 rounds",
and one fed a text without the router's count stopped with "the router's messages give no count of violations".

Order of ``make signoff`` (``83410dd``). The final revision's partitions are laid out one after the other, the
counter partition first, so that at most three detailed routes run at once: both counter partitions' and the base
merge's (about 38 GB by the router's own peaks), then both merges'. In ``route-r9`` four would have run at once.

Result
------

The base revision passes at every level: the counter partition, the merge and the top each SIGNOFF PASS on the
layouts of a ``make signoff`` from a clean clone, with the locked limits compared, and its own checks pass. The
``route-r9`` failure, the base merge's clock slew, is closed at its cause: 54.9 ps at TT, 0 of 6,199 pins over 60.
The final revision does not pass: its counter partition passes, but its merge misses setup by 54.6 ps and hold by
4.7 ps, which its ECO left unrepaired since the setup miss it read lay beyond its 50 ps limit, and its top passes every check but levels, which reads the merge's FAIL.
Every detailed route ended at no violation by the router's own count. Release 1.0 is not declared.

How it ran
----------

``make signoff SIGNOFF_RECORD="--record --release"`` started at 02:41:47 in a clean clone of ``83410dd`` at
``/work/rel``, its build linked to an empty folder. Every sign-off run that make started ended at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

signoff takes no ``--record`` beside ``--release``: a release run compares its figures with the record, which a
run of its own writes first. The layouts were unaffected, so the make went on, and the whole runs were made
through make's own verdict targets in the same build, with ``SIGNOFF_RECORD=--record``:

- 03:59: ``make REV=base build/base/verdicts/crux_sched`` and ``make REV=final build/final/verdicts/crux_sched``
  (``SIGNOFF_JOBS=3``), after their ERROR verdict files were removed.
- 04:01: the recipe shell of ``make signoff`` was held (SIGSTOP), so that its second phase, which would have
  started the tops' and the final partitions' runs with the refused pair, waits. Its first phase went on: the
  base merge, then the final merge, were laid out by their own makes.
- From 05:36 a script of this session ran, for each revision as soon as its first-phase make had ended: the merge's
  verdict target (``SIGNOFF_JOBS=4``) beside ``make REV=REV gds-crux_pmu``, then the top's verdict target
  (``SIGNOFF_JOBS=8``) beside ``make REV=REV build/REV/verdicts/own-checks``.
- 06:19: ``make REV=base handoff`` by hand.

The phases::

    02:42  synthesis and the base partitions' floorplans
    02:43  base counter partition, base merge and final counter partition laid out side by side
    03:46  base counter partition to GDS (detailed route 53 min); 03:57 the final's (55 min), the final merge starts
    05:25  base merge to GDS (detailed route 1 h 56 min, ECO 15 min)
    05:36  base top laid out (to GDS at 06:10, detailed route 21 min); base merge judged
    06:41  final merge to GDS (detailed route 2 h 2 min, ECO 2 min); final top laid out, final merge judged

Partitions
----------

Stage slacks in the flow (ps; setup, then hold where the stage repairs it; the flow's port budgets are 15 ps
tighter than sign-off's)::

    level               repair   cts     hold            route_global (before, after repair)   eco (read, end)
    crux_sched base     +14.4    +19.4   +20.4 / +6.0    -4.7 / +17.4, +18.3 / +11.3            +21.1 / -1.4, +21.1 / +2.1
    crux_sched final    +4.0     +7.8    +16.3 / +7.7    -26.2 / +1.5, +10.2 / +11.5            +13.3 / +2.5, +13.4 / +2.4
    crux_merge base     +20.4    +19.7   -5.2 / +8.0     -50.6 / +17.8, +11.3 / -8.1            -42.9 / -15.8, +3.0 / +2.0
    crux_merge final    +20.1    +19.8   -7.3 / +6.9     -28.6 / +9.1, -8.2 / +0.8              -54.6 / -4.7, not repaired

The base counter partition is the same layout as in ``route-r9`` up to its global route (the same database
digests through ``9_cts.odb``, and the same ``11_route_global.odb`` and ``12_route_detail.odb``). The final
counter partition's tree database is the same as ``route-r9``'s, but its hold stage's legalisation mirrored 10,113
cells where ``route-r9``'s mirrored 10,112, and its layout differs from there on: a stage with the same inputs and
thread count did not repeat exactly. Its ECO routed one round of repairs, whose route ended at 0 violations.

The base merge's tree stage moved 6 leaf drivers to their registers' centre, the failing leaf's by 28.0 um, and the
final merge's moved 7, by 20.9 to 25.0 um.
Every detailed route of the run so far ended at 0 violations by the router's count without a rip-up round.
The base merge's ECO swapped 84 cells for setup and 12 for hold (-22.3 ps, -3.9 ps), repaired and rerouted 26
nets, and its route ended at 0 violations (668, 58, 7, 0) in 10 minutes; the routed result read +3.0 ps and +2.0
ps.

The final merge's ECO read -54.6 ps of setup and -4.7 ps of hold on its extracted route, and one pin over its slew
limit. A setup miss beyond the ECO's limit of 50 ps passes the database on unrepaired, by design (such a miss was
meant to go back to placement), and the electrical repair sits behind the same test, so nothing was repaired. The
worst path runs from the register window's ``u_shared.u_window.selected[14]_reg`` through ``place4316``
(BUFx10, 41 loads, 70.9 fF) and ``place4314`` (BUFx3, 18 loads, 28.8 fF, 135.7 ps of slew, 177.9 ps of delay) into
the read multiplexer and ``reg_rdata[5]_reg``. In ``route-r9`` the same ECO read -41.7 ps, within the limit, and
ended at +4.2 ps; on ``route-r9``'s routed database this same path read -35.7 ps. The difference lies in the data
path's wires (``place4314`` 156.8 ps there, 177.9 ps here; arrival 1222.8 against 1242.7 ps), not in its clocks
(launch 380.5 and 379.6 ps, capture 334.5 and 339.4 ps). The final merge's tree stage moved 7 leaf drivers, one of
them on the capture register's clock (``clknet_3_1__leaf_u_shared.u_window.response_clk``, 21.5 um), which made
that capture later, not earlier. After its global-route repair this merge read -8.2 ps at its worst.

Whole sign-off runs (make's verdict targets, ``signoff run signoff/LEVEL.toml -D variant=REV -j N --record``)::

    SIGNOFF PASS crux_sched-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crux_sched-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crux_merge-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL crux_merge-final (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

- Counter partition, base: setup +30.3 ps, hold +2.1 ps at FF, clock slew 49.8 ps, IR drop 0.21%, DRC clean,
  23,188 placed cells. Lock passes (its locked limits compared).
- Counter partition, final: setup +13.4 ps, hold +2.4 ps, clock slew 38.8 ps, IR drop 0.16%, 25,067 placed
  cells; frozen passes.
- Merge, base: setup +3.0 ps (``u_shared.counts[482]_reg`` to ``u_shared.u_window.losses_registered[10]_reg``),
  hold +2.0 ps at FF, clock slew 54.9 ps at TT (``u_shared.g_counter[21].u_counter.interval[38]_reg``; 0 of
  6,199 pins over 60), IR drop 0.22%, DRC clean, 41,064 placed cells. The clocks check that failed in ``route-r9``
  passes.
- Merge, final: fails slack and electrical::

      fail setup/func/SS: -0.054554 ns (at least 0), u_shared.u_window.selected[14]_reg/QN to reg_rdata[5]_reg/D; 28 of 12713 endpoints miss, by 0.4186 ns in all
      fail hold/func/FF: -0.004738 ns (at least 0), u_shared.g_counter[12].u_counter.increment_reg/QN to u_shared.counts[796]_reg/SI; 4 of 12713 endpoints miss, by 0.01263 ns in all
      fail slew/func/SS: 1 pins over; worst _55390_/A1 0.3254 ns (at most 0.32)

  These are the misses that the ECO read and left.

Tops
----

Each top was laid out on its own revision's partition views as soon as its merge had its GDS::

    level            repair    cts      hold           route_global (before, after repair)   eco (read, end)
    crux_pmu base    +108.5    +16.9    +21.8 / +8.0   -77.0 / +22.9, +9.0 / +19.5            +11.1 / +1.9, +11.1 / +2.2
    crux_pmu final   +83.1     +5.1     -3.4 / +8.9    -31.8 / +16.7, -20.3 / +17.8           +11.3 / +2.8 (met as read)

The base top's ECO met by 2 hold swaps without a route; the final's met as read. The base top's detailed route
took 21 minutes. Their whole runs::

    SIGNOFF PASS crux_pmu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL crux_pmu-final (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
            fail crux_merge: build/signoff/crux_merge-final/report.json says FAIL

- Top, base: every check passes, lock and levels among them (levels reads the base counter partition's and
  merge's runs of this build, both PASS). Setup +11.1 ps at SS, on the crossing ``u_sched0/rec_valid`` to
  ``u_merge/src0_valid``; hold +2.2 ps at FF (``response_data[31]_reg`` to ``axi_rdata[31]_reg``); clock slew
  41.0 ps; IR drop 0.64%; DRC clean; 8,157 placed cells of its own.
- Top, final: every check but levels passes, frozen and lock among them. Setup +29.6 ps at SS
  (``u_sched3/rec_data[100]`` to ``u_merge/src3_data[100]``), hold +2.8 ps at FF, clock slew 24.9 ps, IR drop
  0.64%, DRC clean, 7,853 placed cells of its own.

Own checks
----------

``make REV=REV build/REV/verdicts/own-checks`` (the target that ``make signoff`` runs beside each top's run):

- Base: PASS. Flat timing: setup +4.6 ps at SS on the crossing ``u_sched0/rec_valid_reg`` to
  ``u_merge/bound[35]_reg`` (inside the merge +4.7 ps), hold +2.0 ps at FF (crossings +12.4 ps). core_clk
  insertion 555.1 ps and skew 74.5 ps (``route-r9``: 562.5 and 89.5 ps); axi_clk 567.5 ps and 19.6 ps.
  Utilization 50.62% and 52.22%; outline 340.848 x 169.290 um, 2.013:1; channels 11.664 um; SLVT share 10.86% of
  the design. Scan shift: 22 chains of 172 flops in the counter partition, 22 of 281 to 282 in the merge, and 118
  of 52 to 282 through the top, 0 wrong bits. Four-state reset simulation and ``LOST`` saturation pass. Idle power
  4.795 of 45.831 mW, 10.46%.
- Final: flat timing fails. Setup -54.6 ps at SS inside the merge (``u_merge/u_shared.u_window.selected[14]_reg``
  to ``u_merge/reg_rdata[5]_reg``, 26 endpoints, -401.4 ps in all), the crossings +22.1 ps; hold -4.7 ps at FF
  inside the merge (4 endpoints), the crossings +17.6 ps. These are the final merge's own misses. core_clk
  insertion 551.3 ps and skew 60.9 ps; axi_clk 564.4 ps and 19.7 ps. Utilization 54.55% and 53.88%; SLVT share
  10.13% of the design. Scan shift: 22 chains of 185 to 186 flops, 22 of 283 to 284, and 118 of 52 to 284 through
  the top, 0 wrong bits. Four-state reset simulation and ``LOST`` saturation pass. Idle power 4.924 of 47.429 mW, 10.38%. The
  own checks' verdict word is FAIL, on flat timing alone.

``make compare`` passed at all three levels (2, 2 and 5 macros; 11,611, 18,595 and 43,274 VDD shapes and 11,638,
18,652 and 43,630 VSS shapes, the same in both revisions), and ``make handoff`` built 12 files at every level of
both revisions (the base's from 06:19, the final's from 07:20, both by hand through the same targets).

Release runs
------------

``signoff run signoff/LEVEL.toml -D variant=REV --release`` with its own ``--out``, in the clone, after that
level's whole run had written the record (``runs/signoff.csv``, which release runs compare with)::

    SIGNOFF PASS crux_sched-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_sched-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_merge-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_pmu-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The counter partitions' ran at ``-j 3`` from 04:31, the base merge's at ``-j 3`` from 06:15 and the base top's at
``-j 4`` from 06:46. Each passed its lock and record checks.

The final merge's and the final top's release runs were not made: the merge fails as above, and the top's levels
check reads the merge's FAIL.

Noticed
-------

- A stage with the same inputs and thread count did not repeat exactly (the final counter partition's hold
  stage, above). The flow's stamps are by content, so a rerun of that stage would be taken as current either way.
- The ECO's 50 ps limit keeps its electrical and hold repair from running too. It was meant to send a level with
  a large miss back to placement; the flow does not do that by itself, so the final merge went to sign-off with
  misses that a routed repair had closed on the same level in ``route-r9``.
- The tree stage's leaf centring moved 6 drivers in the base merge (the same 6 as in the trial on ``route-r9``'s
  placement) and 7 in the final merge. The counter partition does not set the offset; its worst clock slew was
  49.8 ps (base) and 38.8 ps (final).

End of the target
-----------------

The recipe shell of ``make signoff`` was released (SIGCONT) at 08:13. Its second phase found every level's verdict
file made, but ran both revisions' own checks again, since their target depends on the phony ``routed``; at
landing, 08:15, the target was stopped by its process ids, so it gave no exit status. The own-check results in
this record are those of the runs made by make's own-check targets from 06:11 (base) and 07:19 (final). That
target re-running its own checks is a defect of the Makefile, left for the next pass.
