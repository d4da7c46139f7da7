# Crux-PMU

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Four counter partitions (`crux_sched`, one per warp scheduler, hardened once and placed four times) count scheduler events and take a sample of a warp's PC and stall reason when a counter overflows. A merge partition (`crux_merge`) adds 24 shared-unit counters, merges the five sample streams in timestamp order and sends one 128-bit record per cycle to the trace port. The top (`crux_pmu`) holds the AXI4-Lite register file, the timestamp and the event pipelines. The design is in SystemVerilog and is built for ASAP7 at 1.125 GHz with our own Yosys and OpenROAD flow, in two revisions: base, and final with context filtering.

![Routed top level](doc/img/crux_pmu_routed.png)

The routed top, base revision (run `route-r5`): the four counter partitions and the merge stand along the north edge, each with its SRAMs at its south edge, and the top's own logic lies in the south strip. Flops are red, logic blue, buffers green, clock gates yellow, SRAMs dark grey and fill light grey. The picture is drawn by `flow/picture.py` from the final databases of all three levels.

## Status

RTL freeze is declared at commit `329af9a` for both revisions. From there an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. Since then the partitions' protocol checks wait for their unit's reset (`ec5defb`, gate-level simulation in run `route-r2`), each of the merge's input queues registers its bound (`a64db54`, the merge's setup miss in `route-r2`), the register windows' flops went behind clock gates (`7eb519b`, idle power), and the counter match stage registers its stall reason and slot mask with its mode (`a53adb9`, a bench test that failed on the RTL before it: a SELECT switched from a stall reason to an event bit counted the new code's low bits as a stall reason for one cycle).

Run `route-r5` rebuilt every level from synthesis on the RTL of `a53adb9`, with global-route adjustments per layer (`3d2b536`, `60a8391`), on `route-r4`'s outline (340.848 x 169.29 um, 2.01:1). The machine of its first attempt was replaced, and its build folder lost, before any of those layouts finished, so every layout figure of `route-r5` comes from the rebuild on a 15-core machine with 48 GB. The counter partition passes its whole sign-off run in both revisions (SIGNOFF PASS: 28 checks in the base, 29 in the final, whose frozen check holds its pins, pin order and outline to the base's). The merge routes in 1 h 33 min with no violation and passes 24 checks of its whole run, but misses setup by 44.2 ps at its input queue entries' gate enables from `src0_valid` (SIGNOFF FAIL, on that and on three pending rows that the new layout had made stale; with those rows removed, a second run of slack, gatesim, clocks and electrical with its own output folder read slack open, gatesim passed, clocks open and electrical open). The top, laid out again on both partitions' final views (floorplan to GDS in about 40 minutes, its synthesis reused), passes 25 checks of its whole run, timing among them (setup +13.4 ps, hold +1.8 ps) with DRC clean and LVS passed (SIGNOFF FAIL, on three pending rows that the new layout had made stale, since removed; open: its gate-level runs, which stop on a counter partition's credit check at start-up, and its levels check, which waits for the merge). Across the levels, flat timing meets clock insertion (532.0 ps against 595) and skew (58.3 ps against 100) and misses setup by 14.6 ps on the merge's path; idle power is 9.61% of full load against 14%. The final revision's merge and top were not laid out in this pass. The record is `runs/route-r5.rst`; earlier passes are in `runs/route-r4.rst`, `runs/route-r3.rst` and `runs/route-r2.rst`. Every open item stands in `signoff/pending` with its figure. The figures come from run `route-r5`: synthesis and the partitions' layouts at `fcda5d2`, the merge's and final counter partition's ECOs and the top at `ee7315a`, and the whole sign-off runs and own checks on those builds.

| target | required | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | WNS at least 0 | `crux_sched` +18.3 ps (base) and +5.3 ps (final); `crux_merge` -44.2 ps at 10 of 12,641 endpoints, the input queue entries' gate enables from `src0_valid`; top +13.4 ps | sign-off, `route-r5` |
| hold at SS, TT and FF, 8 ps uncertainty | WNS at least 0 | `crux_sched` +3.2 ps (base) and +0.6 ps (final); `crux_merge` +2.2 ps; top +1.8 ps | sign-off, `route-r5` |
| detailed route | no violation | 0 at every level by sign-off's routing and DRC checks. By the router's own count 0 at every level (`crux_sched` in 35 min, final 59 min, `crux_merge` in 1 h 33 min, the top in 26 min), except the final counter partition's ECO route, which ended with 389 spacing violations on clock nets | `route-r5` |
| global route overflow | none | 0 at every level | `route-r5` |
| trace throughput, every source backlogged | 1 record per cycle | 1.0 in both revisions (the final's 0.9992 came from the bench's stimulus, which left no scheduler source backlogged) | bench `workload`, `ca3a0f4` |
| drain of one scheduler's overflowing counters | at most 1 cycle per counter | 1.0 | bench `burst`, `ca3a0f4` |
| capture latency without contention | at most 8 cycles | 2 | bench `events`, `order`, `ca3a0f4` |
| placed cells, all levels | about 117,000 | 4 x 22,662 (`crux_sched`), 41,939 (`crux_merge`) and the top's own 7,995, 140,582 (20% over) in all, at the floor of 12 counters; by class in `signoff/pending` | sign-off's count and `make cells-LEVEL`, `route-r5` |
| counter partition utilization | 51% (base), 55% (final) | 49.99% (base), 54.28% (final) | `flow/measure.py`, `route-r5` |
| merge utilization | 53% | 53.04% | `flow/measure.py`, `route-r5` |
| scan chains | at most 300 flops | 170 (counter partition), 271 (merge), 72 (top) | `route-r4` floorplan check, `route-r2` |
| SLVT share | at most 35% of cells | 9.23% (counter partition), 10.02% (final counter partition), 8.33% (merge), 9.27% (top's own cells) | `flow/measure.py`, `route-r5` |
| outline | about 2:1, long side north | 340.848 x 169.29 um, 2.01:1 | `route-r4` floorplan; `flow/measure.py` read 2.35:1 on `route-r3` and failed |
| clock insertion, flat | core 595 ps, AXI 714 ps | core_clk 532.0 ps, axi_clk 537.9 ps (627.7 and 643.6 ps in `route-r3`) | `flow/flat_timing.py`, `route-r5` |
| clock skew, flat | at most 100 ps | core_clk 58.3 ps (109.7 ps in `route-r3`), axi_clk 20.0 ps | `flow/flat_timing.py`, `route-r5` |
| channels between partitions | at most 12 um | 11.664 um, all four | `route-r4` floorplan, `route-r3` measured |
| idle power, profiling off and drained | at most 14% of full load | 9.61% (4.27 of 44.48 mW; 14.70% in `route-r3`, before the register windows' clock gates) | `tests/power`, `route-r5` |
| static IR drop | 1% in a partition, 2% at the top | 0.23% (`crux_sched`), 0.27% (`crux_merge`), top 0.63% | sign-off, `route-r5` |

What is closed: the specification, interface and review table, with the review of the outline reshape and the clock trunk; the Murphi models; the full-size RTL of both revisions with its bench (bench 15, 15 and 16 runs passing at the counter partition, merge and top, coverage 99% of lines and branches, mutants 28, 28 and 27 of 30 in `make ci` at `fcda5d2`); the final revision's throughput; the counter partition, signed off in both revisions on the RTL of `a53adb9` (SIGNOFF PASS, run `route-r5`), the final one with its pins, pin order and outline frozen to the base's; the merge's routed layout, which passes 24 checks of its sign-off; the top's routed layout on both partitions' final views, whose timing, electrical, DRC and LVS checks pass; the flat clock insertion and skew; idle power (9.61%); the hand-off views, pin files and the revision comparison (`make handoff`, `make compare-LEVEL`, tried on copies of `route-r3`'s databases), and a final floorplan that stops on any pin that differs from the base's; CI (`make ci` passed from a clean clone with an empty HOME at `fcda5d2` in 19 min 41 s, at `ee7315a` in 57 min 13 s at the lowest priority beside three layouts, and at `eafd17e` in 17 min 54 s; the commits after `eafd17e` change the README, the run record and a comment in `flow/eco.tcl`, and `make ci` was not run on them).

What is open, each with its figure in `signoff/pending`: the merge's setup (-44.2 ps at its input queue entries' gate enables from `src0_valid`), its clock slew at TT (68.7 ps against 60 at 7 pins) and one pin 0.3 ps over the slew limit; the top's gate-level runs (12 of 24 stop at 1 ns on the counter partition's credit check) and its levels check, which waits for the merge; flat setup (-14.6 ps, the merge's path); the final revision's merge and top, which were not laid out in `route-r5`; the placed-cell count (140,582 against about 117,000). Not yet done: the release run and release 1.0.

Known weaknesses, found in the runs and their reports, none of them hidden by a waiver:

- The merge routes in 1 h 33 min (`route-r5`: 17,596, 2,968, 2,650, 102, 6 and 0 violations), against 3 h 54 min in `route-r2` and an unfinished route in `route-r4`; the global-route adjustments of 0.35 on M2 and 0.3 on M3 leave pin access more room. Its ECO route, which goes over the whole die (see below), took 1 h 19 min.
- Detailed routing took 35 min for the counter partition, 1 h 33 min for the merge and 26 min for the top (`route-r5`, 8 threads, with two or three layouts sharing 15 cores).
- The ECO's wire-removal loop finds little to remove, because the repair commands remove the wires of the nets that they change themselves; it only finds the nets of cells that the electrical repair resized (211 in the merge's ECO of `route-r5`). The ECO's detailed route still works over the whole die: the merge's started at 2,503 violations and took 1 h 19 min.
- Idle power reads 9.61% of full load in `route-r5`, the first layout with the register windows' clock gates (14.70% in `route-r3`). The breakdown in `tests/power/breakdown.rst` is still `route-r3`'s and was not made again on `route-r5`: there the clock tree above the closed gates took 4.28 of the idle 6.76 mW, 1.62 mW of it the tree builder's latency padding, which `route-r5` still carries; that padding needs a delay of its own at the root of the ungated registers, since the tree builder's `-no_insertion_delay` alone spread the counter partition's registers over 174 ps.
- The trunk's balance overshoots by 13.6 ps at the top's own registers (485.1 ps against a target of 471.5 ps in `route-r5`), since the first round counts the top's delay buffers at an assumed 20 ps each.
- `LOST` saturation is tested by a unit bench of the register window (`make lost-saturation`, 140 s), since the top-level bench cannot reach 2^32 losses in its time. An enable shorter than 5 cycles cannot be produced from the ports, since the AXI slave accepts one write every 10 cycles, so only the timestamp assertion covers it.
- Mutants that survive (`make ci`, `fcda5d2`): in the counter partition `path_live` stuck at 1 (it needs an enable of one cycle, which the AXI slave cannot produce) and the `configured` term of one counter stuck at 1 (that term only stops the two increments already in the match pipeline when SELECT goes to off, inside the 4 cycles that the interface leaves free); in the merge bit 29 of the `LOST` read (it needs 2^29 losses; `make lost-saturation` covers it) and the inverted reset term of the leave registers' gate (it changes only the state at power-up); at the top `u_bridge.axi_running` stuck at 1 (not visible with legal reset lengths), the reset term of an input queue's watermark (unused while its valid bit is clear) and the null-hold term in the record output (it moves a record by a cycle, which the specification leaves free).
- The record output's check 'credit returned with none outstanding' fired in 5 of 48 runs of a trial that started every register at a random value instead of X, since the reset pipeline then starts in a random state. The bench starts from X and does not see it. Sign-off's gate-level runs of the top start from seeded values, and 12 of its 24 runs stop on this check at 1 ns from seed 1 (`route-r5`). It is not yet known whether the check arms too early or the RTL is at fault; mending either changes the partitions' RTL and so their layouts.
- The final counter partition's ECO route stopped with DRT-1231 (a pin without an access point) on a scan enable pin. The ECO now removes that net's wires and routes again in the same session (`ee7315a`); the second route ended after 64 passes with 389 spacing violations on clock nets (148 on M1, 222 on M2), which carry a wider non-default spacing that sign-off does not hold them to. Sign-off's DRC on three draws of 36 windows (the whole run, `--seed 2` and `--seed 3`) found no marker outside the stock rules, and M1 spacing is one of those. The flow passes a database with the router's remaining violations on rather than stopping.
- The merge's setup miss and the flat one are the same path: an input queue entry's clock gate sits early in the tree (about 174 ps) while `src0_valid` arrives on a budget that counts from the registers' mean (369 ps), and the ICG's setup is 83 ps on a slow enable. The ECO's sizing reached -26.4 ps on its estimate, and the routed result is -44.2 ps.
- The shared-unit source queues its samples in 4 entries while the partitions' bounds catch up, so a burst of more than 4 shared-unit overflows loses samples even with the trace port ready. The interface states this.

## Using it

Tools that the project needs: `signoff` (the sign-off command, on PATH), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls:

    make ci

It checks the locked limits, runs the bench on the RTL with coverage and mutants at every level, takes `crux_sched` through global placement with its constraint, macro and supply checks, holds the placed design to the floorplan and scan targets, and runs `signoff run --early` on every level.

Other targets: `make place` (every level through placement and timing repair, `THREADS=4` by default, `REV=base` or `REV=final`), `make route-LEVEL` (to GDS), `make views-PARTITION` (abstract and timing views at SS, TT and FF), `make signoff` (every level to GDS, the whole sign-off run of each, then `make own-checks`), `make signoff-LEVEL` (one level's whole run), `make own-checks` (`measure-LEVEL`, `scan-shift`, `reset-x`, `lost-saturation`, `flat` and `power`), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and a pin file for every level, into `build/REV/LEVEL/handoff`), `make compare-LEVEL` (the final revision's macros and supply shapes against the base's), `make cells-LEVEL` (placed cells by class), `make power-breakdown` (the table in `tests/power/breakdown.rst`), and `make model` (the Murphi models, outside CI). `PARTITION.views_from=route_global` builds the top on a partition's global-route views, as run `route-r2` did for the merge, and `SIGNOFF_RECORD=--record` writes a whole run's figures to `runs/signoff.csv`.

## Documents

- `doc/spec.rst`: the specification, with pipeline, record channel, merge order, floorplan and clocking.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
