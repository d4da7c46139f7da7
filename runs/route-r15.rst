route-r15: the warp-set bench phase, release runs, and the base counter partition from an empty folder
=======================================================================================================

This pass changes no layout. It adds one phase to the bench, judges ``route-r14``'s layouts again with it in
release runs at every level of both revisions, and builds the base counter partition once from an empty folder
to see whether the flow gives ``route-r14``'s layout again.

Warp-set phase of the bench
---------------------------

The final top's mutation run in ``route-r14`` left a fault alive in one counter's population count: bit 1 of a
second-level adder's B input stuck at 0 in ``u_sched3.g_group[1].u_group.g_counter[0].u_match``. That adder
adds the matches of one pair of warps (``4k+2`` and ``4k+3``), so the fault shows only when both warps of the pair
match in one cycle. Only counters 0, 1, 2 and the last of each scheduler saw all 16 warps match together in the
bench, and the other counters' random slot masks and active warps never put such a pair together for this counter.

``test=events`` now ends its maps with a warp-set phase (``c5714ae``). Every counter of the four schedulers
counts 15 fixed warp sets, each held for 8 to 22 cycles: all 16 warps, the upper or lower pairs of every four,
single warps of each pair, whole fours and eights. It counts them on ``ACTIVE`` and on a stall reason, then with
the two codes swapped, every warp active and the warps outside the set stalled for another reason. Every COUNT
is read back against the model, and the model against the driven total. The phase adds 11 us of simulated time to
``test=events`` (145 to 156 us), about 4.3 s of wall time in Verilator.

On a copy of the RTL in which only that counter's adder for warps 10 and 11 drops the bit, the old bench passed
``test=events`` in the final revision and the new one fails::

    BENCH FAIL: events cycle 68929: counter 4 of scheduler 3 on event 02, warp-set round 0: COUNT ffffff0005ae, expected ffffff000636 (-136 warps apart)

Every bench run of both revisions passes with the unchanged RTL (12 runs each, seed 1).

Release runs
------------

``signoff run signoff/LEVEL.toml -D variant=REV --release`` at ``c5714ae``, each with its own ``--out``
(``build/release2``), on ``route-r14``'s layouts::

    level               cores  started  ended   peak memory  verdict
    crux_sched base     3      00:27    00:55   5.5 GB       SIGNOFF PASS crux_sched-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    crux_sched final    3      00:27    00:56   5.8 GB       SIGNOFF PASS crux_sched-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    crux_merge base     3      00:52    01:26   7.0 GB       SIGNOFF PASS crux_merge-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    crux_merge final    4      00:56    01:22   7.0 GB       SIGNOFF PASS crux_merge-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    crux_pmu base       4      00:27    01:26   9.7 GB       SIGNOFF PASS crux_pmu-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    crux_pmu final      4      00:27    01:28   10.5 GB      SIGNOFF PASS crux_pmu-final: 31 passed; not applicable: antenna, rebuilt, faults

The merges started once both counter partitions' runs had ended, to keep the machine inside its memory. The
mutation runs drew the same mutants as ``route-r14``'s. At the final top the pair-adder fault is now caught by
``test=events``, so 27 of 30 are caught there as in the base top, 28 of 30 in each counter partition (one
equivalent), and the merges' as before. The survivors are those that the README lists.

Before this pass the final top's release run had passed alone at ``acf3c41`` (``-j 8``, 34 min, 11.0 GB),
on the old bench.

The base counter partition from an empty folder
-----------------------------------------------

A clean clone of ``acf3c41``, with an empty build folder, ran ``make REV=base THREADS=4 gds-crux_sched`` in
45 min 32 s (11.6 GB at most), alone on the machine but for a helper's bench compiles. Its checkpoints are byte
for byte those of ``route-r14``'s build through ``9_cts.odb``. The hold stage then differs again, by one
mirrored instance::

    route-r14:   [INFO DPL-0020] Mirrored 9938 instances
    this build:  [INFO DPL-0020] Mirrored 9937 instances

From there every database differs, and the GDS with them. The layout still passes its whole sign-off run
(``signoff run signoff/crux_sched.toml -D variant=base -j 4``, ``lock`` not applicable in the clone)::

    figure              route-r14       empty folder
    verdict             SIGNOFF PASS    SIGNOFF PASS (28)
    setup (ps)          +15.3           +16.3
    hold (ps)           +2.3            +2.0
    placed cells        24,115          24,113
    cell area (um2)     3,516.3         3,516.0
    wire length (um)    167,539         167,491

So the flow does not repeat exactly from an empty folder, as ``route-r12`` found in the final revision, and
``route-r13``'s three identical hold runs did not settle it. The hold stage's ``optimize_mirroring`` is where
runs part, with the same inputs and thread count.

What was not run
----------------

- ``make signoff`` from an empty folder, for both revisions, was not run at ``c5714ae``. Only the base counter
  partition was built from empty, and the other levels' repeatability is not known.
- No whole run with ``--record`` was made at ``c5714ae``. The release runs' ``record`` check compared their figures
  with ``runs/signoff.csv`` as ``route-r14`` wrote it.
