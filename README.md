# Crux-PMU

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Four counter partitions (`crux_sched`, one per warp scheduler, hardened once and placed four times) count scheduler events and take a sample of a warp's PC and stall reason when a counter overflows. A merge partition (`crux_merge`) adds 24 shared-unit counters, merges the five sample streams in timestamp order and sends one 128-bit record per cycle to the trace port. The top (`crux_pmu`) holds the AXI4-Lite register file, the timestamp and the event pipelines. The design is in SystemVerilog and is built for ASAP7 at 1.125 GHz with our own Yosys and OpenROAD flow, in two revisions: base, and final with context filtering.

![Routed top level](doc/img/crux_pmu_routed.png)

The routed top, base revision (run `route-r7`): the four counter partitions and the merge stand along the north edge, each with its SRAMs at its south edge, and the top's own logic lies in the south strip. Flops are red, logic blue, buffers green, clock gates yellow, SRAMs dark grey and fill light grey. The picture is drawn by `flow/picture.py` from the final databases of all three levels.

## Status

RTL freeze is declared at commit `329af9a` for both revisions. From there an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. Since then the partitions' protocol checks wait for their unit's reset (`ec5defb`, gate-level simulation in run `route-r2`), each of the merge's input queues registers its bound (`a64db54`, the merge's setup miss in `route-r2`), the register windows' flops went behind clock gates (`7eb519b`, idle power), the counter match stage registers its stall reason and slot mask with its mode (`a53adb9`, a bench test that failed on the RTL before it), and the partitions' checks arm only after 5 cycles of reset in a row (`de8aac1`, the top's gate-level runs in `route-r5`, which stopped on a credit check that armed on one low cycle of a reset pipeline started at a random value).

Run `route-r7` laid the base revision out again at every level, and the counter partition's final revision, on the RTL of `de8aac1` with two flow changes. Far leaf sinks of a clock tree now hang on a copy of their leaf's driver rather than on a buffer behind it (`b8f625a`): the merge's latest registers moved from 443.3 to 423.9 ps behind its pin, its register skew from 93.1 to 67.8 ps, and the flat core_clk skew from 103.9 to 82.4 ps against 100. The ECO swaps cells between ASAP7's threshold-voltage flavours, which keeps every wire, before it resizes, buffers or reroutes, and it routes with the clock nets' non-default rules taken off (`8a91651`): the merge's ECO took 23 minutes and its route ended at 0 violations, where `route-r6`'s took 2 hours and left 720, and the top's and the base counter partition's needed no route. The counter partition and the merge pass their whole sign-off runs in the base revision: `crux_sched` (SIGNOFF PASS, 28 checks) and `crux_merge` (SIGNOFF PASS, 28 checks, setup +2.7 ps where `route-r6` missed by 4.4 ps), and the counter partition's final revision passes too (SIGNOFF PASS, 29 checks, the frozen check among them). The top's whole run passed every check but levels and ended SIGNOFF FAIL (28 passed, failed: levels): it had begun while the merge's second run was emptying the merge's sign-off folder, and levels found no run of the merge on its GDS. A `--only levels` run after the merge's PASS passed 2 of 2; a second whole run of the top passed every check up to LVS and was stopped at landing, with its DRC unfinished, so it gave no verdict. The top was laid out on the counter partition's final views and on the merge's global-route views of this pass, whose register latency (345.6 ps) lies 3.9 ps under its final view's (349.5 ps); its sign-off run times it against the final views. Of the own checks, flat timing misses setup by 1.3 ps at SS on one crossing from a counter partition's record register to a merge entry gate's enable and meets everything else; idle power (10.20% of full load against 14%), scan shift (22, 22 and 118 chains), the four-state reset simulation, `LOST` saturation and the floorplan measures (2.013:1, channels 11.664 um) pass. The record is `runs/route-r7.rst`; earlier passes are in `runs/route-r6.rst` to `runs/route-r2.rst`. Every open item stands in `signoff/pending` with its figure. The figures come from run `route-r7`: the layouts from the flow of `b8f625a` (tree) and `8a91651` (ECO), the sign-off runs made between `8a91651` and `c5dea91`, which differ from this commit in the run records, this file, the pending list and the clock-spread report target.

| target | required | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | WNS at least 0 | `crux_sched` +23.4 ps (base) and +16.4 ps (final); `crux_merge` +2.7 ps; top +25.2 ps | sign-off, `route-r7` |
| hold at SS, TT and FF, 8 ps uncertainty | WNS at least 0 | `crux_sched` +3.7 ps (base) and +2.4 ps (final); `crux_merge` +2.2 ps; top +0.03 ps at FF (after 120 cells swapped to a slower flavour in its ECO) | sign-off, `route-r7` |
| detailed route | no violation | 0 by sign-off's routing check and DRC clean at every level and in both revisions of the counter partition; by the router's own count 0 after detailed routing and after every ECO route (`crux_sched` 41 min, final 1 h 24 min, `crux_merge` 2 h 15 min, the top 30 min, with up to three routes sharing 15 cores; the ECO routes of the final counter partition 8 min and of the merge 17 min) | `route-r7` |
| global route overflow | none | 0 at every level | `route-r7` |
| trace throughput, every source backlogged | 1 record per cycle | 1.0 in both revisions (the final's 0.9992 came from the bench's stimulus, which left no scheduler source backlogged) | bench `workload`, `ca3a0f4` |
| drain of one scheduler's overflowing counters | at most 1 cycle per counter | 1.0 | bench `burst`, `ca3a0f4` |
| capture latency without contention | at most 8 cycles | 2 | bench `events`, `order`, `ca3a0f4` |
| placed cells, all levels | about 117,000 | 4 x 22,984 (`crux_sched`), 41,218 (`crux_merge`) and the top's own 7,954, 141,108 (21% over) in all, at the floor of 12 counters; by class in `runs/route-r7.rst` | sign-off's count and `make cells-LEVEL`, `route-r7` |
| counter partition utilization | 51% (base), 55% (final) | 50.33% (base), 54.50% (final) | `flow/measure.py`, `route-r7` |
| merge utilization | 53% | 52.29% | `flow/measure.py`, `route-r7` |
| scan chains | at most 300 flops | 170 (counter partition), 271 (merge), 72 (top) | `route-r4` floorplan check, `route-r2` |
| SLVT share | at most 35% of cells | 8.41% (counter partition), 9.28% (final counter partition), 15.86% (merge), 8.79% (the top's own cells; 10.61% over the whole design) | `flow/measure.py`, `route-r7` |
| outline | about 2:1, long side north | 340.848 x 169.29 um, 2.01:1 | `route-r4` floorplan; `flow/measure.py` read 2.35:1 on `route-r3` and failed |
| clock insertion, flat | core 595 ps, AXI 714 ps | core_clk 551.3 ps, axi_clk 543.7 ps (571.2 and 537.1 ps in `route-r6`) | `flow/flat_timing.py`, `route-r7` at `3a8d744` |
| clock skew, flat | at most 100 ps | core_clk 82.4 ps (103.9 ps in `route-r6`), axi_clk 11.6 ps | `flow/flat_timing.py`, `route-r7` at `3a8d744` |
| setup and hold, flat | WNS at least 0 | setup -1.3 ps at SS on one crossing (`u_sched3/rec_valid_reg` to the enable of a merge entry gate), a miss; hold +2.2 ps at FF | `flow/flat_timing.py`, `route-r7` at `3a8d744` |
| channels between partitions | at most 12 um | 11.664 um, all four | `route-r4` floorplan, `route-r3` measured |
| idle power, profiling off and drained | at most 14% of full load | 10.20% (4.62 of 45.33 mW; 9.61% in `route-r5`) | `tests/power`, `route-r7` |
| static IR drop | 1% in a partition, 2% at the top | 0.16% (`crux_sched`), 0.20% (final), 0.26% (`crux_merge`), top 0.63% | sign-off, `route-r7` |

What is closed: the specification, interface and review table, with the review of the outline reshape and the clock trunk; the Murphi models; the full-size RTL of both revisions with its bench (bench 15, 15 and 16 runs passing at the counter partition, merge and top, coverage 99% of lines and branches, mutants 28, 29 and 27 of 30 in `make ci` at `c5dea91`); the final revision's throughput; the counter partition and the merge in the base revision by their whole sign-off runs (SIGNOFF PASS, run `route-r7`), and every check of the top's whole run but levels, whose failure came from the order of the runs; the counter partition's final revision (SIGNOFF PASS, its pins, pin order and outline frozen to the base's); the flat clock insertion and skew; the hand-off views, pin files and the revision comparison (`make handoff`, `make compare-LEVEL`, tried on copies of `route-r3`'s databases), and a final floorplan that stops on any pin that differs from the base's; CI (`.ci/run` passed from a clean clone of `c5dea91` with an empty HOME in 20 min 34 s; the commits after it change records, the pending list and this file).

What is open, each with its figure in `signoff/pending` where a check has read it: flat timing's setup (-1.3 ps at one crossing into a merge entry gate, which each level meets on its own budgets); the top's SIGNOFF PASS, which waits for a whole run made after the merge's (its first run failed only levels, for the order of the runs; `--only levels` then passed); the final revision's merge and top, which were not laid out; the placed-cell count (141,108 against about 117,000). Not yet done: the release run and release 1.0.

Known weaknesses, found in the runs and their reports, none of them hidden by a waiver:

- The merge's binding path runs from a counter's increment register, on a gated branch clocked about 410 ps behind the merge's pin, to a loss register of the register window on the ungated tree at about 360 ps, so it gives up about 50 ps of skew; sign-off reads +2.7 ps on that family of paths, after the ECO's swaps and 17 resized cells.
- The top meets hold by +0.03 ps at FF in sign-off. Its ECO swapped 120 cells to slower flavours on 125 hold paths and read +0.9 ps on the flow's own extraction, so that margin rests on the two extractions agreeing within a picosecond.
- An ECO that moves or adds cells still makes the router's first pass dirty: 851 violations for 82 rerouted nets in the merge, 62 for 5 nets in the final counter partition, and 659 after a forced repair of 208 cells in a trial, where a routed database read back and routed again with nothing changed passes at 0. The cause was not found. The ECO swaps first so that it seldom reroutes.
- The ECO takes the clock nets' non-default rules off before it routes, since the reloaded clock wires break that rule's spacing against the rails in the router's own check. The clock wires keep the spacing they were routed with; the ECO's new wires beside them are held only to the LEF's spacing, which is what sign-off holds every net to.
- The top of `route-r7`, like `route-r6`'s, was laid out on the merge's global-route views, whose register latency lies 3.9 ps under the final view's; the trunk balance at the merge rests on that estimate until a top is built on the merge's final views.
- The merge's SLVT share is 15.86% (8.33% in `route-r5`). In `route-r7` the global route's repair swapped 285 cells to a faster flavour and the ECO 160; the share was not traced further. It is within the 35% limit.
- Detailed routing took 2 h 15 min for the merge (`route-r7`, 8 threads, with other routes beside it; 1 h 33 min in `route-r5` with fewer), over the review's aim of about 1.5 hours.
- The partition checks' new cycle counters are not synthesized, but they changed the order in which ABC met the cells: the counter partition synthesized to 20,929 cells against 20,649 in `route-r5`, with the same flops.
- The power breakdown in `tests/power/breakdown.rst` is still `route-r3`'s. There the clock tree above the closed gates took 4.28 of the idle 6.76 mW, 1.62 mW of it the tree builder's latency padding.
- `LOST` saturation is tested by a unit bench of the register window (`make lost-saturation`), since the top-level bench cannot reach 2^32 losses in its time. An enable shorter than 5 cycles cannot be produced from the ports, since the AXI slave accepts one write every 10 cycles, so only the timestamp assertion covers it.
- Mutants that survive: in the counter partition `path_live` stuck at 1 (it needs an enable of one cycle, which the AXI slave cannot produce) and the `configured` term of one counter stuck at 1 (that term only stops the two increments already in the match pipeline when SELECT goes to off, inside the 4 cycles that the interface leaves free); in the merge bit 29 of the `LOST` read (it needs 2^29 losses; `make lost-saturation` covers it) and the inverted reset term of the leave registers' gate (it changes only the state at power-up), in `route-r7`'s runs; at the top `u_bridge.axi_running` stuck at 1 (not visible with legal reset lengths), the reset term of an input queue's watermark (unused while its valid bit is clear) and the null-hold term in the record output (it moves a record by a cycle, which the specification leaves free), in `make ci` at `c5dea91`.
- The partitions' checks now arm after 5 cycles of reset in a row. A reset shorter than 5 cycles is outside the interface, and such a reset leaves the checks unarmed rather than failing.
- The shared-unit source queues its samples in 4 entries while the partitions' bounds catch up, so a burst of more than 4 shared-unit overflows loses samples even with the trace port ready. The interface states this.

## Using it

Tools that the project needs: `signoff` (the sign-off command, on PATH), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls:

    make ci

It checks the locked limits, runs the bench on the RTL with coverage and mutants at every level, takes `crux_sched` through global placement with its constraint, macro and supply checks, holds the placed design to the floorplan and scan targets, and runs `signoff run --early` on every level.

Other targets: `make place` (every level through placement and timing repair, `THREADS=4` by default, `REV=base` or `REV=final`), `make route-LEVEL` (to GDS), `make views-PARTITION` (abstract and timing views at SS, TT and FF), `make signoff` (every level to GDS, the whole sign-off run of each, then `make own-checks`), `make signoff-LEVEL` (one level's whole run), `make own-checks` (`measure-LEVEL`, `scan-shift`, `reset-x`, `lost-saturation`, `flat` and `power`), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and a pin file for every level, into `build/REV/LEVEL/handoff`), `make compare-LEVEL` (the final revision's macros and supply shapes against the base's), `make cells-LEVEL` (placed cells by class), `make clock-spread-LEVEL` (every register's clock arrival at SS on the final extracted wires), `make power-breakdown` (the table in `tests/power/breakdown.rst`), and `make model` (the Murphi models, outside CI). `PARTITION.views_from=route_global` builds the top on a partition's global-route views, as run `route-r2` did for the merge, and `SIGNOFF_RECORD=--record` writes a whole run's figures to `runs/signoff.csv`.

## Documents

- `doc/spec.rst`: the specification, with pipeline, record channel, merge order, floorplan and clocking.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
