# Crux-PMU

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Four counter partitions (`crux_sched`, one per warp scheduler, hardened once and placed four times) count scheduler events and take a sample of a warp's PC and stall reason when a counter overflows. A merge partition (`crux_merge`) adds 24 shared-unit counters, merges the five sample streams in timestamp order and sends one 128-bit record per cycle to the trace port. The top (`crux_pmu`) holds the AXI4-Lite register file, the timestamp and the event pipelines. The design is in SystemVerilog and is built for ASAP7 at 1.125 GHz with our own Yosys and OpenROAD flow, in two revisions: base, and final with context filtering.

![Routed top level](doc/img/crux_pmu_routed.png)

The routed top, base revision (run `route-r8`): the four counter partitions and the merge stand along the north edge, each with its SRAMs at its south edge, and the top's own logic lies in the south strip. Flops are red, logic blue, buffers green, clock gates yellow, SRAMs dark grey and fill light grey. The picture is drawn by `flow/picture.py` from the final databases of all three levels.

## Status

Release 1.0 is not declared: the release run below has not been made. The figures in this file come from run `route-r8` (record `runs/route-r8.rst`), whose layouts and sign-off runs were made between `e977e70` and `729dc11`; each row names its run and the commit of the flow that built it.

| target | required | base revision | final revision | run, commit |
|---|---|---|---|---|
| sign-off (`signoff run`, whole) | SIGNOFF PASS at every level | `crux_sched` PASS (28 checks), `crux_merge` PASS (28), `crux_pmu` PASS (29) | `crux_sched` PASS (29, frozen included), `crux_merge` OPEN (28 passed; setup -1.2 ps, pending), `crux_pmu` OPEN (29 passed; levels reads the merge's OPEN) | `route-r7` (base partitions, flow `8a91651`), `route-r8` (base top, flow `e877809`; final levels, flow `729dc11`) |
| setup at SS, 5% OCV, 27 ps uncertainty | WNS at least 0 | +23.4 ps, +2.7 ps, +27.6 ps (counter partition, merge, top) | +18.9 ps, -1.2 ps (one input port path, pending), +16.2 ps | sign-off: base partitions `route-r7`, the rest `route-r8` |
| hold at SS, TT and FF, 8 ps uncertainty | WNS at least 0 | +3.7 ps, +2.2 ps, +0.04 ps (top, at FF) | +2.3 ps, +2.0 ps, +4.8 ps | sign-off: base partitions `route-r7`, the rest `route-r8` |
| setup and hold, flat across the levels | WNS at least 0 | setup +4.3 ps (crossings +21.4 ps), hold +2.2 ps at FF | setup +4.8 ps (crossings +6.0 ps), hold +2.0 ps at FF | `flow/flat_timing.py`, `route-r8` |
| clock insertion, flat | core 595 ps, AXI 714 ps | core_clk 551.7 ps, axi_clk 542.8 ps | core_clk 557.8 ps, axi_clk 567.5 ps | `flow/flat_timing.py`, `route-r8` |
| clock skew, flat | at most 100 ps | core_clk 81.3 ps, axi_clk 11.7 ps | core_clk 70.3 ps, axi_clk 18.9 ps | `flow/flat_timing.py`, `route-r8` |
| detailed route | no violation | 0 at every level (router and sign-off DRC) | 0 at every level | router and sign-off DRC: base partitions `route-r7`, the rest `route-r8` |
| trace throughput, every source backlogged | 1 record per cycle | 1.0 | 1.0 | bench `workload` in the sign-off runs of `route-r7` and `route-r8` |
| drain of one scheduler's overflowing counters | at most 1 cycle per counter | 1.0 | 1.0 | bench `burst` in the same runs |
| capture latency without contention | at most 8 cycles | 2 | 2 | bench `events`, `order` in the same runs |
| idle power, profiling off and drained | at most 14% of full load | 10.30% (4.671 of 45.370 mW) | 10.67% (5.053 of 47.350 mW) | `tests/power`, `route-r8` |
| static IR drop | 1% in a partition, 2% at the top | 0.16%, 0.26%, 0.64% | 0.20%, 0.18%, 0.64% | sign-off: base partitions `route-r7`, the rest `route-r8` |
| utilization | counter partition 51% (base), 55% (final); merge 53% (base), 56% planned for the final | 50.33%, 52.29% | 54.50%, 53.86% (the final adds less logic to the merge than planned) | `flow/measure.py` in `make own-checks`, `route-r8` |
| placed cells, all levels | about 117,000 | 141,678 (21% over), at the floor of 12 counters a partition | 151,470 (29% over) | sign-off's count and `make cells-LEVEL`: base partitions `route-r7`, the rest `route-r8` |
| outline | about 2:1, long side north | 340.848 x 169.29 um, 2.013:1 | the same (frozen) | `flow/measure.py`, `route-r8` |
| channels between partitions | at most 12 um | 11.664 um | the same | `flow/measure.py`, `route-r8` |
| scan chains | at most 300 flops | 172 (counter partition), 282 (merge), 73 (top) | 186, 284, 73 | `make scan-shift`, `route-r8` |
| SLVT share | at most 35% of cells | 8.41%, 15.86%, 8.32% (10.58% of the design) | 9.31%, 10.27%, 9.55% (9.59% of the design) | `flow/measure.py`, `route-r8` |

What is closed:
- The specification, interface and review table; the Murphi models; the full-size RTL of both revisions with its bench (15, 15 and 16 bench runs at the counter partition, merge and top, 99% of lines and branches, mutants 28, 29 and 27 of 30).
- The base revision: every level passes its whole sign-off run on the GDS that it judges (the counter partition and the merge in `route-r7`, the top in `route-r8` on both partitions' final views), and every own check passes on it (`make own-checks`: the measures, scan shift, the four-state reset simulation, `LOST` saturation, flat timing and idle power).
- The final revision's counter partition (SIGNOFF PASS, its pins, pin order and outline frozen to the base's). The final revision's own checks (flat timing: setup +4.8 ps, hold +2.0 ps; idle power 10.67%; scan shift, reset, measures), `make compare` at every level, and its hand-off views (`make handoff REV=final`, 12 files a level); the final top passes every check of its whole run but levels.
- CI: `.ci/run` passed from a clean clone of `93e6ede` with an empty HOME in 10 min 23 s; the commits after it change the whole sign-off target of the Makefile (which CI does not run), this file and the run record.

What is open:
- The final merge's setup: -1.2 ps at SS on `src0_valid` to an entry gate's enable, at its input budget, after three ECO forms (`signoff/pending`). Flat timing meets that crossing (+6.0 ps worst crossing); the miss is in the merge's own budget, whose reference register sign-off chooses 12.4 ps later than the flow. Every cell on the path is of the fastest flavour; the next step is to resize or split the input's 54-load net in the ECO's routed repair.
- The final top's SIGNOFF PASS, which waits for the merge's: its whole run passed every check but levels, which reads the merge's OPEN.
- The base top's hand-off files: the ECO script changed after the base top was signed off, and `make handoff REV=base` would lay its eco stage out again first. The partitions' base hand-off files were built.
- The release run (`make signoff` from a clean checkout, now both revisions) and `signoff run --release` were not made, so release 1.0 is not declared. `make signoff` has not yet run whole; from the stage times of this pass it needs about 5 to 6 hours, over the aim of about 5.
- The placed-cell count, 141,678 (base) and 151,470 (final) against about 117,000, stands in `signoff/pending` with its breakdown.

Known weaknesses, found in the runs and their reports, none of them hidden by a waiver:

- The base revision's layouts come from the flow as it stood at `e877809`. The ECO changed after them, for the final merge (`6ae4867`, `729dc11`: swap rounds after the route, and port paths to a 15 ps margin). A rebuild at this commit runs the base levels' eco stages again; in a flow session the base merge has fourteen port paths under 15 ps (the worst +2.1 ps, which sign-off read at +2.7 ps), so its ECO would swap cells there, and the base merge and top would need their sign-off runs again. The release run does that.
- A port's budget counts from the register nearest the mean clock arrival (the sign-off command's `at_mean_arrival`), and which register that is differs between sessions with different extractions or corners: on the final merge the flow's register was clocked 389.6 ps late and sign-off's 402.0 ps, so one path read +1.4 ps in the flow and -11.0 ps at sign-off. The ECO now keeps port paths 15 ps clear, which rests on that spread as measured once.
- OpenROAD's `write_timing_model` leaves the constraints' derates out of the models' setup and hold arcs (the same Liberty with and without them). `flow/views.tcl` now moves each input's arcs by the derates' cost (14 to 27 ps of setup at SS in the counter partition), which closed the flat crossing miss of `route-r7` (-1.3 ps, now +21.4 ps) and added 591 hold buffers at the top's crossings.
- The top meets hold by +0.04 ps at FF in sign-off, on the reset input's path into its synchronizer, after its ECO inserted one hold buffer to the flow's 2 ps margin; the margin rests on the two extractions agreeing within 2 ps.
- The merge's binding path runs from a counter's increment register on a gated branch, clocked about 410 ps behind its pin, to a loss register on the ungated tree at about 360 ps, about 50 ps of skew against it; sign-off reads +2.7 ps there, and flat timing +4.3 ps.
- An ECO that moves or adds cells makes the router's first pass dirty (851 violations for 82 nets in the base merge in `route-r7`), where a routed database read back and routed again unchanged passes at 0. The cause was not found; the ECO swaps flavours first, which keeps every wire.
- The ECO takes the clock nets' non-default rules off before it routes, since the reloaded clock wires break that rule's spacing against the rails in the router's own check; the ECO's new wires beside them are held to the LEF's spacing, which sign-off holds every net to.
- The merge's detailed route took 1 h 52 min in the final revision and 2 h 15 min in the base (`route-r7`), with other runs beside it, over the review's aim of about 1.5 hours.
- The merge's SLVT share is 15.86% in the base, within the 35% limit; it was not traced further.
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
