route-r13: four repairs to the RTL and the top's constraints, both revisions laid out again
==========================================================================================

The thirteenth pass lays out both revisions again after four faults filed against the release were mended in one
change. Every level's RTL changed, and the top's functional constraints, so every level was built from its
synthesis in a build folder that started empty, on the same 15-core machine with 47 GB, with 4 threads a stage and
8 for detailed routing and the ECO. The stages were started by hand with the Makefile's own targets, level by
level as the RTL of each was ready, and each level's whole run is the Makefile's verdict target with
``SIGNOFF_RECORD=--record``.

Changes
-------

- Record FIFO (``44e27df``). The macro's read data is valid only in the cycle after its read: the Liberty view
  times ``rdata_out`` from every rising edge of ``rclk``, and the kit's model drives X at an edge without a read.
  ``crux_record_fifo`` kept a record that its output queue could not take in the macros' read port and loaded it
  later. It now takes it into a spare register (128 flops) in the cycle after the read. The project's macro model
  drives ``0xBAD0`` repeated at an edge without a read (``9d52630``), and with it seven of the twelve bench runs
  failed on the old FIFO.
- AXI slave (``352c8fb``). A held write passed a held read whenever both waited, and the write channel reopens in
  the cycle a write is answered, so back-to-back writes held a read off for as long as they came (225 ``axi_clk``
  cycles in the filed case). A read that is waiting when a write is answered now goes before any later write, so
  at most one write passes it, and both kinds complete within 10 ``axi_clk`` cycles of their handshakes.
- Shared-unit queue (``60d64a5``). After an enable the merge waits for a bound from every partition before the
  shared-unit source's queue drains, and its fifth pick found the 4-entry queue full. The queue has 6 entries: the
  bounds arrive 4 cycles after the first pick, and the full flag, taken from the count alone, needs a fifth entry
  for the pick in the cycle of the first pop. The first try, 8 entries, took the final merge over 6,600 flops with
  the FIFO's spare register, and its scan stitch stopped on a chain of 301 flops (limit 300).
- Skew window between the clock pins (``b3e823a``). The top's functional constraints add 25 ps to the setup and
  hold uncertainty of every path between ``core_clk`` and ``axi_clk``, both ways (52 and 33 ps), and the
  integration guide gives the window as a requirement on the cluster's clock tree. Flat timing checks that the
  worst path in each direction was timed with it and meets it (``b1bd85d``).
- Bench (``56c78d0``, ``d4666d0``). Three tests, ``axi_order``, ``shared_enable`` and ``fifo_hold``, each failing on
  the old RTL. Sign-off takes twelve runs at most, so a run may name several tests with both resets between them,
  and the three run behind ``axi_reset``, ``burst`` and ``backpressure``.
- ECO (``3ec7c55``). The final counter partition's first sign-off run failed hold by 2.7 ps at FF on
  ``scan_in[9]`` into the first flop of a chain, clocked 30 ps after the mean, where the ECO had read hold met.
  Sign-off times each corner in a session of its own, from the register nearest that corner's mean clock arrival;
  the ECO's session had taken one register for both corners, 11.5 ps later than the mean. The ECO now tightens
  every port's min budget by that offset (inputs by a late reference, outputs by an early one) and read -3.8 ps on
  the same path, which two rounds of flavour swaps repaired.
- ECO (``8c69725``). The electrical repair put a ``BUFx4`` in front of the farther half of a net's loads whatever
  their number. In the base merge's first ECO it took 60 loads of the ``trace_ready`` select, no repair after its
  insertion saw the new net's wires, and the routed result read -72.5 ps (-47 ps on that buffer's paths alone),
  -50.7 ps after the swaps. A buffer in front of more than 16 loads is now a ``BUFx12f``, and both merges' ECOs ran
  again from their detailed routes.

Result
------

Both counter partitions passed sign-off, the final one at its second run. Neither merge did: the base merge
missed setup by 1.9 ps and the slew limit on 4 pins by up to 2.0 ps, the final merge missed setup by 5.7 ps. The
base top's ECO route stopped with 5 violations left, so it has no GDS, and the final top, which was routed and
reached GDS, was not signed off, since its run waits for the base top's GDS. The ECO's rounds were extended after
this run (``route-r14``).

Partitions
----------

Stage slacks in the flow (ps; setup, then hold where the stage repairs it). The ECO's hold figures count the port
budgets as tightened above::

    level               route_global (after repair)   eco (read, end)
    crux_sched base     +10.7 / +18.9                 +14.6 / +0.4, +14.6 / +2.0
    crux_sched final    +15.5 / +2.7                  +17.0 / -3.8, +17.0 / +2.2
    crux_merge base     -8.7 / +8.5                   -56.6 / -15.8, -1.9 / -0.3
    crux_merge final    +15.3 / +6.5                  -74.7 / -9.4, -15.7 / +2.5

The merges' extracted routes read 48 and 90 ps worse than their global-route estimates. The final merge's worst
path at the ECO's read ran from the shared-unit window's ``selected[12]_reg``, whose ``x1`` output drove 18 fF at a
235 ps slew, through the register read multiplexer into ``reg_rdata[3]_reg`` (-74.7 ps). Flavour swaps took it to
-15.6 ps, ``repair_timing`` did not improve it (RSZ-0062), and the routed result read -15.7 ps on the input
``src1_valid`` into source 1's first entry's clock gate, a port path that the flow times 15 ps tighter than
sign-off. The base merge's ECO rerouted 529 nets (its hold repair, with the port budgets 20.5 ps tighter, mostly
on ``scan_en`` into the flops' scan enables) and read -22.9 ps routed, -1.9 ps after 198 more swaps. Both merges'
detailed routes and ECO routes ended at 0 violations by the router's count, and global route had no overflow.

Whole runs (``signoff run signoff/LEVEL.toml -D variant=REV -j 6 or 8 --record``, by the Makefile's verdict
targets)::

    level               verdict                 setup ps  hold ps  placed cells  area um2  failed
    crux_sched base     SIGNOFF PASS (28)       +15.3     +2.3     24,115        3,516
    crux_sched final    SIGNOFF FAIL            +17.0     -2.7                             slack (hold at FF, scan_in[9])
    crux_sched final    SIGNOFF PASS (29)       +17.0     +2.2     25,870        3,778     (after 3ec7c55)
    crux_merge base     SIGNOFF FAIL            -1.9      +2.4                             slack, electrical
    crux_merge final    SIGNOFF FAIL            -5.7      +2.5                             slack

The base merge's worst path ran from ``bound[171]_reg`` to ``leave_data[23]_reg`` (2 of 13,147 endpoints), with
an ``AOI211x1`` driving 16 fF at a 232 ps edge on it; its slew misses were ``_56311_/B2`` at 0.322 ns and
``u_shared.counts[821]_reg/SI`` at 0.3203 ns, among 4, against 0.32 ns. The final merge's was the input
``src1_valid`` into the enable of source 1's first entry's clock gate, 1 of 13,219 endpoints: an ``AO21x2`` 54 um
from the gate drove 17.5 fF at a 103 ps edge, and the gate's setup time at that edge was 80 ps.

Tops and own checks
-------------------

The base top's ECO read +16.9 / -1.1 ps, repaired hold with 112 swaps and a route of 25 nets, and its route
kept 5 shorts through both rounds of removing the nets in violation (4 on one net among its neighbours' pins on
M2, 1 between a port net and VSS on M3); the stage stopped there, and ran again with the same end when the
hand-off target asked for it. The final top's ECO read +21.1 / -10.0 ps and ended at +19.5 / +0.4 ps after
rerouting 938 nets, and it reached GDS. Its sign-off run did not start: the final revision's run of a level waits
for the base's GDS of that level, which the frozen check compares with, and there was none.

The final revision's own checks passed, on the routed final top and the partitions as they stood (two of them
unsigned). Flat timing read setup +5.0 ps and hold +10.7 ps at SS, both inside the merge, the crossings into and
out of the partitions +14.4 ps setup and +50.8 ps hold, and the paths between ``core_clk`` and ``axi_clk`` with
the 25 ps window +180.7 / +76.0 ps (core to AXI) and +119.4 / +71.1 ps (AXI to core). The base revision's own
checks did not run, since the base top has no GDS. The comparison of the revisions passed on both partitions and
stopped at the top (no base top database), and the hand-off views were written for the final revision only.

The hold stage
--------------

``route-r12`` found the hold stage writing different databases from the same input. Here it repeated: the final
counter partition's ``10_hold.odb`` came out the same three times (the flow's own run and two by hand from its
``9_cts.odb``, one of them under full load), with 10,406 cells mirrored each time, and so did the final merge's
(19,268 mirrored, three runs). Why ``route-r12``'s runs differed was not found.

How it ran
----------

The counter partitions started at 06:58, as soon as the FIFO's repair was in, and reached GDS at 08:01. The merges
started at 07:31 and were stopped at 07:55, when the final merge's scan stitch found a chain of 301 flops with the
8-entry queue, and started again at 07:56 with 6 entries. Their detailed routes took about 1 h 35 min side by side.
The first ECOs ended at 10:15, and after the ECO's buffer repair the second ones at 10:41 (final) and 10:47 (base).
Both revisions' remaining stages then ran as ``make signoff``'s per-revision phase, ``make -j 3 -k REV=...
SIGNOFF_RECORD=--record SIGNOFF_JOBS=8 signoff-rev``, the final's from 10:45 and the base's from 10:47.
The final top ran from 10:48 and reached GDS at about 11:40; the base top's ECO failed at about 11:45. The base
revision's target ended with status 2 at 11:45, the final revision's at 12:00, the comparison at 12:00 and the
hand-off at 12:23.

What was not run or not met
---------------------------

- The merges' sign-off (setup in both, slew in the base), the base top's ECO route and GDS, both tops' sign-off,
  the base revision's own checks, the top's comparison of the revisions and the base revision's hand-off views.
- Release runs (``signoff run --release``) were not made.
