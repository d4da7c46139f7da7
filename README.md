# Crux-PMU

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Four counter partitions (`crux_sched`, one per warp scheduler, hardened once and placed four times) count scheduler events and take a sample of a warp's PC and stall reason when a counter overflows. A merge partition (`crux_merge`) adds 24 shared-unit counters, merges the five sample streams in timestamp order and sends one 128-bit record per cycle to the trace port. The top (`crux_pmu`) holds the AXI4-Lite register file, the timestamp and the event pipelines. The design is in SystemVerilog and is built for ASAP7 at 1.125 GHz with our own Yosys and OpenROAD flow, in two revisions: base, and final with context filtering.

![Placed top level](doc/img/crux_pmu_placed.png)

The placed top, base revision (run `place-c12`, commit `b34e3d9`): the four counter partitions and the merge stand along the north edge, each with its SRAMs at its south edge, and the top's own logic lies in the south strip. Flops are red, logic blue, buffers green, clock gates yellow and SRAMs dark grey. The picture is drawn by `flow/picture.py`.

## Status

This is the trial netlist. Every level is synthesized at full size and placed on its floorplan at the mission clock, and the RTL passes its bench on both revisions. Nothing is routed yet, so no level is signed off, and figures from placement use ideal clocks. The open items stand in `signoff/pending`.

| target | required | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty, at placement | WNS no worse than -44 ps | `crux_sched` -0.0 ps, `crux_merge` -0.5 ps, `crux_pmu` +86.1 ps | `place-c12`, `b34e3d9` |
| trace throughput, every source backlogged | 1 record per cycle | 1.0 base; 0.9992 final (open, cause not found) | bench `workload`, `782e8c5` |
| drain of one scheduler's overflowing counters | at most 1 cycle per counter | 1.0 | bench `burst`, `782e8c5` |
| capture latency without contention | at most 8 cycles | 2 | bench `events`, `order`, `782e8c5` |
| placed cells, all levels | about 117,000 | 132,801 (13% over at 12 counters, the smallest accepted) | `place-c12`, `b34e3d9` |
| counter partition utilization, routed | 51% | 45.7% at placement, before clock tree and hold repair | `place-c12`, `b34e3d9` |
| merge utilization, routed | 53% | 47.6% at placement | `place-c12`, `b34e3d9` |
| scan chains | at most 300 flops | 170 (counter partition), 271 (merge), 72 (top) | `place-c12`, `b34e3d9` |
| SLVT share | at most 35% of cells | 8.4%, 10.8%, 2.4% at placement | `place-c12`, `b34e3d9` |
| outline | about 2:1, long side north | 365.9 x 156.6 um (2.3:1) | `place-c12`, `b34e3d9` |
| channels between partitions | at most 12 um | 11.66 um | `place-c12`, `b34e3d9` |
| clock skew, insertion delay, static IR drop, idle power, hold at FF | see the specification | not measured: no clock tree or routing yet | |

What is closed: the specification, interface and review table; the Murphi models of the merge protocol; the full-size RTL of both revisions with its bench (12 runs on both revisions; mutants within the sign-off's bars for `crux_pmu` and `crux_sched`, coverage for `crux_pmu`); placement of every level within 5% of the period.

What is open: clock trees, routing, GDS and a whole sign-off run at every level; the final revision's layout; the project's own scripts for flat timing, skew, IR and idle power. The placed total misses the 117,000-cell estimate by 13%, mostly in the merge, whose 24 counters and five queues take 37,409 placed cells against 19,000 planned.

Known weaknesses, found in the runs and their reports, none of them hidden by a waiver:

- The counter partition's front-end gate opens while any counter has an event selected, even with profiling off, because the enable reaches the partition 3 cycles after the events it governs. The idle-power target (profiling off, event buses toggling) has not been measured and may be missed unless software clears the selects.
- The shared-unit source queues its samples in 4 entries while the partitions' bounds catch up (about 10 cycles), so a burst of more than 4 shared-unit overflows loses samples even with the trace port ready. The interface states this.
- `reg_enable` enters the count stage of both partitions without a register and is their worst path at placement.
- The partitions' timing views are written at SS only and from before the clock tree, so the top's hold and fast-corner figures are not yet meaningful.
- The merge's mutant draw is caught 25 of 30 times against the bar of 26 (`signoff/pending`). Its survivors lie in the shared-unit counters, which the bench drives too lightly. At the top, the bridge's `axi_running` stuck at 1 and the null register's hold stuck at 0 (which only delays a bound) also survive, and `configured_any` stuck at 1 is a power-saving enable that changes no output.
- The bench leaves untested the events inside the 4-cycle enable window, issues inside the 2-cycle PC invalidation window, and the saturation of `LOST`.
- The final revision's workload run measures 0.9992 records per cycle, short of the 1.0 that the base reaches. The cause is not found yet.

## Using it

Tools that the project needs: `signoff` (the sign-off command, on PATH), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls:

    make ci

It checks the locked limits, runs the bench on the RTL with mutants at every level (coverage joins at RTL freeze), takes `crux_sched` through global placement with its constraint, macro and supply checks, holds the placed design to the floorplan and scan targets, and runs `signoff run --early` on every level.

Other targets: `make place` (every level through placement and timing repair, `THREADS=4` by default, `REV=base` or `REV=final`), `make synth-LEVEL`, `make place-LEVEL`, and `make model` (the Murphi models, outside CI).

## Documents

- `doc/spec.rst`: the specification, with pipeline, record channel, merge order, floorplan and clocking.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
