# Crux-PMU

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Four counter partitions (`crux_sched`, one per warp scheduler, hardened once and placed four times) count scheduler events and take a sample of a warp's PC and stall reason when a counter overflows. A merge partition (`crux_merge`) adds 24 shared-unit counters, merges the five sample streams in timestamp order and sends one 128-bit record per cycle to the trace port. The top (`crux_pmu`) holds the AXI4-Lite register file, the timestamp and the event pipelines. The design is in SystemVerilog and is built for ASAP7 at 1.125 GHz with our own Yosys and OpenROAD flow, in two revisions: base, and final with context filtering.

![Routed top level](doc/img/crux_pmu_routed.png)

The routed top, base revision (run `route-r10`): the four counter partitions and the merge stand along the north edge, each with its SRAMs at its south edge, and the top's own logic lies in the south strip. Flops are red, logic blue, buffers green, clock gates yellow, SRAMs dark grey and fill light grey. The picture is drawn by `flow/picture.py` from the final databases of all three levels.

## Status

Release 1.0 is not declared. Run `route-r10` (record `runs/route-r10.rst`) built both revisions at every level with `make signoff` from a clean clone of `83410dd`, whose flow centres clock leaf drivers in the merge and makes every detailed route end at no violation by the router's count or stop. Its level sign-off runs were made by make's own verdict targets in the same build, since `signoff` refused the `--record --release` pair that the target was started with (see the record). The base revision passes at every level: `crux_sched`, `crux_merge` and `crux_pmu` SIGNOFF PASS, and its own checks pass. The final revision does not: its merge misses setup on the register window's read path (-54.6 ps at SS on 28 endpoints, with hold -4.7 ps at FF and one pin's slew), which the ECO left unrepaired because the miss it read after routing, -54.6 ps, lay beyond its 50 ps limit; its top passes every check but levels, which reads the merge's FAIL. The figures in this file come from `route-r10` and the flow of `83410dd`, except where a row names `route-r9`.

| target | required | base revision | final revision | run |
|---|---|---|---|---|
| sign-off (`signoff run`, whole) | SIGNOFF PASS at every level | `crux_sched` PASS (28 checks), `crux_merge` PASS (28), `crux_pmu` PASS (29, levels and lock among them); `--release`: `crux_sched` PASS (29), `crux_merge` PASS (29), `crux_pmu` PASS (30) | `crux_sched` PASS (29, frozen among them; `--release` PASS, 30), `crux_merge` FAIL (27 passed; slack and electrical, pending), `crux_pmu` FAIL (29 passed; levels reads the merge's FAIL) | `route-r10` |
| setup at SS, 5% OCV, 27 ps uncertainty | WNS at least 0 | +30.3 ps, +3.0 ps, +11.1 ps (counter partition, merge, top) | +13.4 ps, -54.6 ps (pending), +29.6 ps | sign-off, `route-r10` |
| hold at SS, TT and FF, 8 ps uncertainty | WNS at least 0 | +2.1 ps, +2.0 ps, +2.2 ps | +2.4 ps, -4.7 ps (pending), +2.8 ps | sign-off, `route-r10` |
| setup and hold, flat across the levels | WNS at least 0 | setup +4.6 ps (crossings +4.6 ps, inside the merge +4.7 ps), hold +2.0 ps at FF | setup -54.6 ps inside the merge (26 endpoints; crossings +22.1 ps), hold -4.7 ps at FF inside the merge (crossings +17.6 ps): fails | `flow/flat_timing.py`, `route-r10` |
| clock insertion, flat | core 595 ps, AXI 714 ps | core_clk 555.1 ps, axi_clk 567.5 ps | core_clk 551.3 ps, axi_clk 564.4 ps | `flow/flat_timing.py`, `route-r10` |
| clock skew, flat | at most 100 ps | core_clk 74.5 ps, axi_clk 19.6 ps | core_clk 60.9 ps, axi_clk 19.7 ps | `flow/flat_timing.py`, `route-r10` |
| clock slew at TT | at most 60 ps | 49.8 ps, 54.9 ps, 41.0 ps | 38.8 ps, 51.3 ps, 24.9 ps | sign-off, `route-r10` |
| detailed route | no violation | sign-off DRC clean at every level (on the windows that its deck runs); the router's count 0 after every route, the base merge's ECO route included | sign-off DRC clean at every level; the router's count 0 after every route (the merge's ECO did not route) | sign-off and router, `route-r10` |
| trace throughput, every source backlogged | 1 record per cycle | 1.0 | 1.0 | bench `workload` in the sign-off runs of `route-r10` |
| drain of one scheduler's overflowing counters | at most 1 cycle per counter | 1.0 | 1.0 | bench `burst`, `route-r10` |
| capture latency without contention | at most 8 cycles | 2 | 2 | bench `events`, `order`, `route-r10` |
| idle power, profiling off and drained | at most 14% of full load | 10.46% (4.795 of 45.831 mW) | 10.38% (4.924 of 47.429 mW) | `tests/power`, `route-r10` |
| static IR drop | 1% in a partition, 2% at the top | 0.21%, 0.22%, 0.64% | 0.16%, 0.27%, 0.64% | sign-off, `route-r10` |
| utilization | counter partition 51% (base), 55% (final); merge 53% (base), 56% planned for the final | 50.62%, 52.22% | 54.55%, 53.88% (the final adds less logic to the merge than planned) | `flow/measure.py` in `make own-checks`, `route-r10` |
| placed cells, all levels | about 117,000 | 141,973 (4 x 23,188 of the counter partition, 41,064 of the merge, 8,157 of the top's own), 21% over, at the floor of 12 counters a partition | 150,730 (4 x 25,067, 42,609, 7,853), 29% over | sign-off's count, `route-r10` |
| outline | about 2:1, long side north | 340.848 x 169.29 um, 2.013:1 | the same (frozen) | `flow/measure.py`, `route-r10` |
| channels between partitions | at most 12 um | 11.664 um | the same | `flow/measure.py`, `route-r10` |
| scan chains | at most 300 flops | 172 (counter partition), 281 to 282 (merge), and 118 chains of 52 to 282 flops through the top's scan ports, 0 wrong bits | 185 to 186, 283 to 284, 118 of 52 to 284 | `make scan-shift`, `route-r10` |
| SLVT share | at most 35% of cells | 8.98%, 15.64%, 8.18% (10.86% of the design) | 10.02%, 10.51%, 9.59% (10.13% of the design) | `flow/measure.py`, `route-r10` |

What is closed:
- The specification, interface and review table; the Murphi models; the full-size RTL of both revisions with its bench (15, 15 and 16 bench runs at the counter partition, merge and top, 99% of lines and branches, mutants 28, 29 and 27 of 30).
- The base revision, at every level: whole sign-off runs SIGNOFF PASS at `crux_sched` (28 checks), `crux_merge` (28) and `crux_pmu` (29, levels and lock among them) on the layouts of a `make signoff` from a clean clone, and `signoff run --release` PASS at all three levels (29, 29 and 30 checks). The base merge's clock slew of `route-r9` (73.9 ps) is closed by the tree stage's leaf centring: 54.9 ps at TT, 0 of 6,199 pins over 60.
- The base revision's own checks (`make own-checks`: the measures, scan shift, the four-state reset simulation, `LOST` saturation, flat timing and idle power) and its hand-off views (12 files a level), in `route-r10`.
- The final counter partition: SIGNOFF PASS (29 checks, frozen among them) and `--release` PASS (30) in `route-r10`.
- Detailed routes end clean: every route of `route-r10`, main and ECO, ended at 0 violations by the router's own count, and a route that does not gets its reported nets rerouted up to twice and then stops the stage (`flow/route_check.tcl`). In `route-r9` the merges' ECO routes had ended at 394 and 11 and were passed on.
- `make signoff` orders its routes so that at most three run at once. In `route-r10` no route was held; the memory in use, sampled every 30 s, peaked at 41.5 GB of 47 (a script of the session raised the counter partitions' OpenROAD processes' out-of-memory score, as in `route-r9`, and no process was ended by the kernel).

What is open:
- The final merge misses setup by 54.6 ps at SS (28 endpoints) and hold by 4.7 ps at FF (4 endpoints), and one pin of the same read path is over its slew limit (325.4 ps against 320), in `route-r10` (`signoff/pending`). The ECO read that miss on its extracted route, beyond its 50 ps limit, and passed the database on unrepaired; its hold and electrical repair sit behind the same test. The worst path runs from the register window's `selected[14]_reg` through a BUFx3 with 18 loads (177.9 ps) to `reg_rdata[5]_reg`. In `route-r9` the same ECO read -41.7 ps on this level and ended at +4.2 ps. The next step is an ECO that repairs past that limit, or the read path's buffering mended before routing; both rerun levels from the ECO or earlier, which did not fit this session.
- The final top fails only its levels check, which reads the final merge's FAIL; every other check of its whole run passes (setup +29.6 ps, hold +2.8 ps, IR drop 0.64%, frozen and lock among them). The final revision's own checks fail on flat timing, which reads the merge's misses (-54.6 ps setup and -4.7 ps hold inside the merge; the crossings pass).
- Release 1.0: not declared, since the final revision does not pass at every level. `signoff run --release` was made on four of the six level and revision pairs (each PASS); the others were not made (the final merge and top, which fail as above).
- `make signoff` as a target: in `route-r10` it was started with `SIGNOFF_RECORD="--record --release"`, which `signoff` refuses, so its own sign-off runs gave SIGNOFF ERROR; every level's whole run was made in the same build by make's verdict targets with `--record`, while the target's second phase was held (see the record). Released at 08:13, its second phase found every level's verdict made but ran both revisions' own checks again (their target hangs on the phony `routed`), and it was stopped at landing without an exit status; the own-check results above come from the runs of 06:11 and 07:19. The Makefile now says that `SIGNOFF_RECORD` cannot carry `--release`.
- The placed-cell count, 141,973 (base) and 150,730 (final) against about 117,000, stands in `signoff/pending` with its breakdown.

Known weaknesses, found in the runs and their reports, none of them hidden by a waiver:

- Runs do not always repeat exactly: in `route-r10` the final counter partition's hold stage, from the same tree database and thread count as in `route-r9`, mirrored 10,113 cells in its legalisation where `route-r9`'s mirrored 10,112, and its layout differs from there on (both pass). The final merge's ECO read -54.6 ps where `route-r9`'s read -41.7 ps, on flows that differ only in the tree stage's leaf centring, which moved 6 leaf drivers.
- The ECO stops short of any setup miss over 50 ps, electrical and hold repair included, and passes the database on as read; that rule left the final merge's misses of `route-r10` in place. It was meant to send such a level back to placement, which the flow does not do by itself.
- The flow's 15 ps budget margin rests on one measured spread of the budgets' reference register (12.4 ps, final merge, `route-r8`). It makes the flow's repairs stronger on port paths in every level: the final counter partition read +4.0 ps after placement (+20.9 ps in `route-r8`), and both merges -5 to -6 ps after the hold stage.
- OpenROAD's `write_timing_model` leaves the constraints' derates out of the models' setup and hold arcs. `flow/views.tcl` moves each input's arcs by the derates' cost.
- The base merge's binding path runs from the counters' packed register `u_shared.counts[482]_reg` to the register window's loss register (+3.0 ps at sign-off); flat timing reads +4.7 ps inside the merge and +4.6 ps on the crossing from `u_sched0/rec_valid_reg` into the merge (`route-r10`).
- An ECO that moves or adds cells makes the router's first pass dirty; the ECO swaps flavours first, which keeps every wire. A route that ends with violations now has its reported nets rerouted (at most twice) before the stage fails; on `route-r9`'s base merge one such round took 394 violations to 0 in 13 minutes, and no route of `route-r10` needed one.
- The ECO takes the clock nets' non-default rules off before it routes, since the reloaded clock wires break that rule's spacing against the rails in the router's own check; the ECO's new wires beside them are held to the LEF's spacing, which sign-off holds every net to.
- The merge's detailed route took 1 h 56 min (base) and 2 h 2 min (final) in `route-r10`, with up to three routes and several sign-off runs sharing the 15 cores, over the review's aim of about 1.5 hours.
- `LOST` saturation is tested by a unit bench of the register window (`make lost-saturation`), since the top-level bench cannot reach 2^32 losses in its time. An enable shorter than 5 cycles cannot be produced from the ports, since the AXI slave accepts one write every 10 cycles, so only the timestamp assertion covers it.
- Mutants that survive: in the counter partition `path_live` stuck at 1 (it needs an enable of one cycle) and the `configured` term of one counter stuck at 1 (it only stops two increments already in the match pipeline inside the 4 cycles that the interface leaves free); in the merge bit 29 of the `LOST` read (it needs 2^29 losses; `make lost-saturation` covers it) and the inverted reset term of the leave registers' gate (it changes only the state at power-up); at the top `u_bridge.axi_running` stuck at 1 (not visible with legal reset lengths), the reset term of an input queue's watermark and the null-hold term in the record output (it moves a record by a cycle, which the specification leaves free).
- The partitions' checks arm after 5 cycles of reset in a row; a shorter reset is outside the interface and leaves them unarmed rather than failing.
- The shared-unit source queues its samples in 4 entries while the partitions' bounds catch up, so a burst of more than 4 shared-unit overflows loses samples even with the trace port ready. The interface states this.

## Using it

Tools that the project needs: `signoff` (the sign-off command, on PATH), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls:

    make ci

It checks the locked limits, runs the bench on the RTL with coverage and mutants at every level, takes `crux_sched` through global placement with its constraint, macro and supply checks, holds the placed design to the floorplan and scan targets, and runs `signoff run --early` on every level.

Other targets: `make place` (every level through placement and timing repair, `THREADS=4` by default, `REV=base` or `REV=final`), `make route-LEVEL` (to GDS), `make views-PARTITION` (abstract and timing views at SS, TT and FF), `make signoff` (both revisions from their sources: every level to GDS, the whole sign-off run of each, the own checks of each revision, `make compare` and the hand-off views of both; the verdict of each level's run is kept in `build/REV/verdicts`, and anything but SIGNOFF PASS fails the target), `make signoff-LEVEL` (one level's whole run), `make own-checks` (`measure-LEVEL`, `scan-shift`, `reset-x`, `lost-saturation`, `flat` and `power`), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and a pin file for every level, into `build/REV/LEVEL/handoff`), `make compare-LEVEL` (the final revision's macros and supply shapes against the base's), `make cells-LEVEL` (placed cells by class), `make clock-spread-LEVEL` (every register's clock arrival at SS on the final extracted wires), `make power-breakdown` (the table in `tests/power/breakdown.rst`), and `make model` (the Murphi models, outside CI). `PARTITION.views_from=route_global` builds the top on a partition's global-route views, as run `route-r2` did for the merge, and `SIGNOFF_RECORD=--record` writes a whole run's figures to `runs/signoff.csv`.

## Documents

- `doc/spec.rst`: the specification, with pipeline, record channel, merge order, floorplan and clocking.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
