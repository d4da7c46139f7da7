Crux-PMU specification
======================

Crux-PMU is the performance monitor and PC sampler of one GPU shader cluster. Each of the cluster's four warp schedulers drives a counter partition, which counts events from the scheduler's bus and takes a sample of a warp's PC and stall reason whenever one of its counters overflows. A merge partition collects the samples of the four partitions and of its own 24 shared-unit counters, puts them in timestamp order, tags each with its source and streams them out at one 128-bit record per cycle. The top level holds the AXI4-Lite register file, the timestamp and the event pipelines. The kit is ASAP7, and the design closes at 1.125 GHz at SS, 0.63 V, 100 C with 5% OCV, with hold also checked at FF.

What software and the neighbouring blocks see is given in the Crux-PMU interface document. This document explains how the block is built and derives its sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - top
     - ``crux_pmu``
     - 1
     - 10,000 own
   * - counter partition
     - ``crux_sched``
     - ``u_sched0`` to ``u_sched3``
     - 22,000 each
   * - merge partition
     - ``crux_merge``
     - ``u_merge``
     - 19,000

The counter and merge partitions are hardened once each, and the top places four copies of the first and one of the second.

Two revisions share every file but one. The base revision is built from ``rtl/crux_rev_base_pkg.sv`` and the final revision from ``rtl/crux_rev_final_pkg.sv``. Both declare the package ``crux_rev_pkg``, and a design's file list names one of them. No module takes a parameter from above and no ``ifdef`` is used. The final revision adds the slot-mask lookup to each counter's match, the slot field of the record, the slot check at the pick and the PC invalidation on a slot change.

``COUNTERS_PER_SCHED`` in ``crux_pkg`` sets the counters of each scheduler source. It may lie between 12 and 24, and the record's 5-bit counter field, the address map and the pick are written for any value in that range. It is set to 12, the value that comes nearest the planned 117,000 placed cells (see Size).

Size
----

The first synthesis at 16 counters gave 25,700 cells for the counter partition, 34,300 for the merge and 2,100 for the top's own logic. Placed, with scan flops, port buffers and repair, that came to 153,000 cells in all. The merge's 24 counters alone take 14,100 cells and its five queues and compare most of the rest, so it lies well over its planned 19,000, and the top's own logic lies well under its 10,000.

.. list-table::
   :header-rows: 1

   * - counters per scheduler
     - counter partition, synthesized
     - all levels, placed
   * - 16
     - 25,729
     - 153,000
   * - 12
     - 20,520
     - 132,800

Twelve is the smallest accepted value and still misses the estimate by 13%. The miss is reported as it stands. The final revision adds 8% to the counter partition (27,884 cells at 16 counters) and 1% to the merge.

Scan
----

Scan flops are SDFH cells swapped in after floorplanning and stitched by location after global placement, inside one level and one clock, none over 300 flops. The chain counts are set from the final revision at 24 counters with 10% margin, because the final revision must keep the base's pins. That revision synthesizes to 5,934 flops in a counter partition and the merge to 5,989, so each needs 22 chains (5,989 x 1.1 / 300 = 22.0). The top has 8 chains, 6 on the core clock and 2 on the AXI clock.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - top scan bits
   * - ``u_sched0``
     - 22
     - 21:0
   * - ``u_sched1``
     - 22
     - 43:22
   * - ``u_merge``
     - 22
     - 65:44
   * - ``u_sched2``
     - 22
     - 87:66
   * - ``u_sched3``
     - 22
     - 109:88
   * - top, core clock
     - 6
     - 115:110
   * - top, AXI clock
     - 2
     - 117:116

Clocks
------

``core_clk`` is defined on port ``clk`` at 888.889 ps. ``axi_clk`` is defined on port ``axi_clk`` at 1777.778 ps, with its rising edges on alternate rising edges of ``core_clk``. The two are synchronous and every path between them is timed. A core register that feeds the AXI domain is therefore checked against one core period, and an AXI register that feeds the core domain against one core period as well. In the shift mode both clock ports run at 100 MHz.

Clock gates are all instances of ``crux_clock_gate``, which holds one ``ICGx1_ASAP7_75t_R`` and drives its test enable from ``scan_en``. The gates sit near the leaves, one for each group of registers with a common enable, so that each enable comes from a register in the same region and has most of the cycle.

.. list-table::
   :header-rows: 1

   * - gated group
     - enable
   * - one counter's count, pending flag and blame pointer
     - profiling enabled, or a write to the counter, or a pending sample, or reset
   * - one counter's interval and select
     - a register-bus write to that counter, or reset
   * - scheduler input registers and stall copies
     - profiling enabled, or reset
   * - PC shadow
     - profiling enabled, or a pending sample in the partition, or reset
   * - record path of a partition (pick, write, buffer, output queue, channel)
     - profiling enabled, or the drain not complete, or reset

Every enable includes the local reset, so that a synchronous reset reaches the registers behind a gate that the reset itself would close. The reset pipeline below counts that stage.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and synchronous to their own clocks. Each is registered twice at the top, and ``rst_n`` is registered once more at each partition's edge. Only control state and software-visible registers are reset. Data paths are not.

The longest path from ``rst_n`` to a cleared register is the two top stages, the partition stage, one cycle through a clock gate's enable latch and one cycle for the register itself, which is 5 core cycles. The record channel, the credit counters and the merge queues are cleared in the same cycles on both sides, because every partition sees the reset in the same cycle. The minimum length of 16 core cycles covers this with a margin of 11 cycles. For ``axi_rst_n``, two AXI stages and the core side's view of the AXI reset take 3 AXI cycles, and 8 AXI cycles are required.

While the core domain is in reset, the AXI side reads a registered copy of the core reset and holds its ready outputs low. While the AXI domain is in reset, the core side reads a registered copy of the AXI reset and clears the core half of the bridge. Both copies are ordinary synchronous paths.

Counter partition pipeline
--------------------------

The cycles below count from the core clock edge that registers an event at the partition's pins. An event at the top's ports in cycle c is registered at edge c+1, since the top's north strip holds only buffers.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - contents
   * - c+1
     - input
     - scheduler bus registered at the partition's north edge
   * - c+2
     - copy
     - stall reasons and context slots registered again, one copy for each group of four counters; issue and event decode; PC shadow written from the input registers
   * - c+3
     - select
     - each counter's 16-bit match vector over the warps of its group's copy, and its increment (0 to 16)
   * - c+4
     - count
     - 48-bit count plus increment, carry-out, reload from the interval, pending flag, blamed warp (rotating search over the match vector)
   * - c+5
     - pick
     - round-robin pick among pending counters, PC shadow read for the blamed warp, timestamp, sample or null
   * - c+6
     - write
     - sample written to the buffer

The pick works in the cycle after edge c+4. The PC shadow then holds what edge c+4 wrote, which is the port values of cycle c+2, so the capture latency without contention is 2 cycles, well inside the limit of 8. Each cycle that a pending sample waits for other counters adds one to its capture latency and to its timestamp.

The copies of the stall and context buses carry a keep attribute, since synthesis merges equal registers. Each copy bit drives only the four counters of its group, which keeps the stall-reason fan-out local.

Blaming the lowest matching warp would put every sample of a long stall on warp 0, so the search starts after the warp that the counter's last overflow blamed. The match vector is registered at the select stage, and the rotating search runs beside the 48-bit add in the count stage, so the rule is exact for overflows in consecutive cycles.

Null samples and the sample buffer
----------------------------------

In a cycle without a pick, the pick stage produces a null carrying the timestamp. Nulls are never written to the buffer, so that 128 entries always hold 128 real samples. The partition keeps only the newest null in a register. A later sample clears it, because the sample carries its own bound. The null is sent when no sample is ahead of it in the partition and the channel is free.

The buffer is 128 entries of 128 bits in two ``fakeregfile_128x64`` macros (``u_buffer.u_ram_lo`` and ``u_buffer.u_ram_hi``). A pick while 128 samples are held discards its sample and counts it as lost. The read side prefetches into a 2-entry output queue, so that the SRAM read lies outside the credit loop. An entry is never read in the cycle in which it is written.

Record channel and credit loop
------------------------------

Each partition drives a record channel to the merge. The top wires it directly, with no register between the levels.

.. list-table::
   :header-rows: 1

   * - partition pin
     - merge pin
     - meaning
   * - ``rec_valid``
     - ``srcN_valid``
     - a sample record, which uses one credit
   * - ``rec_null``
     - ``srcN_null``
     - a watermark message, whose bits 127:80 hold the null's timestamp; it uses no credit
   * - ``rec_idle``
     - ``srcN_idle``
     - the partition has drained (profiling off, no pending sample, buffer and output queue empty)
   * - ``rec_data[127:0]``
     - ``srcN_data[127:0]``
     - the record, with its source field zero
   * - ``rec_credit``
     - ``srcN_credit``
     - one credit returned, for one cycle

``rec_valid`` and ``rec_null`` are never high together, and ``rec_idle`` travels in order with the records.

The credit loop is counted register by register.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - the partition's output register is loaded and its credit counter decremented
   * - 1
     - the merge's input queue is written
   * - 2
     - earliest pop, after the compare in the cycle before; the merge's credit register is set
   * - 3
     - the partition's credit counter increments
   * - 4
     - the credit can be spent again

The loop is 4 cycles, so each partition holds 4 credits after reset and each merge queue has 4 entries. One source alone then sustains one record per cycle.

Merge order
-----------

For each source p the merge keeps ``W_p``, the timestamp of the last message received from p plus one, with a valid bit. Every record that p will still send has a timestamp at or after ``W_p``. The bound of p, ``B_p``, is the timestamp of the head of p's queue when the queue holds a record, and ``W_p`` when it is empty. The head of q with timestamp ``T_q`` may leave only if, for every other source p, ``B_p`` is known and either ``T_q`` is before ``B_p``, or ``T_q`` equals ``B_p`` and q is below p. One record leaves per cycle at most, and only when the staging FIFO has room.

Timestamps are compared by the sign of their 48-bit difference, so the comparison is exact while the records in flight span less than 2^47 cycles (about 35 hours). The five heads and bounds are compared from local registers, never from the channel buses, so the compare and the pop close in one cycle.

The merge registers a message's timestamp at its pin and forms ``W_p`` a cycle later, because the 48-bit increment does not fit behind the channel wire. The bound then lags by one cycle, which keeps it a lower bound.

When profiling is enabled, every valid bit is cleared and the merge waits for a message from each source. A message that arrives at the same edge, or is still being incremented, is ignored, since it can be a null from before a timestamp write. This keeps a bound from before the write from blocking or passing a record. Toggling ``CTRL.ENABLE`` every few cycles therefore delays records, though it never reorders them.

The merge's own 24 counters form source 4. Their path from the ``shared_event`` port to the count stage has the same depth as the schedulers' path, so the enable and the timestamp reach every source's count stage in the same cycle. Their samples enter a 4-entry queue with their own null register, and a pick while that queue is full discards its sample and counts it as lost.

Staging and trace output
------------------------

The record that leaves the merge gets its source field and is written to the staging FIFO, 128 entries of 128 bits in two ``fakeregfile_128x64`` macros (``u_staging.u_ram_lo`` and ``u_staging.u_ram_hi``). It is the same FIFO as a partition's sample buffer. Its read side prefetches into a two-entry output stage in front of the trace port, so ``trace_valid`` and ``trace_data`` come straight from registers and ``trace_ready`` goes only to that stage's control.

Drain
-----

Clearing ``CTRL.ENABLE`` stops every count stage. Pick stages keep running until their pending samples are picked, and every source keeps sending nulls until the drain is complete, since another source's record can wait on its bound. The merge sets ``reg_drained`` when every source's latest ``idle`` is set, every merge queue and the staging FIFO are empty, and the trace output stage is empty. The top registers it, shows it as ``STATUS.DRAINED`` and returns it to every partition, which then stops its nulls, clears its null register and lets its record path's gate close. The partitions therefore see the drain one cycle after the merge, and the timestamp can be written only once the top's copy is set.

The merge forgets every source's idle flag while profiling is on, and learns it again only from messages sent after the last enabled cycle. Keeping the flags from an earlier drain, or clearing them only at the enable, lets a short enable complete the drain at once and strand a sample that one source picked in it.

Model checking
--------------

The order, credit and drain protocol is checked in Murphi by two models, which ``make model`` runs with rumur outside CI, each within five minutes.

.. list-table::
   :header-rows: 1

   * - model
     - level
     - what it checks
   * - ``model/merge_messages.m``
     - messages, with any delay of sends and credit returns
     - credit ownership, each record leaves once, timestamp order with the tie rule across the wrap, no unexpected message, drain reachable from every state
   * - ``model/merge_pipeline.m``
     - the partition-to-merge pipeline, one rule per clock edge
     - order, credit ownership, full-buffer and full-queue rules, the merge never idle for more than 4 cycles with a record ready, drain within 3 cycles of the sources going quiet, a backlogged source reaching one record per cycle after 7 cycles

Both models use three sources (two partitions and the merge's own source) and a small timestamp, kept so that the wrap falls among the compared values. The message model has 2 credits, a 2-entry source buffer and at most 3 records in flight, and delivers a send in the same step. The pipeline model has a 4-entry buffer, at most 4 records in flight outside a backlog mode, and a one-register trace output. Neither carries the record payload or the lost-sample counts. The progress bounds above are the tightest that pass, found by the checker.

The models found four faults in the first version of this protocol, which the design now avoids: idle flags kept from an earlier drain, idle flags cleared only at the enable, a stale null arriving at the enable edge, and a null register kept through the drain.

Register bus
------------

The top's register file reaches each partition over a register bus in the core domain.

.. list-table::
   :header-rows: 1

   * - pin
     - direction at the partition
     - meaning
   * - ``reg_valid``
     - in
     - an access to this partition's window, for one cycle
   * - ``reg_write``
     - in
     - the access is a write
   * - ``reg_addr[9:0]``
     - in
     - word address in the 4 KB window (byte address bits 11:2)
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_rdata[31:0]``
     - out
     - read data in the second cycle after the access, zero in every other cycle
   * - ``reg_enable``
     - in
     - profiling enable, lagging the port-cycle enable by 3 cycles
   * - ``reg_drained``
     - in (partition), out (merge)
     - the drain is complete

Each partition's ``reg_valid`` is its own, and the other pins are shared. The read data of all five are ORed at the top.

Timestamp
---------

The top's 48-bit counter gives the timestamp of each port cycle. It reaches every partition on ``ts_value[47:0]`` 3 cycles late, and the partition registers it once, so the pick in the fourth cycle after an event reads that event's port-cycle timestamp.

Partition pins
--------------

.. list-table::
   :header-rows: 1

   * - prefix
     - counter partition
     - merge partition
   * - clock and reset
     - ``clk``, ``rst_n``
     - ``clk``, ``rst_n``
   * - events
     - ``sched_`` with the nine signals of a scheduler bus
     - ``shared_event[31:0]``
   * - records
     - ``rec_``
     - ``src0_`` to ``src3_``, ``trace_valid``, ``trace_ready``, ``trace_data[127:0]``
   * - registers
     - ``reg_``
     - ``reg_``
   * - timestamp
     - ``ts_value[47:0]``
     - ``ts_value[47:0]``
   * - scan
     - ``scan_en``, ``scan_in[21:0]``, ``scan_out[21:0]``
     - ``scan_en``, ``scan_in[21:0]``, ``scan_out[21:0]``

Memories
--------

All ten SRAMs are ``fakeregfile_128x64``, 128 words of 64 bits with one read and one write port, 8.36 x 33.6 um, pins on the left edge on M4. They stand behind ``crux_sram_128x64``. The kit's behavioural model has other ports than its LEF and Liberty, so the project has its own model, written from those two views. The Liberty view is typical only, so SRAM paths carry a 10% derate and figures that rest on it are estimates.
