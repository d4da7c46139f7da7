# Crux-PMU

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Four counter partitions (`crux_sched`, one per warp scheduler, hardened once and placed four times) count scheduler events and take a sample of a warp's PC and stall reason when a counter overflows. A merge partition (`crux_merge`) adds 24 shared-unit counters, merges the five sample streams in timestamp order and sends one 128-bit record per cycle to the trace port. The top (`crux_pmu`) holds the AXI4-Lite register file, the timestamp and the event pipelines. The design is in SystemVerilog and is built for ASAP7 at 1.125 GHz with our own Yosys and OpenROAD flow, in two revisions: base, and final with context filtering.

![Routed top level](doc/img/crux_pmu_routed.png)

The routed top, base revision (run `route-r9`): the four counter partitions and the merge stand along the north edge, each with its SRAMs at its south edge, and the top's own logic lies in the south strip. Flops are red, logic blue, buffers green, clock gates yellow, SRAMs dark grey and fill light grey. The picture is drawn by `flow/picture.py` from the final databases of all three levels.

## Status

Release 1.0 is not declared. The release run, `route-r9` (record `runs/route-r9.rst`), built both revisions at every level from a clean clone of `abff448` with `make signoff` in 4 h 48 min and judged every level with a whole sign-off run. The final revision passes at every level (its merge and top judged again in the same build, for the reasons in the record). The base revision does not: its merge fails one check, the clock slew of one clock leaf, so its top fails its levels check. `signoff/pending` keeps the placed-cell count and the base merge's clock slew open. The figures in this file come from that run and its re-runs; the flow of `abff448` built every layout.

| target | required | base revision | final revision | run |
|---|---|---|---|---|
| sign-off (`signoff run`, whole) | SIGNOFF PASS at every level | `crux_sched` PASS (27 checks), `crux_merge` FAIL (26 passed; clocks: clock slew 73.9 ps at TT on one leaf, pending), `crux_pmu` FAIL (27 passed; levels reads the merge's FAIL) | `crux_sched` PASS (28), `crux_merge` PASS (28, after its stale pending row was removed), `crux_pmu` PASS (29; judged again in the same build, after the kernel ended the release run's own run of it for want of memory) | `route-r9` |
| setup at SS, 5% OCV, 27 ps uncertainty | WNS at least 0 | +30.3 ps, +4.8 ps, +25.2 ps (counter partition, merge, top) | +14.0 ps, +3.8 ps, +16.7 ps | sign-off, `route-r9` |
| hold at SS, TT and FF, 8 ps uncertainty | WNS at least 0 | +2.1 ps, +1.9 ps, +5.3 ps | +2.1 ps, +2.1 ps, +2.6 ps | sign-off, `route-r9` |
| setup and hold, flat across the levels | WNS at least 0 | setup +4.9 ps (crossings +14.3 ps), hold +1.9 ps at FF | setup +4.9 ps (crossings +5.9 ps), hold +2.1 ps at FF | `flow/flat_timing.py`, `route-r9` |
| clock insertion, flat | core 595 ps, AXI 714 ps | core_clk 562.5 ps, axi_clk 543.2 ps | core_clk 551.1 ps, axi_clk 565.9 ps | `flow/flat_timing.py`, `route-r9` |
| clock skew, flat | at most 100 ps | core_clk 89.5 ps, axi_clk 11.6 ps | core_clk 59.1 ps, axi_clk 19.0 ps | `flow/flat_timing.py`, `route-r9` |
| clock slew at TT | at most 60 ps | 49.8 ps, 73.9 ps (12 pins of one leaf, pending), 35.4 ps | 43.3 ps, 51.1 ps, 23.3 ps | sign-off, `route-r9` |
| detailed route | no violation | sign-off DRC clean at every level (on the windows that its deck runs); the router's own count 0 after every main route, but 394 after the base merge's ECO route (211 shorts) | sign-off DRC clean at every level; the router's count 11 after the final merge's ECO route | sign-off and router, `route-r9` |
| trace throughput, every source backlogged | 1 record per cycle | 1.0 | 1.0 | bench `workload` in the sign-off runs of `route-r9` |
| drain of one scheduler's overflowing counters | at most 1 cycle per counter | 1.0 | 1.0 | bench `burst`, `route-r9` |
| capture latency without contention | at most 8 cycles | 2 | 2 | bench `events`, `order`, `route-r9` |
| idle power, profiling off and drained | at most 14% of full load | 10.52% (4.818 of 45.776 mW) | 10.41% (4.944 of 47.501 mW) | `tests/power`, `route-r9` |
| static IR drop | 1% in a partition, 2% at the top | 0.21%, 0.22%, 0.64% | 0.15%, 0.27%, 0.64% | sign-off, `route-r9` |
| utilization | counter partition 51% (base), 55% (final); merge 53% (base), 56% planned for the final | 50.62%, 52.23% | 54.52%, 53.87% (the final adds less logic to the merge than planned) | `flow/measure.py` in `make own-checks`, `route-r9` |
| placed cells, all levels | about 117,000 | 142,735 (4 x 23,188 of the counter partition, 41,070 of the merge, 8,913 of the top's own), 22% over, at the floor of 12 counters a partition | 151,002 (4 x 25,050, 42,598, 8,204), 29% over | sign-off's count, `route-r9` |
| outline | about 2:1, long side north | 340.848 x 169.29 um, 2.013:1 | the same (frozen) | `flow/measure.py`, `route-r9` |
| channels between partitions | at most 12 um | 11.664 um | the same | `flow/measure.py`, `route-r9` |
| scan chains | at most 300 flops | 172 (counter partition), 282 (merge), 73 (top) | 186, 284, 73 | `make scan-shift`, `route-r9` |
| SLVT share | at most 35% of cells | 8.98%, 15.55%, 7.60% (10.79% of the design) | 9.99%, 10.53%, 9.12% (10.09% of the design) | `flow/measure.py`, `route-r9` |

What is closed:
- The specification, interface and review table; the Murphi models; the full-size RTL of both revisions with its bench (15, 15 and 16 bench runs at the counter partition, merge and top, 99% of lines and branches, mutants 28, 29 and 27 of 30).
- `make signoff` runs whole: from a clean clone it built both revisions at every level, ran every level's whole sign-off run, the own checks of each revision, `make compare` and the hand-off views of both, in 4 h 48 min on this 15-core machine (run `route-r9`; the final merge's detailed route was held 18 minutes of that by a memory guard, see its record).
- The final revision: every level passes its whole sign-off run on the release run's layouts (counter partition 28 checks, merge 28, top 29, frozen to the base's pins, pin order and outline at every level). The merge and the top were judged again in the same build: the merge once its stale pending row was removed (the release run's own run failed on that row alone), the top after the kernel had ended the release run's own run of it.
- The base revision's counter partition (SIGNOFF PASS), and the base top's every check but levels.
- The own checks of both revisions (`make own-checks`: the measures, scan shift, the four-state reset simulation, `LOST` saturation, flat timing and idle power), `make compare` at every level, and the hand-off views of both revisions (12 files a level), all in `route-r9`.
- The final merge's input-budget miss of `route-r8` (-1.2 ps): with the flow's 15 ps budget margin it passes (setup +3.8 ps at sign-off).

What is open:
- The base merge's clock slew: 73.9 ps at TT against 60 on 12 registers of one leaf of counter 14's configuration clock, whose driver the tree stage placed 27.5 um from its registers' centre (`signoff/pending`). The base top fails its levels check on it. Two ECO trials that moved the driver after the route were withdrawn; the next step is to place leaf drivers at their sinks in the tree stage, which reruns every level from there.
- `signoff run --release` on the release run's layouts, from a clone of `51404da` beside the working checkout (its lock compared), each with its own `--out`: `crux_sched` base SIGNOFF PASS (29 checks) and final SIGNOFF PASS (30); `crux_merge` base fails clocks as above; `crux_merge` final SIGNOFF PASS (30); the final top's release run (`-j 8`, from 01:36) passed 26 checks, lock and frozen among them, and was stopped at landing during its DRC, so it gave no verdict. The base top's release run was not made, since its levels check reads the base merge's FAIL. A first set of runs on the four partitions was stopped when the machine ran out of memory (see the record).
- The merges' ECO routes ended with violations by the router's own count: 394 in the base merge (211 shorts, 116 end-of-line keep-outs and spacing), 11 in the final merge. The ECO script passes its database on whatever that count, which is a defect of the flow. Sign-off's DRC (on 36 of 135 windows) and its LVS tracing passed both merges; whether the markers are real in the GDS was not traced.
- Release 1.0: not declared, since the base revision does not pass at every level.
- The placed-cell count, 142,735 (base) and 151,002 (final) against about 117,000, stands in `signoff/pending` with its breakdown.

Known weaknesses, found in the runs and their reports, none of them hidden by a waiver:

- `make signoff` ran the release run's routes side by side, and the final merge's detailed route would have been the fourth route in memory at once (about 10, 12, 16 and 16 GB on a 48 GB machine); a script of the session held it for 18 minutes. The target does not order routes by memory itself. Later, the kernel ended the final top's sign-off run when four `signoff run --release` runs were started beside it; that top was judged again by hand in the same build.
- The release run's clone has no copy of the locked limits beside it, so the lock check reads "not applicable" in every run made there; `signoff lock` in the working checkout and the lock check of runs made from it pass.
- The flow's 15 ps budget margin rests on one measured spread of the budgets' reference register (12.4 ps, final merge, `route-r8`). It makes the flow's repairs stronger on port paths in every level: the final counter partition read +4.0 ps after placement (+20.9 ps in `route-r8`), and both merges -5 to -6 ps after the hold stage.
- OpenROAD's `write_timing_model` leaves the constraints' derates out of the models' setup and hold arcs. `flow/views.tcl` moves each input's arcs by the derates' cost.
- The merge's binding path runs from a counter's increment register on a gated branch to registers on the ungated tree; flat timing reads +4.9 ps inside the merge in both revisions.
- An ECO that moves or adds cells makes the router's first pass dirty; the ECO swaps flavours first, which keeps every wire. Moving a clock leaf's driver in the ECO made the global router stop on congestion, and with the clock rules taken off earlier the detailed route stalled at 442 violations, where the release run's ECO of the same database without the move ended at 394.
- The ECO takes the clock nets' non-default rules off before it routes, since the reloaded clock wires break that rule's spacing against the rails in the router's own check; the ECO's new wires beside them are held to the LEF's spacing, which sign-off holds every net to.
- The merge's detailed route took 1 h 43 min (base) and about 1 h 38 min of work (final), over the review's aim of about 1.5 hours.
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
