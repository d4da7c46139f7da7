# Crux-PMU

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Four counter partitions (`crux_sched`, one per warp scheduler, hardened once and placed four times) count scheduler events and take a sample of a warp's PC and stall reason when a counter overflows. A merge partition (`crux_merge`) adds 24 shared-unit counters, merges the five sample streams in timestamp order and sends one 128-bit record per cycle to the trace port. The top (`crux_pmu`) holds the AXI4-Lite register file, the timestamp and the event pipelines. The design is in SystemVerilog and is built for ASAP7 at 1.125 GHz with our own Yosys and OpenROAD flow, in two revisions: base, and final with context filtering.

![Routed top level](doc/img/crux_pmu_routed.png)

The routed top, base revision (run `route-r3`): the four counter partitions and the merge stand along the north edge, each with its SRAMs at its south edge, and the top's own logic lies in the south strip. Flops are red, logic blue, buffers green, clock gates yellow, SRAMs dark grey and fill light grey. The picture is drawn by `flow/picture.py` from the final databases.

## Status

RTL freeze is declared at commit `329af9a` for both revisions. From there an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The last changes before it each answered a run: the timestamp's delay line is gated once the drain is complete (idle power, run `route-r1`), and the timestamp check waits for the reset port (gate-level simulation in this run's whole sign-off).

The second layout pass (run `route-r2`, flow of commits `7018ea6` to `f9fda84`) took every level to a routed database, GDS and a whole `signoff run`, in both modes and at SS and FF with extracted parasitics. The counter partition's run ended in SIGNOFF FAIL with 25 checks passed (gate-level simulation and FF slew failed), and the merge's in SIGNOFF FAIL with 21 passed (setup, hold, slew, clock slew, gate-level simulation and two listed-pin items failed). The top's run on that layout ended in SIGNOFF FAIL with 24 passed, DRC and mutants among them. The record is `runs/route-r2.rst`.

Run `route-r3` (flow of commit `c85d45e`) laid out the top again on the partitions' final views, with the rail that had caused its VSS drop given its via stacks and each partition's clock pin given a buffer of its own. Its whole run ended in SIGNOFF FAIL with 24 checks passed: the VSS drop now passes at 0.35%, hold passes at every corner, DRC and mutants pass, and setup misses by 19.3 ps at `trace_ready` alone. Two register bus nets break the slew limit after routing, the run failed two pending rows that its fixes had left stale (since removed), and gate-level simulation and the level check stay open. The partitions keep their `route-r2` layouts and runs. No level is signed off, and every open item stands in `signoff/pending` with its figure. The record is `runs/route-r3.rst`.

| target | required | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | WNS at least 0 | `crux_sched` +2.7 ps; `crux_merge` -119.9 ps (637 endpoints, the compare path); top -19.3 ps (`trace_ready` into the merge's pin, one endpoint, `route-r3`); flat across the levels -119.8 ps (`route-r3`) | sign-off and `flow/flat_timing.py`, `route-r2` and `route-r3` |
| hold at SS, TT and FF, 8 ps uncertainty | WNS at least 0 | `crux_sched` +3.6 ps; `crux_merge` -11.5 ps at FF (7 endpoints); top met at every corner (`route-r3`); flat -10.9 ps at FF inside the merge, -8.6 ps on 90 paths from the top into the counter partitions, -16.0 ps at SS on scan-in paths (`route-r3`) | as above |
| detailed route | no violation | 0 at every level (`crux_merge` after 9 iterations and 3 h 54 min) | `route-r2`, top `route-r3` |
| global route overflow | none | 0 at every level | `route-r2`, top `route-r3` |
| trace throughput, every source backlogged | 1 record per cycle | 1.0 base; 0.9992 final (open, cause not found) | bench `workload`, base `329af9a`, final `1f7df25` |
| drain of one scheduler's overflowing counters | at most 1 cycle per counter | 1.0 | bench `burst`, `329af9a` |
| capture latency without contention | at most 8 cycles | 2 | bench `events`, `order`, `329af9a` |
| placed cells, all levels | about 117,000 | 137,291 (4 x 22,699, 42,136 and the top's own 4,359), 17.3% over, at the floor of 12 counters | sign-off's count, `route-r2` and, for the top, `route-r3` |
| counter partition utilization | 51% | 49.9% | `flow/measure.py`, `route-r2` |
| merge utilization | 53% | 52.8% | `flow/measure.py`, `route-r2` |
| scan chains | at most 300 flops | 170 (counter partition), 271 (merge), 72 (top); the shift simulation passes every chain of the final netlists | `route-r2` |
| SLVT share | at most 35% of cells | 9.2%, 10.4% and 5.1% (top's own cells, `route-r3`); 9.4% over the design | `flow/measure.py`, `route-r2` and `route-r3` |
| clock insertion, flat | core 595 ps, AXI 714 ps | core 627.7 ps (over), AXI 643.6 ps | `flow/flat_timing.py`, `route-r3` |
| clock skew, flat | at most 100 ps | core 109.7 ps (over; the partitions' pins are reached between 187 and 277 ps), AXI 17.0 ps; 44 ps inside the counter partition by sign-off's measure | as above |
| outline | about 2:1, long side north | 367.6 x 156.6 um (2.35:1) | `route-r2` |
| channels between partitions | at most 12 um | 11.664 um, all four | `flow/measure.py`, `route-r3` |
| idle power, profiling off and drained | at most 14% of full load | 14.70% (counter partitions 12.76%, merge 12.69%, the top's own cells 62%), on the final netlists at TT; 14.62% in `route-r2`, 17.1% on stand-ins before the timestamp line was gated | `tests/power`, `route-r3` |
| static IR drop | 1% in a partition, 2% at the top | 0.27% (`crux_sched`), 0.26% (`crux_merge`), `route-r2`; top 0.34% on VDD and 0.35% on VSS, `route-r3` (2.72% on VSS in `route-r2`) | sign-off |

What is closed: the specification, interface and review table; the Murphi models; the full-size RTL of both revisions, frozen, with its bench (16 of 16 on the base at `329af9a` and on the final at `1f7df25`); coverage at every level and mutants within the bars for `crux_pmu` (27 of 30 at `1f7df25`) and `crux_sched`; the four-state reset simulation on the RTL and the synthesized netlists (`329af9a`); every level routed to GDS with no routing violation (runs `route-r2` and, for the top, `route-r3`); the scan shift simulation through every chain of the final netlists (22 in each partition, 118 at the top through its partitions); utilization, SLVT share and channel widths within their targets; the counter partition's slack at every corner and mode, and the top's hold; DRC, LVS and the routing checks at every level, the top's clock checks, and the static IR drop at every level (0.35% at the top in `route-r3`); CI (`make ci`, 14 min 53 s from a clean clone with an empty HOME at `b92e288`).

What is open, each with its figure in `signoff/pending`: setup in the merge (-119.9 ps) and at the top (-19.3 ps, `trace_ready` into the merge's pin), hold at FF in the merge (-11.5 ps) and across the levels (-10.9 ps flat), slew at FF in the counter partition, at every corner in the merge and on two register bus nets at the top, the merge's clock slew at TT, the flat clock insertion (627.7 ps against 595) and skew (109.7 ps against 100), gate-level simulation at every level, idle power (14.70%), the placed-cell count, the final revision's throughput (0.9992), the merge's mutants (25 of 30 against 26), the top's level check (neither partition has passed), and the final revision's layout.

Known weaknesses, found in the runs and their reports, none of them hidden by a waiver:

- The merge's compare path, from an input queue's watermark and read pointer through the five-way compare to the leave register, misses by 120 ps after routing. It is launched on the input queues' gated branch, which the tree builder clocks late (about 414 ps against 335 at the capture), and the cts stage balances only early branches. The same late branch puts three or four hold buffers on every record input bit.
- The merge routes slowly: its first detailed-route iteration leaves about 19,000 violations (mostly M2 end-of-line keep-outs), and the route took nine iterations. Spreading the record inputs along the side edges did not change that.
- Detailed routing after an ECO is a full pass over the block, about an hour for the counter partition even for ten changed cells, so the ECO now leaves setup misses over 50 ps to the earlier stages.
- The merge's protocol checks, and those of the record path, fire in gate-level runs before the reset reaches them. The fix, checks that wait until their unit has seen its reset, waits for the next layout pass, since any edit of the partitions' RTL changes their synthesized netlists (Yosys numbers its cells afresh and ABC maps them differently), even one that synthesis drops. It stands on the branch `next-pass`, where the merge level's gate-level simulation passes all 24 runs on the `route-r2` netlists, together with a first fix of the merge's compare path that has reached global route only.
- The top's clock insertion is set by the partitions' (340 to 385 ps inside a partition, 187 to 277 ps to reach its pin), and the top's own registers follow them to 628 ps, over the 595 ps allowed. The merge's pin is reached 43 to 89 ps before the counter partitions', which costs the skew and the `trace_ready` budget. The axi_clk tree is delayed by 19 buffers at its root to match core_clk.
- The top's register bus nets run about 150 um along the south strip from one inverter each. The placement estimates see no slew miss on them, the routed wires do (up to 0.425 ns at SS), and the ECO repairs only timing.
- Sign-off's clock slew check does not cover a hardened block's clock pin. Until `route-r3` the partitions' pins were reached at up to 354 ps of slew with every check passing.
- Several runs' stamps were carried over by hand where a script changed in a way that could not change a database: a comment in the level settings, and a skew report removed from the cts stage, after which both partitions' `9_cts.odb` were rebuilt and found byte for byte the same. Each is in the run record.
- The shared-unit source queues its samples in 4 entries while the partitions' bounds catch up (about 10 cycles), so a burst of more than 4 shared-unit overflows loses samples even with the trace port ready. The interface states this.
- The merge's mutant draw is caught 25 of 30 times against the bar of 26 (`signoff/pending`). Its survivors lie in the shared-unit counters, which the bench drives too lightly. At the top, the bridge's `axi_running` stuck at 1, a null-register term and one shared event bit also survive.
- The bench leaves untested the events inside the 4-cycle enable window, issues inside the 2-cycle PC invalidation window, the saturation of `LOST`, and an enable shorter than 5 cycles, which the timestamp line's gate allows for.
- The final revision's workload run measures 0.9992 records per cycle, short of the 1.0 that the base reaches. The cause is not found yet.
- CI takes about 20 minutes, at its aim.

## Using it

Tools that the project needs: `signoff` (the sign-off command, on PATH), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls:

    make ci

It checks the locked limits, runs the bench on the RTL with coverage and mutants at every level, takes `crux_sched` through global placement with its constraint, macro and supply checks, holds the placed design to the floorplan and scan targets, and runs `signoff run --early` on every level.

Other targets: `make place` (every level through placement and timing repair, `THREADS=4` by default, `REV=base` or `REV=final`), `make route-LEVEL` (to GDS), `make views-PARTITION` (abstract and timing views at SS, TT and FF), `make signoff` (every level to GDS, the whole sign-off run of each, then `make own-checks`), `make own-checks` (`measure-LEVEL`, `scan-shift`, `reset-x`, `flat` and `power`), and `make model` (the Murphi models, outside CI). `PARTITION.views_from=route_global` builds the top on a partition's global-route views, as run `route-r2` did for the merge, and `SIGNOFF_RECORD=--record` writes a whole run's figures to `runs/signoff.csv`.

## Documents

- `doc/spec.rst`: the specification, with pipeline, record channel, merge order, floorplan and clocking.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
