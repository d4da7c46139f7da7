# Crux-PMU

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Four counter partitions (`crux_sched`, one per warp scheduler, hardened once and placed four times) count scheduler events and take a sample of a warp's PC and stall reason when a counter overflows. A merge partition (`crux_merge`) adds 24 shared-unit counters, merges the five sample streams in timestamp order and sends one 128-bit record per cycle to the trace port. The top (`crux_pmu`) holds the AXI4-Lite register file, the timestamp and the event pipelines. The design is in SystemVerilog and is built for ASAP7 at 1.125 GHz with our own Yosys and OpenROAD flow, in two revisions: base, and final with context filtering.

![Routed top level](doc/img/crux_pmu_routed.png)

The routed top, base revision (run `route-r5`): the four counter partitions and the merge stand along the north edge, each with its SRAMs at its south edge, and the top's own logic lies in the south strip. Flops are red, logic blue, buffers green, clock gates yellow, SRAMs dark grey and fill light grey. The picture is drawn by `flow/picture.py` from the final databases of all three levels.

## Status

RTL freeze is declared at commit `329af9a` for both revisions. From there an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. Since then the partitions' protocol checks wait for their unit's reset (`ec5defb`, gate-level simulation in run `route-r2`), each of the merge's input queues registers its bound (`a64db54`, the merge's setup miss in `route-r2`), the register windows' flops went behind clock gates (`7eb519b`, idle power), the counter match stage registers its stall reason and slot mask with its mode (`a53adb9`, a bench test that failed on the RTL before it), and the partitions' checks arm only after 5 cycles of reset in a row (`de8aac1`, the top's gate-level runs in `route-r5`, which stopped on a credit check that armed on one low cycle of a reset pipeline started at a random value).

Run `route-r6` laid every level out again on the RTL of `de8aac1` and the clock-tree changes of `a057401`: a gated branch's balancing buffers go ahead of its gate, so that the gate's enable is checked against the later clock, and the merge (and, from `28e7f96`, the counter partition) gives its far leaf sinks a buffer of their own. The counter partition passes its whole sign-off run in the base revision (SIGNOFF PASS, 28 checks, setup +18.5 ps, hold +4.3 ps, at `74495aa`). Its final revision failed only its clock slew at TT (67.2 ps against 60 at 3 pins, a far leaf), and was laid out again with the far-leaf buffers that the merge uses (`28e7f96`): its whole run then gave SIGNOFF PASS (29 checks, the frozen check among them; setup +7.9 ps, hold +1.1 ps, clock slew 39.7 ps). The merge routed with no violation in 2 h 21 min, and on its own extraction the entry gates' enables that missed by 44.2 ps in `route-r5` now meet by 31.5 ps; its worst paths before the ECO are the register read data (-27.5 ps) and the leave registers (-13.0 ps), which the ECO's repair brought to +0.015 ps on its estimate. Its ECO route goes over the whole die again; it stopped on DRT-1231, retried, and ended with 720 of the router's own violations (639 of them on clock nets), which sign-off's routing check passes. Slack, clocks, electrical and routing were run on that final database (a `--only` run): setup misses by 4.4 ps at 4 endpoints (the shared counters' loss registers and the register read data; -44.2 ps at 10 in `route-r5`), hold, the clock slew at TT and the electrical limits pass. The merge's whole sign-off run was not made in this pass. The top was laid out on the counter partition's final views and the merge's global-route views; run against the merge's final views, its slack, clocks and electrical checks pass (setup +32.1 ps, hold +0.8 ps, a `--only` run), and the rest of its sign-off was not run in this pass. The top's gate-level runs, which stopped at 1 ns in `route-r5`, pass 24 of 24 on `route-r5`'s top netlists with the checks of `de8aac1` (a `--only gatesim` run). The record is `runs/route-r6.rst`; earlier passes are in `runs/route-r5.rst` to `runs/route-r2.rst`. Every open item stands in `signoff/pending` with its figure. The figures come from run `route-r6`: every layout from the flow of `a057401` (the final counter partition's second layout from `28e7f96`), the counter partition's sign-off runs at `74495aa` and `28e7f96`.

| target | required | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | WNS at least 0 | `crux_sched` +18.5 ps (base) and +7.9 ps (final); `crux_merge` -4.4 ps at 4 of 12,641 endpoints, the shared counters' loss registers and the register read data (-44.2 ps at 10 in `route-r5`; the entry gates' enables now meet); top +32.1 ps | sign-off, `route-r6`; the merge's and the top's from `--only` runs on their final databases |
| hold at SS, TT and FF, 8 ps uncertainty | WNS at least 0 | `crux_sched` +4.3 ps (base) and +1.1 ps (final); `crux_merge` +1.6 ps; top +0.8 ps | sign-off, `route-r6`; the merge's and the top's from `--only` runs |
| detailed route | no violation | 0 by sign-off's routing check at the counter partition (both revisions) and the merge, with DRC clean at the counter partition. By the router's own count 0 after detailed routing at every level of `route-r6` (`crux_sched` in 1 h 7 min, final 1 h 7 min, `crux_merge` in 2 h 21 min, the top in 41 min, with up to four routes sharing 15 cores); the counter partition's ECO routes end at 0 (the final's of `route-r5` left 389), and the merge's ECO route, after a DRT-1231 retry, left 720 (639 on clock nets, 27 shorts) | `route-r6` |
| global route overflow | none | 0 at every level | `route-r6` |
| trace throughput, every source backlogged | 1 record per cycle | 1.0 in both revisions (the final's 0.9992 came from the bench's stimulus, which left no scheduler source backlogged) | bench `workload`, `ca3a0f4` |
| drain of one scheduler's overflowing counters | at most 1 cycle per counter | 1.0 | bench `burst`, `ca3a0f4` |
| capture latency without contention | at most 8 cycles | 2 | bench `events`, `order`, `ca3a0f4` |
| placed cells, all levels | about 117,000 | 4 x 23,124 (`crux_sched`), 41,237 (`crux_merge`) and the top's own 7,769, 141,502 (21% over) in all, at the floor of 12 counters; by class in `runs/route-r6.rst` | sign-off's count and `make cells-LEVEL`, `route-r6` |
| counter partition utilization | 51% (base), 55% (final) | 50.47% (base), 54.58% (final) | `flow/measure.py`, `route-r6` |
| merge utilization | 53% | 52.27% | `flow/measure.py`, `route-r6` |
| scan chains | at most 300 flops | 170 (counter partition), 271 (merge), 72 (top) | `route-r4` floorplan check, `route-r2` |
| SLVT share | at most 35% of cells | 8.33% (counter partition), 9.48% (final counter partition), 15.74% (merge); 9.27% (top's own cells) in `route-r5` | `flow/measure.py`, `route-r6` and `route-r5` |
| outline | about 2:1, long side north | 340.848 x 169.29 um, 2.01:1 | `route-r4` floorplan; `flow/measure.py` read 2.35:1 on `route-r3` and failed |
| clock insertion, flat | core 595 ps, AXI 714 ps | core_clk 571.2 ps, axi_clk 537.1 ps (532.0 and 537.9 ps in `route-r5`) | `flow/flat_timing.py`, `route-r6` at `9cca538` |
| clock skew, flat | at most 100 ps | core_clk 103.9 ps, a miss, all of it the spread of the merge's registers (58.3 ps in `route-r5`), axi_clk 18.9 ps | `flow/flat_timing.py`, `route-r6` at `9cca538` |
| channels between partitions | at most 12 um | 11.664 um, all four | `route-r4` floorplan, `route-r3` measured |
| idle power, profiling off and drained | at most 14% of full load | 9.61% (4.27 of 44.48 mW; 14.70% in `route-r3`, before the register windows' clock gates) | `tests/power`, `route-r5` |
| static IR drop | 1% in a partition, 2% at the top | 0.23% (`crux_sched`), 0.27% (`crux_merge`), top 0.63% | sign-off, `route-r5` |

What is closed: the specification, interface and review table, with the review of the outline reshape and the clock trunk; the Murphi models; the full-size RTL of both revisions with its bench (bench 15, 15 and 16 runs passing at the counter partition, merge and top, coverage 99% of lines and branches, mutants 28, 28 and 27 of 30 in `make ci` at `fcda5d2`; `make ci` passed again at `74495aa`); the final revision's throughput; the counter partition, signed off in the base revision on the RTL of `de8aac1` (SIGNOFF PASS, run `route-r6`), and in the final revision with the far-leaf buffers of `28e7f96` (SIGNOFF PASS, run `route-r6`), its pins, pin order and outline frozen to the base's; the top's gate-level runs (24 of 24 on `route-r5`'s netlists with the checks of `de8aac1`); the merge's entry-gate setup paths (+31.5 ps on the routed `route-r6` database, on the flow's own extraction); the flat clock insertion (571.2 ps in `route-r6`) and idle power (9.61% in `route-r5`); the hand-off views, pin files and the revision comparison (`make handoff`, `make compare-LEVEL`, tried on copies of `route-r3`'s databases), and a final floorplan that stops on any pin that differs from the base's; CI (`make ci` passed from a clean clone with an empty HOME at `74495aa`, at the lowest priority beside the merge's ECO; the commits after it change the counter partition's tree setting, the pending list, the README and the run records).

What is open, each with its figure in `signoff/pending` where sign-off has read it: the merge's setup (-4.4 ps at 4 endpoints, `route-r6`) and the whole sign-off runs of the merge and the top on their `route-r6` layouts, which were not made (their `--only` runs of slack, clocks, electrical and routing are in `runs/route-r6.rst`); the router's 720 violations left by the merge's ECO route; the top's levels check, which waits for the merge; flat timing (`route-r6`: setup -2.8 ps inside the merge and core_clk skew 103.9 ps against 100, the spread of the merge's registers; insertion 571.2 ps and hold met); idle power and scan shift, not run again on `route-r6`; the final revision's merge and top, which were not laid out; the placed-cell count (141,502 against about 117,000). Not yet done: the release run and release 1.0.

Known weaknesses, found in the runs and their reports, none of them hidden by a waiver:

- The merge's ECO route goes over the whole die. In `route-r6` it rerouted 173 nets, read 2,560, 756, 3,287, 1,492 and 1,449 violations in passes of about 16 minutes, stopped on DRT-1231 (no access point on `u_shared.counts[382]_reg/SI`), and its retry in the same session ended after 64 passes with 720 of the router's own violations (649 metal spacing and 27 shorts; 639 on clock nets, which carry a wider non-default spacing that sign-off's routing check does not hold them to), the ECO stage taking 2 h 1 min in all; `route-r5`'s took 1 h 19 min to 0. The flow passes such a database on; the DRC of the merge's whole sign-off run, which would judge the shorts, was not run on it. The ECO's wire-removal loop finds little to remove, because the repair commands remove the wires of the nets that they change themselves.
- Detailed routing took 1 h 7 min for the counter partition, 2 h 21 min for the merge and 41 min for the top (`route-r6`, 8 threads, with up to four routes sharing 15 cores; `route-r5`: 35 min, 1 h 33 min and 26 min with fewer beside them).
- The top of `route-r6` was laid out on the merge's global-route views, which put the merge's registers 345.2 ps behind its pin against 349.7 ps in its final views, so the trunk's balance at the merge rests on that estimate until a top is built on the merge's final views.
- The counter partition's base revision was signed off at `74495aa`, before `28e7f96` set its far-leaf reach. A base laid out at `28e7f96` would buffer its far leaf sinks too; that layout was not made in this pass, so `make` at `28e7f96` or later lays the base out again from its tree stage.
- The partition checks' new cycle counters are not synthesized, but they changed the order in which ABC met the cells: the counter partition synthesized to 20,929 cells against 20,649 in `route-r5`, with the same flops.
- Idle power reads 9.61% of full load in `route-r5`; the breakdown in `tests/power/breakdown.rst` is still `route-r3`'s. There the clock tree above the closed gates took 4.28 of the idle 6.76 mW, 1.62 mW of it the tree builder's latency padding.
- `LOST` saturation is tested by a unit bench of the register window (`make lost-saturation`), since the top-level bench cannot reach 2^32 losses in its time. An enable shorter than 5 cycles cannot be produced from the ports, since the AXI slave accepts one write every 10 cycles, so only the timestamp assertion covers it.
- Mutants that survive: in the counter partition `path_live` stuck at 1 (it needs an enable of one cycle, which the AXI slave cannot produce) and the `configured` term of one counter stuck at 1 (that term only stops the two increments already in the match pipeline when SELECT goes to off, inside the 4 cycles that the interface leaves free), in `route-r6`'s runs; in the merge bit 29 of the `LOST` read (it needs 2^29 losses; `make lost-saturation` covers it) and the inverted reset term of the leave registers' gate (it changes only the state at power-up); at the top `u_bridge.axi_running` stuck at 1 (not visible with legal reset lengths), the reset term of an input queue's watermark (unused while its valid bit is clear) and the null-hold term in the record output (it moves a record by a cycle, which the specification leaves free), in `make ci` at `fcda5d2`.
- The partitions' checks now arm after 5 cycles of reset in a row. A reset shorter than 5 cycles is outside the interface, and such a reset leaves the checks unarmed rather than failing.
- The final counter partition's ECO route of `route-r5` ended with 389 spacing violations on clock nets, which sign-off's DRC on three draws of windows did not flag. In `route-r6` the final's first ECO route ended at 0 after passes of 390 and 355 violations on the same kind of nets, and the ECO of its second layout changed nothing; the cause, which clock nets with a non-default spacing near the supply rails point to, was not found.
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
