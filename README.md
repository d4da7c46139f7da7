# Crux-PMU

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Four counter partitions (`crux_sched`, one per warp scheduler, hardened once and placed four times) count scheduler events and take a sample of a warp's PC and stall reason when a counter overflows. A merge partition (`crux_merge`) adds 24 shared-unit counters, merges the five sample streams in timestamp order and sends one 128-bit record per cycle to the trace port. The top (`crux_pmu`) holds the AXI4-Lite register file, the timestamp and the event pipelines. The design is in SystemVerilog and is built for ASAP7 at 1.125 GHz with our own Yosys and OpenROAD flow, in two revisions: base, and final with context filtering.

![Routed top level](doc/img/crux_pmu_routed.png)

The routed top, base revision (run `route-r10`): the four counter partitions and the merge stand along the north edge, each with its SRAMs at its south edge, and the top's own logic lies in the south strip. Flops are red, logic blue, buffers green, clock gates yellow, SRAMs dark grey and fill light grey. The picture is drawn by `flow/picture.py` from the final databases of all three levels; `doc/img/crux_pmu_final_routed.png` is the final revision's (run `route-r11`).

## Status

**Release 1.0 is declared at commit `fb8dde8`.** Both revisions pass sign-off at every level in one outline: the release run `route-r11` (record `runs/route-r11.rst`), `make signoff SIGNOFF_RECORD=--record` in a clean clone of `fb8dde8`, ended with exit status 0, every level of both revisions SIGNOFF PASS and both revisions' own checks passing, and `signoff run --release` passed on all six level and revision pairs. That run reused the build folder of `route-r10` where the flow's content stamps of a stage's inputs were unchanged: the base revision's levels and the final counter partition are `route-r10`'s layouts (their ECO outputs came out byte for byte the same), and the final merge (from its ECO on) and the final top (from its floorplan on) were built again. A build of `fb8dde8` from an empty folder, run `route-r12` (record `runs/route-r12.rst`), did not give those layouts again: the base revision's routed databases came out the same, digest for digest, and pass, but the final counter partition's and merge's hold stages wrote different databases from the same input, and the final merge built from there misses setup by 0.2 ps at one input path, so its sign-off run and the final top's levels check fail. The release therefore rests on the layouts of `route-r11`, not on a rebuild, and the commit does not rebuild its final merge to a pass (open, below). Figures for the base revision come from `route-r10` (flow of `83410dd`), those for the final revision from `route-r11` (`fb8dde8`), except where a row names another run; between the two commits the flow changed only in the ECO's setup limit and in the Makefile (a dependency and a comment).

| target | required | base revision | final revision | run |
|---|---|---|---|---|
| sign-off (`signoff run`, whole) | SIGNOFF PASS at every level | `crux_sched` PASS (28 checks), `crux_merge` PASS (28), `crux_pmu` PASS (29, levels and lock among them) | `crux_sched` PASS (29, frozen among them), `crux_merge` PASS (29), `crux_pmu` PASS (30, levels and frozen among them) | `route-r10` (base, final counter partition), `route-r11` |
| release (`signoff run --release`) | SIGNOFF PASS at every level | PASS (29, 29, 30 checks) | PASS (30, 30, 31 checks) | `route-r11`, at `fb8dde8` |
| setup at SS, 5% OCV, 27 ps uncertainty | WNS at least 0 | +30.3 ps, +3.0 ps, +11.1 ps (counter partition, merge, top) | +13.4 ps, +4.4 ps, +20.4 ps | sign-off, `route-r10`; final merge and top `route-r11` |
| hold at SS, TT and FF, 8 ps uncertainty | WNS at least 0 | +2.1 ps, +2.0 ps, +2.2 ps | +2.4 ps, +1.8 ps, +2.3 ps | sign-off, as above |
| setup and hold, flat across the levels | WNS at least 0 | setup +4.6 ps (crossings +4.6 ps, inside the merge +4.7 ps), hold +2.0 ps at FF | setup +7.3 ps inside the merge (crossings +9.0 ps), hold +1.8 ps at FF (crossings +22.5 ps) | `flow/flat_timing.py`, `route-r10` (base), `route-r11` (final) |
| clock insertion, flat | core 595 ps, AXI 714 ps | core_clk 555.1 ps, axi_clk 567.5 ps | core_clk 551.3 ps, axi_clk 567.7 ps | `flow/flat_timing.py`, as above |
| clock skew, flat | at most 100 ps | core_clk 74.5 ps, axi_clk 19.6 ps | core_clk 59.4 ps, axi_clk 19.2 ps | `flow/flat_timing.py`, as above |
| clock slew at TT | at most 60 ps | 49.8 ps, 54.9 ps, 41.0 ps | 38.8 ps, 51.3 ps, 20.5 ps | sign-off, as above |
| detailed route | no violation | sign-off DRC clean at every level (on the windows that its deck runs); the router's count 0 after every route, ECO routes included | the same | sign-off and router, `route-r10`, `route-r11` |
| trace throughput, every source backlogged | 1 record per cycle | 1.0 | 1.0 | bench `workload` in the sign-off runs |
| drain of one scheduler's overflowing counters | at most 1 cycle per counter | 1.0 | 1.0 | bench `burst` |
| capture latency without contention | at most 8 cycles | 2 | 2 | bench `events`, `order` |
| idle power, profiling off and drained | at most 14% of full load | 10.46% (4.795 of 45.831 mW) | 10.42% (4.948 of 47.467 mW) | `tests/power`, `route-r10` (base), `route-r11` (final) |
| static IR drop | 1% in a partition, 2% at the top | 0.21%, 0.22%, 0.64% | 0.16%, 0.27%, 0.64% | sign-off, as above |
| utilization | counter partition 51% (base), 55% (final); merge 53% (base), 56% planned for the final | 50.62%, 52.22% | 54.55%, 53.88% (the final adds less logic to the merge than planned) | `flow/measure.py` in `make own-checks` |
| placed cells, all levels | about 117,000 | 141,973 (4 x 23,188 of the counter partition, 41,064 of the merge, 8,157 of the top's own), 21% over, at the floor of 12 counters a partition (pending) | 151,063 (4 x 25,067, 42,610, 8,185), 29% over (pending) | sign-off's count, as above |
| outline | about 2:1, long side north | 340.848 x 169.29 um, 2.013:1 | the same (frozen) | `flow/measure.py` |
| channels between partitions | at most 12 um | 11.664 um | the same | `flow/measure.py` |
| scan chains | at most 300 flops | 172 (counter partition), 281 to 282 (merge), and 118 chains of 52 to 282 flops through the top's scan ports, 0 wrong bits | 185 to 186, 283 to 284, 118 of 52 to 284 | `make scan-shift`, `route-r10`; final shift simulation passed again in `route-r11` |
| SLVT share | at most 35% of cells | 8.98%, 15.64%, 8.18% (10.86% of the design) | 10.02%, 10.65%, 9.15% (10.15% of the design) | `flow/measure.py` |
| `make signoff` time, both revisions from an empty build | about 5 hours | 5 h 43 min (`route-r12`, unattended, 14:36 to 20:19); the incremental release run `route-r11` took 1 h 56 min | the same target | `route-r12`, `route-r11` |

What is closed:
- The specification, interface and review table; the Murphi models; the full-size RTL of both revisions with its bench (15, 15 and 16 bench runs at the counter partition, merge and top, 99% of lines and branches, mutants 28, 29 and 27 of 30).
- Both revisions at every level, in one outline: whole sign-off runs SIGNOFF PASS at `crux_sched`, `crux_merge` and `crux_pmu` (levels, lock and, in the final, frozen among the checks), and `signoff run --release` PASS on all six level and revision pairs at `fb8dde8` (`route-r11`).
- The final merge's setup, hold and slew misses of `route-r10` (-54.6 ps, -4.7 ps, one pin at 325.4 ps): the ECO no longer stops short of a setup miss over 50 ps, and in `route-r11` it repaired the same routed database to +4.4 ps and +1.8 ps at sign-off (150 setup and 7 hold flavour swaps, 17 cells resized, 19 nets rerouted, the router's count 0).
- Both revisions' own checks (`make own-checks`: the measures, scan shift, the four-state reset simulation, `LOST` saturation, flat timing and idle power): base in `route-r10`, final in `route-r11`. `make compare` passes at every level (`route-r11`), and `make handoff` builds 12 files at every level of both revisions.
- The base merge's clock slew of `route-r9` (73.9 ps), closed by the tree stage's leaf centring: 54.9 ps at TT, 0 of 6,199 pins over 60 (`route-r10`).
- Detailed routes end clean: every route of `route-r10`, `route-r11` and `route-r12`, main and ECO, ended at 0 violations by the router's own count, and a route that does not gets its reported nets rerouted (at most twice) and then stops the stage (`flow/route_check.tcl`).
- `make signoff` runs to its end on its own: in `route-r11` it ended with exit status 0, its second phase no longer runs the own checks again (their target now hangs on the levels' GDS files), and it orders its routes so that at most three run at once.

What is open:
- The placed-cell count, 141,973 (base) and 151,063 (final) against about 117,000, stands in `signoff/pending` with its breakdown by class.
- A build of the release commit from an empty folder does not reproduce the release: in `route-r12` the final merge missed setup by 0.2 ps at SS (`src0_valid` into source 0's first entry's clock gate, one endpoint) and the final top failed levels on it; flat timing of that final revision passed (+5.5 ps; every crossing at least +15.3 ps). The cause is that the hold stage does not repeat exactly (below), and that the final merge's ECO leaves less margin (+4.4 ps in `route-r11`) than two builds differ by. Not yet attempted: a deterministic hold stage, and an ECO that keeps repairing until it meets a margin.
- `make signoff` from an empty folder took 5 h 43 min in `route-r12`, over the aim of about 5 hours; the final merge's detailed route (2 h 24 min, after the final counter partition's) is the long pole.

Known weaknesses, found in the runs and their reports, none of them hidden by a waiver:

- Runs do not always repeat exactly: the hold stage (`flow/hold.tcl`), from the same tree database and thread count, writes different databases from run to run. Its `optimize_mirroring` reported 10,112, 10,113 and 10,112 mirrored cells in the final counter partition in `route-r9`, `route-r10` and `route-r12`; the final merge's database differed in `route-r12` with a log the same line for line. The cause was not traced further. The flow's content stamps take a stage's output as current whatever it came out as, so an incremental run does not show this. The final merge's ECO read -54.6 ps where `route-r9`'s read -41.7 ps, on flows that differ only in the tree stage's leaf centring, which moved 6 leaf drivers.
- The flow's global-route estimate is kinder than the extracted route: the final merge read -8.2 ps after its global-route repair and -54.6 ps at the ECO in `route-r10`; the final top read -11.6 ps and +20.4 ps the other way in `route-r11`. The merge's gap was not traced to its cause; the ECO on the extracted route repairs it.
- The flow's 15 ps budget margin rests on one measured spread of the budgets' reference register (12.4 ps, final merge, `route-r8`). It makes the flow's repairs stronger on port paths in every level: the final counter partition read +4.0 ps after placement (+20.9 ps in `route-r8`), and both merges -5 to -6 ps after the hold stage.
- OpenROAD's `write_timing_model` leaves the constraints' derates out of the models' setup and hold arcs. `flow/views.tcl` moves each input's arcs by the derates' cost.
- The base merge's binding path runs from the counters' packed register `u_shared.counts[482]_reg` to the register window's loss register (+3.0 ps at sign-off); flat timing reads +4.7 ps inside the merge and +4.6 ps on the crossing from `u_sched0/rec_valid_reg` into the merge (`route-r10`). The final merge's binding path at sign-off runs from the shared-unit input's reset register `g_source[0].u_input.rst_n_reg` to counter 19's clock gate enable (+4.4 ps, `route-r11`); flat timing reads +7.3 ps inside the merge.
- An ECO that moves or adds cells makes the router's first pass dirty; the ECO swaps flavours first, which keeps every wire. A route that ends with violations now has its reported nets rerouted (at most twice) before the stage fails; on `route-r9`'s base merge one such round took 394 violations to 0 in 13 minutes, and no route of `route-r10` or `route-r11` needed one.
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
