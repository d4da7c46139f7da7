# Crux-PMU

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Four counter partitions (`crux_sched`, one per warp scheduler, hardened once and placed four times) count scheduler events and take a sample of a warp's PC and stall reason when a counter overflows. A merge partition (`crux_merge`) adds 24 shared-unit counters, merges the five sample streams in timestamp order and sends one 128-bit record per cycle to the trace port. The top (`crux_pmu`) holds the AXI4-Lite register file, the timestamp and the event pipelines. The design is in SystemVerilog and is built for ASAP7 at 1.125 GHz with our own Yosys and OpenROAD flow, in two revisions: base, and final with context filtering.

![Routed top level](doc/img/crux_pmu_routed.png)

The routed top, base revision (run `route-r14`): the four counter partitions and the merge stand along the north edge, each with its SRAMs at its south edge, and the top's own logic lies in the south strip. Flops are red, logic blue, buffers green, clock gates yellow, SRAMs dark grey and fill light grey. The picture is drawn by `flow/picture.py` from the final databases of all three levels; `doc/img/crux_pmu_final_routed.png` is the final revision's, from the same run.

## Status

**Every level of both revisions passes sign-off at commit `47b7962`** (run `route-r14`, record `runs/route-r14.rst`): each level's whole `signoff run ... --record` ends in SIGNOFF PASS, both revisions' own checks pass, `make compare` passes at every level and `make handoff` writes its 12 files at every level of both revisions. The figures below come from that run unless a row names another. The counter partitions' layouts are those of run `route-r13` (record `runs/route-r13.rst`), whose stages up to the ECO had the same inputs; `route-r14` took that build folder on with the ECO's new rounds (`21decbc`) and a change to the top's clock tree (`47b7962`). Commits after `47b7962` change documents and run records, and one adds a phase to the bench (`c5714ae`). No layout was patched by hand or by a script outside the flow: every ECO is the flow's own stage (`flow/eco.tcl`), so no patch or metal-change script is kept. The release runs (`signoff run --release`) on `route-r14`'s layouts pass at every level of both revisions at commit `c5714ae`, with that bench (run `route-r15`, record `runs/route-r15.rst`).

Release 1.0 was declared at commit `fb8dde8` on run `route-r11`. Its layouts carry four faults that were mended afterwards, and the layouts of `route-r14` replace them:

- the record FIFOs kept a record in the macros' read port between reads, which neither the macro's Liberty view nor the kit's model holds; a spare register now takes it;
- a read on the AXI4-Lite slave waited behind every write that arrived while it waited; at most one write now passes a waiting read;
- the shared-unit source lost its fifth sample after an enable with the trace port ready; its merge queue now has 6 entries;
- the top's constraints left no skew window between the `clk` and `axi_clk` pins; 25 ps either way is now in the uncertainty of every path between the two clocks, and the integration guide makes it a requirement on the cluster's clock tree.

| target | required | base revision | final revision | run |
|---|---|---|---|---|
| sign-off (`signoff run`, whole) | SIGNOFF PASS at every level | `crux_sched` PASS (28 checks), `crux_merge` PASS (28), `crux_pmu` PASS (29, levels and lock among them) | `crux_sched` PASS (29, frozen among them), `crux_merge` PASS (29), `crux_pmu` PASS (30, levels and frozen among them) | `route-r14` |
| release (`signoff run --release`) | SIGNOFF PASS at every level | `crux_sched` PASS (29 checks), `crux_merge` PASS (29 checks), `crux_pmu` PASS (30 checks) | `crux_sched` PASS (30 checks), `crux_merge` PASS (30 checks), `crux_pmu` PASS (31 checks) | `route-r15` at `c5714ae`, on `route-r14`'s layouts |
| setup at SS, 5% OCV, 27 ps uncertainty | WNS at least 0 | +15.3 ps, +5.2 ps, +40.4 ps (counter partition, merge, top) | +17.0 ps, +4.2 ps, +25.3 ps | sign-off, `route-r14` |
| hold at SS, TT and FF, 8 ps uncertainty | WNS at least 0 | +2.3 ps, +2.3 ps, +2.0 ps (all at FF) | +2.2 ps, +2.1 ps, +2.2 ps | sign-off, `route-r14` |
| setup and hold, flat across the levels | WNS at least 0 | setup +5.3 ps inside the merge (crossings +29.9 ps), hold +2.0 ps at FF on the register bridge (crossings +20.2 ps) | setup +4.6 ps inside the merge (crossings +16.1 ps), hold +2.1 ps at FF inside the merge (crossings +11.5 ps) | `flow/flat_timing.py`, `route-r14` |
| crossings between `core_clk` and `axi_clk` with the 25 ps pin window | WNS at least 0 | setup +250.3 / +174.3 ps, hold +2.0 / +26.3 ps at FF (core to AXI / AXI to core) | setup +204.9 / +133.4 ps, hold +2.2 / +17.3 ps at FF | `flow/flat_timing.py`, `route-r14` |
| clock insertion, flat | core 595 ps, AXI 714 ps | core_clk 549.3 ps, axi_clk 568.6 ps | core_clk 550.4 ps, axi_clk 539.3 ps | `flow/flat_timing.py`, `route-r14` |
| clock skew, flat | at most 100 ps | core_clk 66.5 ps, axi_clk 19.7 ps | core_clk 70.3 ps, axi_clk 18.9 ps | `flow/flat_timing.py`, `route-r14` |
| clock slew at TT | at most 60 ps | 42.5 ps, 59.7 ps, 36.7 ps | 41.8 ps, 44.0 ps, 33.6 ps | sign-off, `route-r14` |
| detailed route | no violation | sign-off DRC clean at every level (on the windows that its deck runs); the router's count 0 after every route of these layouts, ECO routes included (the partitions' detailed routes from `route-r13`, every other route from `route-r14`; `route-r13`'s base top ECO route, since replaced, kept 5) | the same | sign-off and router, `route-r13` and `route-r14` |
| trace throughput, every source backlogged | 1 record per cycle | 1.0 | 1.0 | bench `workload` in the sign-off runs |
| drain of one scheduler's overflowing counters | at most 1 cycle per counter | 1.0 | 1.0 | bench `burst` |
| capture latency without contention | at most 8 cycles | 2 | 2 | bench `events`, `order` |
| idle power, profiling off and drained | at most 14% of full load | 10.17% (4.849 of 47.661 mW) | 9.72% (4.782 of 49.176 mW) | `tests/power`, `route-r14` |
| static IR drop | 1% in a partition, 2% at the top | 0.15%, 0.31%, 0.64% | 0.15%, 0.25%, 0.65% | sign-off, `route-r14` |
| utilization | counter partition 51% (base), 55% (final); merge 53% (base), 56% planned for the final | 52.26%, 55.47% | 56.09%, 55.47% | `flow/measure.py` in `make own-checks` |
| placed cells, all levels | about 117,000 | 148,987 (4 x 24,115 of the counter partition, 43,502 of the merge, 9,025 of the top's own), 27% over, at the floor of 12 counters a partition (pending) | 156,343 (4 x 25,870, 43,676, 9,187), 34% over (pending) | sign-off's count, `route-r14` |
| outline | about 2:1, long side north | 340.848 x 169.29 um, 2.013:1 | the same (frozen) | `flow/measure.py` |
| channels between partitions | at most 12 um | 11.664 um | the same | `flow/measure.py` |
| scan chains | at most 300 flops | 177 to 178 (counter partition), 293 to 294 (merge), and 118 chains of 53 to 294 flops through the top's scan ports, 0 wrong bits | 191 to 192, 294 to 295, 118 of 53 to 295 | `make scan-shift`, `route-r14` |
| SLVT share | at most 35% of cells | 9.65%, 9.77%, 7.61% (9.56% of the design) | 10.31%, 9.25%, 7.54% (9.85% of the design) | `flow/measure.py`, `route-r14` |
| `make signoff` time, both revisions from an empty build | about 5 hours | not measured at `47b7962`: `route-r13` and `route-r14` were started stage by stage and stopped and restarted on the way; the release commit took 5 h 43 min (`route-r12`), and the base counter partition alone took 45 min from an empty folder (`route-r15`) | the same target | `route-r12`, `route-r15` |

What is closed:
- The specification, interface and review table; the Murphi models; the full-size RTL of both revisions with its bench (12 bench runs at every level, 15 tests among them, 99% of lines and branches, mutants 28, 29 and 27 of 30 at each level of both revisions, `route-r15`).
- The four faults above, each with a bench test that fails before its repair (`fifo_hold` and every run that fills a FIFO's output queue, `axi_order`, `shared_enable`) or an own check that fails without it (flat timing's check of the pin window).
- Both revisions at every level, in one outline, at `47b7962`: whole sign-off runs SIGNOFF PASS at `crux_sched`, `crux_merge` and `crux_pmu` (levels, lock and, in the final, frozen among the checks), both revisions' own checks (`make own-checks`: the measures, scan shift, the four-state reset simulation, `LOST` saturation, flat timing and idle power), `make compare` at every level and `make handoff` at every level of both revisions (`route-r14`).
- The merges' setup and slew misses of `route-r13` (-1.9 ps and 4 pins up to 2.0 ps over in the base, -5.7 ps in the final): the ECO's routed rounds took them to +5.2 ps and +4.2 ps at sign-off.
- The top's clock slew (122.9 ps at TT on one register, 116 um from its leaf driver, in `route-r14`'s first top runs): 36.7 ps and 33.6 ps with a driver copy for far sinks.
- The pair adders of every scheduler counter's population count: `test=events` now drives whole warp pairs, fours and eights through every counter (`c5714ae`), and the final top's mutant of one such adder in `u_sched3`, which survived in `route-r14`, is caught in `route-r15`.
- Detailed routes end clean: every route of `route-r14`, main and ECO, ended at 0 violations by the router's count; `route-r13`'s base top ECO route, which kept 5 shorts, is the case that the ECO's last rerouting round (the nets of the cells around the violations) was added for.

What is open:
- The placed-cell count, 148,987 (base) and 156,343 (final) against about 117,000, stands in `signoff/pending` with its breakdown by class.
- `make signoff` from an empty folder has not been timed at `47b7962`. It took 5 h 43 min at the release commit (`route-r12`), over the aim of about 5 hours, and the merges' ECOs now take up to two routed rounds more.
- A build from an empty folder does not give `route-r14`'s layouts again. The base counter partition, built from empty in `route-r15`, matched `route-r14`'s checkpoints through the clock tree, then its hold stage mirrored one instance fewer (9,937 against 9,938), and every later database differs. That layout also passes its whole sign-off run (setup +16.3 ps, hold +2.0 ps, 24,113 cells against +15.3 ps, +2.3 ps and 24,115). The other levels were not built from empty at `47b7962`.
- No release has been declared on `route-r14`'s layouts, although the release runs pass at every level of both revisions.

Known weaknesses, found in the runs and their reports, none of them hidden by a waiver:

- Runs do not always repeat exactly: the hold stage (`flow/hold.tcl`), from the same tree database and thread count, writes different databases from run to run. Its `optimize_mirroring` reported 10,112, 10,113 and 10,112 mirrored cells in the final counter partition in `route-r9`, `route-r10` and `route-r12`; the final merge's database differed in `route-r12` with a log the same line for line. In `route-r13` the hold stage wrote the same database three times from the same input for the final counter partition and the final merge, so what made `route-r12`'s runs differ is not known. In `route-r15` the base counter partition, built from an empty folder, mirrored 9,937 cells there against `route-r14`'s 9,938. The flow's content stamps take a stage's output as current whatever it came out as, so an incremental run does not show this. The final merge's ECO read -54.6 ps where `route-r9`'s read -41.7 ps, on flows that differ only in the tree stage's leaf centring, which moved 6 leaf drivers.
- The flow's global-route estimate is kinder than the extracted route: the final merge read -8.2 ps after its global-route repair and -54.6 ps at the ECO in `route-r10`; the final top read -11.6 ps and +20.4 ps the other way in `route-r11`. In `route-r13` the merges' extracted routes read 48 and 90 ps worse than their global-route estimates. The merge's gap was not traced to its cause; the ECO on the extracted route repairs it.
- The flow's 15 ps budget margin rests on one measured spread of the budgets' reference register (12.4 ps, final merge, `route-r8`). It makes the flow's repairs stronger on port paths in every level: the final counter partition read +4.0 ps after placement (+20.9 ps in `route-r8`), and both merges -5 to -6 ps after the hold stage.
- OpenROAD's `write_timing_model` leaves the constraints' derates out of the models' setup and hold arcs. `flow/views.tcl` moves each input's arcs by the derates' cost.
- The merges bind setup: +5.2 ps (base) and +4.2 ps (final) at sign-off, and flat timing reads +5.3 ps and +4.6 ps inside the merge (`route-r14`). Inputs that reach a clock gate's enable have about 200 ps less than inputs that reach a flop, since the gates are clocked ahead of their registers; in `route-r13` the final merge missed by 5.7 ps on such a path (`src1_valid`). Hold at FF across the pin window reads +2.0 ps (base) and +2.2 ps (final) on the register bridge in flat timing.
- The ECO's routed rounds stop when the result meets or after three rounds, not when a round changes nothing: in `route-r14` the final top's hold stood at +1.3 ps in the flow's view against the 2 ps margin, no repair moved it, and rounds 2 and 3 routed and extracted an unchanged design (sign-off read +2.2 ps). The weak-driver repair resizes flops as well as gates.
- An ECO that moves or adds cells makes the router's first pass dirty; the ECO swaps flavours first, which keeps every wire. A route that ends with violations now has its reported nets rerouted (at most twice) before the stage fails; on `route-r9`'s base merge one such round took 394 violations to 0 in 13 minutes, and no route of `route-r10` or `route-r11` needed one. `route-r13`'s base top ECO route kept 5 shorts through both rounds; the ECO now removes the wires of every cell within 1 um of such violations for one more route, which `route-r14` did not need.
- The ECO takes the clock nets' non-default rules off before it routes, since the reloaded clock wires break that rule's spacing against the rails in the router's own check; the ECO's new wires beside them are held to the LEF's spacing, which sign-off holds every net to.
- The merge's detailed route took about 1 h 35 min side by side in `route-r13` (1 h 56 min and 2 h 2 min in `route-r10`), over the review's aim of about 1.5 hours. Two merge ECO routes at once reached about 20 GB each in `route-r14`, and beside two sign-off runs the kernel stopped one for memory.
- `LOST` saturation is tested by a unit bench of the register window (`make lost-saturation`), since the top-level bench cannot reach 2^32 losses in its time. An enable shorter than 5 cycles cannot be produced from the ports, since the AXI slave accepts one write every 10 cycles, so only the timestamp assertion covers it.
- Mutants that survive: in the counter partition `path_live` stuck at 1 (it needs an enable of one cycle) and the `configured` term of one counter stuck at 1 (it only stops two increments already in the match pipeline inside the 4 cycles that the interface leaves free); in the merge bit 29 of the `LOST` read (it needs 2^29 losses; `make lost-saturation` covers it) and the inverted reset term of the leave registers' gate (it changes only the state at power-up); at the top `u_bridge.axi_running` stuck at 1 (not visible with legal reset lengths), the reset term of an input queue's watermark and the null-hold term in the record output (it moves a record by a cycle, which the specification leaves free).
- The partitions' checks arm after 5 cycles of reset in a row; a shorter reset is outside the interface and leaves them unarmed rather than failing.
- The shared-unit source has no sample buffer, and its 6-entry merge queue covers the cycles after an enable in which the partitions' bounds are not yet known. No shared-unit sample is lost while the trace port is ready and no older record of another source is waiting. While the shared-unit counters overflow in every cycle, each record of another source that leaves ahead of them keeps one more sample waiting, so steady traffic from other sources can still fill the queue and lose shared-unit samples. The interface states this rule.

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
