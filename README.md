# Crux-PMU

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Four counter partitions (`crux_sched`, one per warp scheduler, hardened once and placed four times) count scheduler events and take a sample of a warp's PC and stall reason when a counter overflows. A merge partition (`crux_merge`) adds 24 shared-unit counters, merges the five sample streams in timestamp order and sends one 128-bit record per cycle to the trace port. The top (`crux_pmu`) holds the AXI4-Lite register file, the timestamp and the event pipelines. The design is in SystemVerilog and is built for ASAP7 at 1.125 GHz with our own Yosys and OpenROAD flow, in two revisions: base, and final with context filtering.

![Placed top level](doc/img/crux_pmu_placed.png)

The placed top, base revision (run `place-c12`, commit `b34e3d9`): the four counter partitions and the merge stand along the north edge, each with its SRAMs at its south edge, and the top's own logic lies in the south strip. Flops are red, logic blue, buffers green, clock gates yellow and SRAMs dark grey. The picture is drawn by `flow/picture.py`.

## Status

The flow now runs every stage to GDS: clock tree with gated-branch balancing, setup repair at SS, hold repair at SS and FF, global and detailed route, an ECO stage on the routed database, fill, GDS and the partitions' timing views one corner a session. The first pass through it (run `route-r1`, RTL of commit `109bd53`) routed `crux_sched` in detail without a violation, and its ECO was stopped at the end of the session in its own detailed route (415 violations left after two iterations); `crux_merge` went through global route, and its detailed route was stopped after its first iteration left 19,239 violations. The top has not been built past synthesis, since it needs the routed partitions' views, and no whole sign-off run has been made. No level is signed off, and the open items stand in `signoff/pending`.

| target | required | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | WNS at least 0 | `crux_sched` routed and extracted -36.4 ps (12 endpoints); `crux_merge` -128.5 ps at global route (routing estimates); top not built | `route-r1`, `d32f516` |
| hold at SS and FF, 8 ps uncertainty | WNS at least 0 | `crux_sched` routed and extracted -8.8 ps (6 endpoints); `crux_merge` +11.3 ps at global route | `route-r1`, `d32f516` |
| detailed route | no violation | `crux_sched` 0 after 5 iterations; `crux_merge` 19,239 after its first, stopped | `route-r1`, `93c91eb` |
| global route overflow | none | 0 at both partitions (M3 at 48% and 61%) | `route-r1`, `93c91eb` |
| trace throughput, every source backlogged | 1 record per cycle | 1.0 base; 0.9992 final (open, cause not found) | bench `workload`, `109bd53` |
| drain of one scheduler's overflowing counters | at most 1 cycle per counter | 1.0 | bench `burst`, `109bd53` |
| capture latency without contention | at most 8 cycles | 2 | bench `events`, `order`, `109bd53` |
| placed cells, all levels | about 117,000 | not counted over a routed design yet; `crux_sched` routed places 22,693 (sign-off's count); 132,801 in all at placement before the clock tree, and hold repair then added 2,377 buffers to each counter partition and 5,157 to the merge | `place-c12`, `route-r1` |
| counter partition utilization | 51% | 49.9% at global route | `route-r1`, `93c91eb` |
| merge utilization | 53% | 54.1% at global route | `route-r1`, `93c91eb` |
| scan chains | at most 300 flops | 170 (counter partition), 271 (merge), 72 (top) | `place-c12`, `b34e3d9` |
| SLVT share | at most 35% of cells | 9.2% and 11.8% at global route | `route-r1`, `93c91eb` |
| clock skew inside a partition | 60 ps of the 100 ps | `crux_sched` 44 ps by sign-off's measure, routed; 87 ps (`crux_sched`) and 101 ps (`crux_merge`) by `report_clock_skew` after the tree, the derates included | `route-r1`, `93c91eb` |
| outline | about 2:1, long side north | 365.9 x 156.6 um (2.3:1) | `place-c12`, `b34e3d9` |
| channels between partitions | at most 12 um | 11.66 um | `place-c12`, `b34e3d9` |
| idle power, profiling off and drained | at most 14% of full load | 17.1% (counter partitions 12.9%, merge 13.2%, top's own cells 97%) on stand-ins: the partitions at global route with their clock trees, the top as synthesized, power at TT | `tests/power`, RTL `109bd53` |
| static IR drop | 1% in a partition, 2% at the top | `crux_sched` 0.27% (sign-off's ir, routed before the ECO); others not routed | `route-r1`, `93c91eb` |
| insertion delay, skew across the levels, flat timing | see the specification | not measured: the top is not routed; `crux_sched` alone 321 ps latency and 44 ps skew by sign-off's measure | `route-r1`, `93c91eb` |

What is closed: the specification, interface and review table; the Murphi models; the full-size RTL of both revisions with its bench (16 of 16 sign-off items on both revisions at `109bd53`); coverage at every level and mutants within the bars for `crux_pmu` and `crux_sched`; the four-state reset simulation (passes on the RTL at `109bd53` and on the synthesized netlists at `8decfe1`); the scan shift simulation through all 22 chains of the routed counter partition (before its ECO, run `route-r1`); CI (`make ci`, 20 min 12 s from a clean clone at `e159ffc`).

What is open: the counter partition's ECO, fill, GDS and views; the merge's detailed route, which does not converge yet; the top's layout, every whole sign-off run, the own checks on final netlists (scan shift, flat timing with skew and insertion, idle power, layout measures), the hand-off views, RTL freeze and the outlines for the limits (derived in `runs/route-r1.rst`).

Known weaknesses, found in the runs and their reports, none of them hidden by a waiver:

- The merge's path from an input queue's read pointer through the five-way compare to the leave register has 22 levels and misses by 40 ps after the tree (-65 ps at its worst, where a late gated branch launches and an early one captures). Late branches are not balanced by the flow, and repair cannot take that much out of the compare.
- The merge's first detailed-route iteration left 19,239 violations (M2 end-of-line keep-out and shorts most), against 9,182 in the counter partition, which routed down to 17 in three iterations. At 54% utilization and 61% of M3 at global route, the merge is denser than the counter partition.
- Idle power misses 14% on stand-ins (17.1%). The top's own cells draw the same with profiling off as under load (2.2 mW), since the timestamp, its delay line to the partitions and the reset pipelines run free, and each counter partition keeps about 1.1 mW, not yet broken down by instance (its clock tree above the gates runs in every cycle). Gating the top's timestamp delay line with the enable, a few cycles ahead as the partitions' front ends are, is the next RTL change to try.
- The shared-unit source queues its samples in 4 entries while the partitions' bounds catch up (about 10 cycles), so a burst of more than 4 shared-unit overflows loses samples even with the trace port ready. The interface states this.
- The merge's mutant draw is caught 25 of 30 times against the bar of 26 (`signoff/pending`). Its survivors lie in the shared-unit counters, which the bench drives too lightly. At the top, the bridge's `axi_running` stuck at 1, a null-register term and one shared event bit also survive.
- The bench leaves untested the events inside the 4-cycle enable window (a cycle-by-cycle comparison against the previous RTL covered the enable changes, but it is not in the repository), issues inside the 2-cycle PC invalidation window, and the saturation of `LOST`.
- The final revision's workload run measures 0.9992 records per cycle, short of the 1.0 that the base reaches. The cause is not found yet.
- CI takes 20 min 12 s, just over its 20-minute aim, since coverage joined it.

## Using it

Tools that the project needs: `signoff` (the sign-off command, on PATH), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls:

    make ci

It checks the locked limits, runs the bench on the RTL with coverage and mutants at every level, takes `crux_sched` through global placement with its constraint, macro and supply checks, holds the placed design to the floorplan and scan targets, and runs `signoff run --early` on every level.

Other targets: `make place` (every level through placement and timing repair, `THREADS=4` by default, `REV=base` or `REV=final`), `make route-LEVEL` (to GDS), `make views-PARTITION` (abstract and timing views at SS, TT and FF), `make signoff` (every level to GDS, the whole sign-off run of each, then `make own-checks`), `make own-checks` (`measure-LEVEL`, `scan-shift`, `reset-x`, `flat` and `power`), and `make model` (the Murphi models, outside CI).

## Documents

- `doc/spec.rst`: the specification, with pipeline, record channel, merge order, floorplan and clocking.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
