Design review
=============

The plan was reviewed twice against the requirements alone, by working concrete cases through it. Each finding below held for the plan as it then stood. The table gives the failing case, how the design answers it and the test or run that covers it. Bench runs are named by their ``+test`` argument.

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
     - ``resets``; the four-state reset simulation; gate-level runs from random starts
   * - R7
     - Ungated configuration registers cost 12 to 16% of full-load power, over the idle limit, and configuration behind the counters' gates loses writes made while profiling is off.
     - medium
     - Configuration registers have their own gates, opened by their register-bus write strobes.
     - ``registers`` (writes and read-back while off); ``idle`` for the idle-power figure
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
