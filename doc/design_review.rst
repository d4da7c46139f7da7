Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it. Each finding below held for the plan as it then stood. The table gives the failing case, how the design answers it and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With two-entry merge queues and two credits, the credit loop of at least three cycles lets one source send at most two records in three cycles. One scheduler's 16 counters overflowing together then take 24 to 32 cycles to reach the trace port.
     - high
     - The loop is counted register by register (4 cycles) and each merge queue holds 4 entries with 4 credits. The partition prefetches from its buffer into an output queue, so the SRAM read is outside the loop.
     - ``burst`` (FIGURE drain_cycles_per_counter), ``workload``; Murphi pipeline model, throughput invariant
   * - R2
     - A null carrying the partition's current timestamp overtakes a sample still in the write, read and output stages, and another source's later record leaves first.
     - high
     - Nulls are sent only once every earlier sample has left the partition, and the merge takes a null at T as a bound of T+1 on later records. Equal timestamps leave in source order.
     - ``order``; both Murphi models
   * - R3
     - A shared histogram by stall reason cannot give slot-filtered counts or blame a warp of the right tenant.
     - high
     - Each counter matches its own reason and slot mask over registered copies of the stall and context buses, one copy per group of four counters, in both revisions.
     - final-revision bench runs (slot masks and slot field); trial synthesis of both revisions
   * - R4
     - A profiling enable that closes every gate strands records in the buffers and staging, and a gated output stage repeats a record.
     - high
     - The enable stops only the count stage. The record path runs while it holds records or the drain is incomplete, and ``STATUS.DRAINED`` reports the end.
     - ``drain``
   * - R5
     - After the 48-bit wrap, an old record is held behind an idle source whose bound has wrapped.
     - high
     - Timestamps are compared by the sign of their 48-bit difference, and the timestamp can be loaded while drained.
     - ``wrap``; the wrap in both Murphi models
   * - R6
     - A synchronous reset that clears an enable also closes the gate behind it, so the registers behind it keep random values and a stale pending flag makes a false sample.
     - high
     - Every gate's enable includes the local reset, and the minimum reset length counts the gate stage.
     - ``core_reset``, ``axi_reset``; the four-state reset simulation; gate-level runs from random starts
   * - R7
     - Ungated configuration registers cost 12 to 16% of full-load power, over the idle limit, and configuration behind the counters' gates loses writes made while profiling is off.
     - medium
     - Configuration registers have their own gates, opened by their register-bus write strobes.
     - ``regs`` (writes and read-back while off); ``idle_power``, run by the idle-power measurement, for its figure
   * - R8
     - Chain counts fixed for the base at 16 counters overflow 300 flops in the final revision at 24 counters.
     - medium
     - Chain counts come from the final revision at 24 counters with 10% margin (18, 20 and 8).
     - the floorplan and scan check in CI; the scan shift simulation on both revisions
   * - R9
     - signoff's ``utilisation_pct`` counts the macros, so 51% by the plan reads about 55% there.
     - low
     - Utilization is measured by the project's own script, by the definition in the specification.
     - the floorplan check in CI; the README's figures

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Disabling profiling stops the pick stage, which also makes the nulls. A record picked in the last cycle waits forever on a source whose last null equals its timestamp, and pending flags freeze until the next enable.
     - high
     - Disabling stops only the count stage. Picks continue until no sample is pending, and every source sends nulls until the drain is complete.
     - ``drain`` (disable with every counter of one scheduler pending and records everywhere)
   * - S2
     - Blaming the lowest matching warp puts every sample of a 16-warp stall on warp 0, so PC B, where 15 of 16 stalls are, never appears.
     - high
     - The search starts after the warp of the counter's last overflow and wraps.
     - ``events`` (blame distribution over many samples)
   * - S3
     - Nulls written to the sample buffer fill it during a trace stall, so later samples are lost even at a low rate.
     - high
     - Nulls never enter the buffer. The newest is kept in a register and a later sample supersedes it.
     - ``backpressure`` (200-cycle stall, then the buffer absorbs new samples)
   * - S4
     - The PC shadow reports the last issued PC of a previous warp or tenant in the same slot.
     - medium
     - Each warp has a PC valid bit, set by an issue and cleared at enable, when ``warp_active`` falls and, in the final revision, when the slot changes. An invalid PC reads zero.
     - ``events`` (PC valid rules)
   * - S5
     - An overflow that waits for buffer space samples a warp thousands of cycles later, possibly of another tenant.
     - medium
     - Picks never wait for the buffer. A pick while it is full is discarded and counted lost, and in the final revision so is a pick whose warp's slot is outside the counter's mask.
     - ``backpressure`` (loss while full); final-revision runs
   * - S6
     - The scheduler's event bits name no warp, so they can be neither filtered by slot nor blamed.
     - high
     - Each scheduler bus carries ``event_warp``, the warp of every event bit asserted in that cycle, before the pins freeze.
     - ``events``; final-revision runs

Outline reshape and clock trunk
-------------------------------

The first routed pass measured a 367.6 x 156.6 um outline (2.35:1) and a flat core clock over its insertion and
skew limits. The change keeps each level's area and makes the partitions taller and narrower (536 rows), and
replaces the top's tree to the partitions' pins with a trunk that balances the registers behind the pins. It was
reviewed against the requirements, the changed sections of the specification and the records of runs
``route-r2`` and ``route-r3``. C1 to C3 were found in a first reading and checked again in the review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With every partition pin reached at the same time, the merge's registers sit about 353 ps behind its pin and a counter partition's about 317 ps. At the outer pins' 263 ps the insertion is about 656 ps against 595, the partitions alone spread 97 ps of the 100 ps skew, and the merge's registers fall 37 ps after the counters', nearly all of the record channel's 38 ps allowance.
     - high
     - The trunk balances the registers behind each pin against the top's own registers, from each partition's measured latency. The merge's pin is reached about 36 ps before the counter partitions'.
     - Top cts log (residual of each branch) and ``flow/flat_timing.py`` insertion, skew and crossings, run ``route-r4``
   * - C2
     - The counter partition met setup at +2.7 ps only after its ECO lifted a path from the register window at the south pins to a counter from -36.4 ps. 12.7 um more height adds about 10 ps to such paths, which puts them near the 50 ps beyond which the ECO does not repair.
     - high
     - Repair keeps 20 ps of setup margin before routing. The partition is judged at global placement and global route first, and the register window gets a register stage beside each group of counters only if those paths lose their margin.
     - Counter partition slack at global route and after routing, run ``route-r4``
   * - C3
     - Widths of 51.8 and 82.5 um put the copies' M5 pins off the top's tracks.
     - low
     - The widths are 51.840 and 82.512 um (120 and 191 times 0.432 um).
     - Floorplan check in CI (``targets-crux_sched``)
   * - D2
     - A delay buffer moves a branch by about 20 ps, and the balance stops within 8 ps, so a branch can stay about 12 ps off. Added to the 17.6 ps that OCV takes on the 185 ps outer branch, the credit from the merge to ``u_sched0`` would need 40.9 ps against its 38 ps allowance.
     - medium
     - The cts stage prints every branch's residual. The record channel and its credit are timed flat across the levels, where the residual and OCV both show.
     - Top cts log; ``flow/flat_timing.py`` setup on ``rec_credit`` and ``src*_valid``, run ``route-r4``
   * - D3
     - The partitions' input budgets carry no OCV on the unshared trunk. A scheduler input with 450 ps at the pin arrives about 26 ps later than that when the partition's registers are taken early, and ``trace_ready`` and ``scan_in`` likewise.
     - medium
     - No budget is changed before the routed top shows a miss, since the partitions' sign-off keeps its own OCV on these paths and the top times them against the partitions' views with the trunk in place.
     - Top sign-off slack on port paths; ``flow/flat_timing.py``, run ``route-r4``
   * - D4
     - The trunk is balanced at SS alone. Its branches differ in their cells (delay buffers at some pins, none at others), so at FF the residuals differ, and flat hold across the levels failed at FF by 8.6 ps in ``route-r3`` with the SS means aligned.
     - medium
     - Hold is repaired at SS and FF in every level, and the crossings are timed flat at FF.
     - ``flow/flat_timing.py`` hold at FF and SS, run ``route-r4``
   * - D5
     - The specification's current density for the top (2.1 uA/um2) is low. The die draws about 2.28 uA/um2 and a counter partition 3.23, so an M7 strap fed every 50 um drops about 4 mV, but fed only from the die's edges it would drop about 46 mV.
     - low
     - The integration notes give the largest spacing of the M8 feeds over the counter partitions (88 um).
     - Sign-off ``ir`` at the top with the partitions' currents
   * - D6
     - The clock budget lists mean latencies as insertion. The latest register is the top's own, about 40 ps after the mean, so the insertion is about 560 ps and about 35 ps remain, not 90. The skew column leaves out the top's own spread.
     - low
     - The budget is restated with the latest arrival, and the skew split is taken from flat timing.
     - ``flow/flat_timing.py`` insertion and skew, run ``route-r4``
