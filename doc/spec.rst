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

The RTL of both revisions is frozen at commit ``329af9a``. An RTL change after it needs a reason from a report,
a review finding or a failing test, named in its commit.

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

``core_clk`` is defined on port ``clk`` at 888.889 ps. ``axi_clk`` is defined on port ``axi_clk`` at 1777.778 ps, with its rising edges on alternate rising edges of ``core_clk``. The two are synchronous and every path between them is timed. A core register that feeds the AXI domain is therefore checked against one core period, and an AXI register that feeds the core domain against one core period as well. The two ports may see their edges up to 25 ps apart either way, a window that the cluster's clock tree must meet, so every path between the clocks carries it as extra uncertainty for setup and hold. In the shift mode both clock ports run at 100 MHz.

Clock gates are all instances of ``crux_clock_gate``, which holds one ``ICGx1_ASAP7_75t_R`` and drives its test enable from ``scan_en``. The gates sit near the leaves, one for each group of registers with a common enable, so that each enable comes from a register in the same region and has most of the cycle.

.. list-table::
   :header-rows: 1

   * - gated group
     - enable
   * - one counter's count, pending flag and blame pointer
     - profiling enabled, or a write to the counter, or a pending sample, or reset
   * - one counter's interval and select
     - a register-bus write to that counter, or reset
   * - scheduler input registers, stall copies, select registers and PC shadow feed
     - the enable of the cycle at the ports or of any of the 3 cycles before it, or a pending sample in the partition, or reset
   * - PC shadow
     - profiling enabled, or a pending sample in the partition, or reset
   * - record path of a partition (pick, write, buffer, output queue, channel)
     - profiling enabled, or the drain not complete, or reset
   * - shared-unit input and select registers in the merge
     - the enable of the port cycle 1 or 2 cycles back, or reset
   * - register window's access registers (write flag, word offset, counter select, write data)
     - ``reg_valid`` at the pin, or reset
   * - register window's read data, high half of a count read and low-word staging
     - an access in the cycle before, or a read word on ``reg_rdata``, or reset
   * - register window's loss count and ``LOST``
     - a registered loss or drop, a loss count not yet added, a write to ``LOST``, or reset
   * - shared-event register at the top
     - ``CTRL.ENABLE``, or reset
   * - timestamp delay line at the top
     - ``STATUS.DRAINED`` clear, or reset
   * - ``TIME_LO`` staging and ``TIME_HI`` hold registers
     - an access to ``TIME_LO``, or reset
   * - global read data stages
     - a read of the global window in this cycle or one of the 2 before, or reset
   * - register-bus address and write data, bridge read data
     - a launched access, or the read data's capture cycle, or the bridge's clear
   * - AXI write address and data, read address, read data
     - the channel's handshake, or the answer of a read, or the AXI reset

The register window's access gate is the one enable taken straight from a pin, since no register ahead of it
knows that an access is coming. ``reg_valid`` arrives within its 450 ps budget, which leaves the gate's latch
about 250 ps of the cycle.

In this table "profiling enabled" is the enable of the port cycle whose events are in the count stage. Each partition and the merge register ``reg_enable`` in a flop at their edge, and that copy changes at the same edge as ``CTRL.ENABLE``. So it holds the enable of the cycle now at the ports, and its delays by 1 to 4 cycles hold the enable of the port cycles before. The count stage, the PC invalidation, the idle flag, the record path's gate and the merge's drain logic all use the copy delayed by 3 cycles.

The front-end gate follows an event through its stages. An ICG's latch takes its enable in the cycle before the gated edge, so an event at the ports in cycle c needs the gate open in cycles c, c+1 and c+2 for its input, copy and select edges. Its pick without contention reads the stall reasons of port cycle c+2 from the PC shadow feed, which needs cycle c+3 as well, and from c+4 on its pending flag holds the gate until the pick. The copy and its delays by 1, 2 and 3 cycles carry the enable of port cycle c in exactly the cycles c to c+3. For example, when ``CTRL.ENABLE`` is set at edge 100, each partition's copy is set at edge 100 as well. The input gate's latch is then open for edge 101, which registers port cycle 100, and the count stage counts that cycle's events at edge 104. From the fourth cycle after the last enabled port cycle, with no sample pending, the front end takes no clock edge, whatever the buses carry.

The merge's shared-unit events are registered once at the top, so the input and select edges of port cycle c are c+2 and c+3, and its gate needs the copy's delays by 1 and 2 cycles only.

The top's shared-event register takes port cycle c at edge c+1. ``CTRL.ENABLE`` holds the enable of port cycle c during cycle c, so it is used directly as that gate's enable, and every port cycle that can be counted is registered. While profiling is off the register holds its last value, and the merge's input gate is closed as well. The timestamp counter itself is never gated, because software reads ``TIME`` while profiling is off. The top's other gates follow the register bus, so they open only around an access.

The timestamp's delay line feeds only the pick stages of the partitions and of the merge's shared source, so it is clocked only while ``STATUS.DRAINED`` is clear, that is, while ``CTRL.ENABLE`` or one of its four delays is set or the drain flag is clear. When ``CTRL.ENABLE`` is set at edge 100, the gate's latch is open for edges 101, 102 and 103, and ``ts_value`` carries the counter of cycle 100 during cycle 103. The partitions' enable copies delayed by 3 cycles are set at edge 103 as well, which opens the record paths for edge 104, the first edge at which a pick stage registers the timestamp. The gate therefore opens with no cycle to spare, and it must not be moved later. The drain flag falls 5 cycles after the enable, and the four delays of ``CTRL.ENABLE`` bridge that gap for an enable shorter than 5 cycles. At the end of a drain the line runs until the partitions see the drain flag, so every null and sample of the drain carries a fresh timestamp. While the gate is closed, ``ts_value`` holds its last value, and a write to ``TIME_HI`` reaches it only when the next enable refills the line.

An assertion at the top checks the rule. At every edge where the count stage is enabled or the drain flag of the top or of the merge is clear, ``ts_value`` must equal the counter of 3 cycles before.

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
     - stall reasons and context slots registered again, one copy for each group of four counters; issue and event decode; each counter's mode, stall reason and slot mask registered together, so that the select stage never mixes two SELECT values; PC shadow written from the input registers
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

The loop is 4 cycles, so each partition holds 4 credits after reset and the merge queue of each partition has 4 entries. One source alone then sustains one record per cycle.

Merge order
-----------

For each source p the merge keeps ``W_p``, the timestamp of the last message received from p plus one, with a valid bit. Every record that p will still send has a timestamp at or after ``W_p``. The bound of p, ``B_p``, is the timestamp of the head of p's queue when the queue holds a record, and ``W_p`` when it is empty. The head of q with timestamp ``T_q`` may leave only if, for every other source p, ``B_p`` is known and either ``T_q`` is before ``B_p``, or ``T_q`` equals ``B_p`` and q is below p. One record leaves per cycle at most, and only when the staging FIFO has room.

Timestamps are compared by the sign of their 48-bit difference, so the comparison is exact while the records in flight span less than 2^47 cycles (about 35 hours). The five heads and bounds are compared from local registers, never from the channel buses, so the compare and the pop close in one cycle.

The merge registers a message's timestamp at its pin and forms ``W_p`` a cycle later, because the 48-bit increment does not fit behind the channel wire. The bound then lags by one cycle, which keeps it a lower bound.

When profiling is enabled, every valid bit is cleared and the merge waits for a message from each source. A message that arrives at the same edge, or is still being incremented, is ignored, since it can be a null from before a timestamp write. This keeps a bound from before the write from blocking or passing a record. Toggling ``CTRL.ENABLE`` every few cycles therefore delays records, though it never reorders them.

The merge's own 24 counters form source 4. Their path from the ``shared_event`` port to the count stage has the same depth as the schedulers' path, so the enable and the timestamp reach every source's count stage in the same cycle. They have no sample buffer and no credits, so their samples go straight into a 6-entry queue of their own, beside their own null register, and a pick while that queue is full discards its sample and counts it as lost.

The depth of that queue follows from the bounds' latency. In steady state a partition's null reaches ``W_p`` 4 edges after the pick that made it, so a shared-unit sample leaves 3 edges after it is written and the queue holds 3. After an enable the bounds are unknown, and the partitions send their first null only once they see the drain flag clear. With ``CTRL.ENABLE`` set at edge 100, as in the example under Clocks, the count stages count at edge 104 and the shared-unit picks write the queue from edge 106 on, one per cycle. The partitions see the drain flag fall at edge 105, load their first null at edge 106 and send it at edge 107, so every ``W_p`` is valid at edge 109 and the first pop is at edge 110. The queue then holds 4 samples, and a fifth is written at edge 110. The full flag comes from the entry count alone, which keeps the pop off the pick's write path, so the queue needs 5 entries. All 24 counters overflowing at once need no more, because the pick takes one counter per cycle. The depth is 6, one entry over that need. A deeper queue would not fit the final merge's scan chains, which hold at most 300 flops each on 22 chains.

The spare entry absorbs one record of another source. A partition's sample delays its bound by up to 3 cycles, because its next null waits until the sample has left the partition, and each record of another source that leaves ahead of the shared-unit samples takes a trace cycle from them. While the shared-unit counters overflow in every cycle, such records therefore fill the queue.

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

The models found four faults in the first version of this protocol, which the design now avoids: idle flags kept from an earlier drain, idle flags cleared only at the enable, a stale null arriving at the enable edge, and a null register kept through the drain. Each is a scenario in the bench's ``drain`` and ``order`` runs, which also toggle the enable as fast as the AXI slave allows. An enable through the AXI slave lasts at least 10 cycles and every source sends a null within about 5, so the two idle-flag faults and the stale null cannot be seen at the ports. RTL copies with those faults pass the bench, and the models remain the only evidence for them.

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
     - profiling enable, the value that ``CTRL.ENABLE`` takes at the next edge, registered at the partition's edge (see Clocks)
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

All ten SRAMs are ``fakeregfile_128x64``, 128 words of 64 bits with one read and one write port, 8.36 x 33.6 um, pins on the left edge on M4. They stand behind ``crux_sram_128x64``. The kit's behavioural model has other ports than its LEF and Liberty, so the project has its own model, written from those two views. The Liberty view times ``rdata_out`` from every rising edge of ``rclk``, and the kit's model drives unknown data at an edge without a read, so the read data is valid only in the cycle after its read. The project's model drives a fixed pattern (``0xBAD0`` repeated) at such an edge, and every record FIFO takes the read data into a register of its own in that cycle if its output queue cannot take it. The Liberty view is typical only, so SRAM paths carry a 10% derate and figures that rest on it are estimates.

Physical budgets
----------------

Crux-PMU is built as three hardened levels: the counter partition ``crux_sched`` (placed four times), the merge
partition ``crux_merge`` and the top ``crux_pmu``. This section derives the numbers that the floorplan, the
constraints and the power grid of each level are built to. Times are at the slow corner (SS, 0.63 V, 100 C) with
the 5% derate. Figures from tool runs are from the base revision at placement, with ``COUNTERS_PER_SCHED`` at 12
and 22 scan chains in each partition, unless a row says otherwise.

Partition pin budgets
~~~~~~~~~~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the partition's own registers. The clock trees are balanced
to one insertion delay at every level, so a register at the top and a register in a partition see the same mean
arrival. A top budget therefore carries over to a partition pin once the top's own cells and wires between the
port and the pin are added.

The top's share is built from three figures. A port buffer (``BUFx4_ASAP7_75t_R`` into 5 fF) takes 42 ps with
the derate. A flop's clock-to-output is 55 ps. A repeated wire in the south strip costs about 1 ps per um on M4
and M6, which is what repair gives with a buffer every 50 um or so.

.. list-table:: Counter partition (ps)
   :header-rows: 1

   * - pins
     - direction
     - budget
     - derivation
   * - ``sched_*``
     - in
     - 450
     - top port budget 400, port buffer 42, 4 um of strip and the pin 8
   * - ``rst_n``, ``reg_*`` inputs but ``reg_enable``, ``ts_value``
     - in
     - 450
     - top register 55, at most 340 um of strip from the register file at the west end 340, margin 55
   * - ``reg_enable``
     - in
     - 600
     - as the other register-bus pins, with the decode of the next ``CTRL.ENABLE`` 190 (see below)
   * - ``reg_rdata``
     - out
     - 550
     - 340 um back to the register file, the OR of five 40, setup 40, margin 130
   * - ``rec_valid``, ``rec_null``, ``rec_idle``, ``rec_data``
     - out
     - 700
     - leaves 162 ps for the output register and its buffer
   * - ``rec_credit``
     - in
     - 400
     - the merge's 162 ps to its pin and 200 ps of channel, with 38 ps for skew between partitions
   * - ``scan_in``, ``scan_out``
     - in, out
     - 272
     - top budget of a quarter period 222, port buffer 42, strip 8
   * - ``scan_en``
     - in
     - 580
     - top budget 222 and up to 340 um of strip; held constant in both modes, so only the flow times it

A record leaves its partition's output register and must reach the merge's input queue in the same cycle, since
the credit loop of the Crux-PMU specification counts no register between the levels. We split the 862 ps left
after uncertainty as 162 ps in the sending partition, 200 ps of channel, 38 ps for skew between partitions and
462 ps in the receiving one. The longest channel runs from the middle of ``u_sched0``'s south edge along the
south strip and up the channel to the merge's west edge, about 150 um. At the top's placement a record reaches
the merge's pin 231 ps after the clock (175 ps in the partition, 57 ps of wire), and a credit reaches
``u_sched0`` after 226 ps, both well inside the budget of 400 ps, so the allowance leaves room for routing
detours and repeaters. The credit goes the other way on the same split.

.. list-table:: Merge partition (ps)
   :header-rows: 1

   * - pins
     - direction
     - budget
     - derivation
   * - ``src*_valid``, ``src*_null``, ``src*_idle``, ``src*_data``
     - in
     - 400
     - a partition's 162 ps to its pin and 200 ps of channel, margin 38
   * - ``src*_credit``
     - out
     - 700
     - as ``rec_*`` of a counter partition
   * - ``shared_event``, ``rst_n``, ``reg_*`` inputs but ``reg_enable``, ``ts_value``
     - in
     - 450
     - as the counter partition; the shared-event pipeline sits at the east end, at most 150 um away
   * - ``reg_enable``
     - in
     - 600
     - as the counter partition
   * - ``reg_rdata``, ``reg_drained``
     - out
     - 550
     - as the counter partition's ``reg_rdata``
   * - ``trace_valid``, ``trace_data``, ``trace_ready``
     - out, in
     - 405
     - top budget 356, port buffer 42, 20 um of strip under the partition 7
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - in, out
     - 272, 580
     - as the counter partition

In the shift mode every port of every level has a quarter of the 10 ns period (2500 ps) each way. The strip's
buffers and wires take tens of ps there, so the partitions take the top's figure unchanged.

``reg_enable`` drives a single flop beside the pin in each partition, and the fan-out to the counters starts
from that flop with a whole cycle. At the top the pin is later than the other register-bus pins, since it carries
the next value of ``CTRL.ENABLE``, decoded from the bridge's access registers. The register takes 55 ps, the
address compare and the select about 190 ps (four LVT gates before sizing), and the strip up to 340 ps, so the
farthest partition sees it at about 585 ps. Its budget is therefore 600 ps in, which leaves the partition 262 ps
for the wire to the edge flop and its setup.

Outlines
~~~~~~~~

Each outline is the synthesized area with scan flops, grown by what placement, clock tree and hold repair add,
over the utilization that the level is sized for. Utilization counts placed standard cells with buffers, clock
cells and taps, without fill or decap, over the core less the macros. The partitions share one height (536 rows
of 0.27 um, 144.72 um of core, with 0.54 um above and below), so the width follows from the area. Widths are
multiples of 0.432 um, which is eight sites and nine M5 tracks, so that every copy keeps its pins on the top's
tracks.

.. list-table:: Area (um2) and outline
   :header-rows: 1

   * - level
     - cells after synthesis
     - cell area
     - with scan flops
     - placed
     - sized for
     - free core
     - die (um)
   * - ``crux_sched`` base
     - 20,520
     - 2,777
     - 3,049
     - 3,108 (45.7%)
     - 51%
     - 6,796
     - 51.840 x 145.80
   * - ``crux_sched`` final
     - 23,013
     - 3,024
     - 3,313
     - about 3,378
     - 55%
     - 6,796
     - same outline
   * - ``crux_merge`` base
     - 34,454
     - 4,582
     - 5,016
     - 5,243 (47.6%)
     - 53%
     - 11,245
     - 82.512 x 145.80
   * - ``crux_merge`` final
     - 34,807
     - 4,606
     - 5,043
     - about 5,271
     - 56%
     - 11,245
     - same outline
   * - ``crux_pmu``, own cells
     - 1,993
     - 274
     - 313
     - 657
     -
     -
     - 340.848 x 169.29

Scan adds 0.073 um2 for each flop (``DFFHQNx1`` at 0.292 um2 against ``SDFHx1`` at 0.365 um2), and taps about 35
um2 in a counter partition. Placement with its timing repair grew the counter partition by 1.9% over the scan
netlist and the merge by 4.5%, where repair had more to mend. We allow 10% more for the clock tree
(about 3%) and hold buffers (about 7%, on the figure of roughly one hold buffer for every four flops that scan
brings at this size).

The final revision binds the counter partition. Its scan netlist is 8.7% larger than the base's, so at the same
growth it places at about 3,378 um2 and needs 3,378 x 1.10 / 0.55 = 6,755 um2 of free core, against 6,704 for the
base at 51%. With the two SRAMs (562 um2) that is a core of 55.4 x 132.03 um at the first height of 489 rows,
and the die was 56.592 um wide (131 x 0.432). The base then sits at 50.3% and the final at 54.7% after growth. The merge's base binds instead
(5,243 x 1.10 / 0.53 = 10,882 um2 against 10,352 for the final at 56%), which gave the first outline, 88.560
um wide.

The final revision adds little to the merge: its synthesized netlist has 36,392 cells against the base's 36,108
(run ``route-r8``), about 1%, so the 56% that the table plans for it is not reached. Measured by this definition on
the routed layouts of run ``route-r8``, the final merge stands at 53.86% (the base at 52.29%, run ``route-r7``) and
the final counter partition at 54.50% (the base at 50.33%).

The first routed pass (run ``route-r1``) measured the growth. At global route the counter partition stood at
49.9% (9% over its placed area, with 2,377 hold buffers) and the merge at 54.1% (14%, with 5,157 hold buffers).
The merge's growth is larger than the 10% allowed, so its outline was widened to the 90.288 um that 53% gives
from that area, and it stood at 52.8% at global route in run ``route-r2``. The counter partition kept its
outline, and 51% from its routed area would make it 55.728 um wide. The outlines that the sized utilizations
give are in the record of run ``route-r1``.

At 489 rows the top came to 367.632 x 156.60 um, 2.35:1 against the 2:1 that is asked for. The areas stay as
``route-r2`` measured them, and the partitions grow taller instead. At 536 rows (144.72 um of core) the counter
partition's free core of 6,796 um2 needs 50.98 um of core width, so its die is 51.840 um (120 x 0.432), and the
merge's 11,245 um2 needs 81.62 um, so its die is 82.512 um (191 x 0.432). Both keep their free core within 0.3%
(6,815 and 11,254 um2), so the utilizations above carry over. The top is then 2 x 2.16 + 4 x 51.840 + 82.512 + 4
x 11.664 = 340.848 um wide and 19.44 + 145.80 + 4.05 = 169.29 um tall, 2.01:1 and 57,702 um2. Each level stays
inside the outline goal of its limits (7,558 against 7,610 um2, 12,030 against 12,140 and 57,702 against
58,150). The taller partitions lengthen the paths from the register window at the south pins to the northern
counters by about 12.7 um, and global placement of the counter partition on the new outline still met setup
(``route-r4``).

The top's placed cells (10,068) are 536 scan flops, 1,260 port buffers, 1,569 other cells and 6,703 taps and end
caps. Most of the last sit at the ends of the short rows in the channels and the 2.16 um margins beside the
outer partitions.

The plan's outlines (53 x 133 and 49 x 133 um) were sized for 22,000 and 19,000 cells. The counter partition now
synthesizes to 20,520 cells at ``COUNTERS_PER_SCHED`` = 12. An earlier version of the RTL gave 25,674 at 16 and
34,908 at 24, about 1,190 cells a counter. The merge synthesizes to 34,454. The five partitions and the top's own
1,993 cells make 118,527 against the planned 117,000, with the merge 81% over its plan and the top's own logic
80% under it. The top's die is 340.848 x 169.29 um against the plan's 314 x 157, wider mostly by the merge.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - longest chain
   * - ``crux_sched`` base
     - 3,731
     - 22
     - 170
   * - ``crux_merge`` base
     - 5,954
     - 22
     - 271
   * - ``crux_pmu`` own
     - 536 (431 on ``core_clk``, 105 on ``axi_clk``)
     - 6 + 2
     - 72

The chains are stitched by location after global placement, each running out from its scan input and back to
its scan output through one strip of the level, so every hop is to a near neighbour. The final revision's merge
has 5,989 scan flops, 273 a chain, which keeps the limit of 300 with 9% to spare.

Strips and channels
~~~~~~~~~~~~~~~~~~~

The south strip is the top's only horizontal route outside the partitions, since the partitions take M1 to M6
and the top adds only M7, which is vertical. Its height is set by the wires that cross it between the second
counter partition and the merge, where the most run side by side.

.. list-table:: Wires across the strip between ``u_sched1`` and ``u_merge``
   :header-rows: 1

   * - group
     - wires
   * - record channels of ``u_sched0`` and ``u_sched1`` (valid, null, idle, 128 data, credit)
     - 264
   * - shared register bus (write, address, write data, enable, drained)
     - 45
   * - ``reg_valid`` of the merge and the two eastern partitions
     - 3
   * - read data of the merge and the two eastern partitions, ORed at the register file
     - 96
   * - timestamp west from the middle
     - 48
   * - resets, scan enable, clock trunk
     - 7
   * - total
     - 463

The horizontal layers give 20.8 tracks a um on M4 and 15.6 on M6. With a quarter kept back, as the global router
does, that is 27 tracks a um, so the 463 wires need 17 um, and M2 is left to the strip's own cells. The strip is
19.44 um (72 rows), a multiple of 2.16 um so that the merge's M4 side pins stay on the top's tracks. That leaves
2.4 um and the M2 tracks for the register file, AXI slave, timestamp and shared-event pipeline that sit in it.

A channel carries the record channels up to the merge's side edges and the register bus and timestamp to the
merge's lower side pins, 264 + 127 = 391 vertical wires between ``u_sched1`` and the merge. M3, M5 and M7 give
27.8, 20.8 and 15.6 tracks a um, 749 tracks in an 11.664 um channel, or 561 with a quarter kept back, so the
channel is 70% full at its widest point. The plan's 12 um holds, with room for the repeaters in its rows.

The north strip carries no route along it. Each scheduler and scan port stands right above its partition pin,
so its wire runs straight down on M5 through one port buffer. 13 rows (3.51 um) hold about 1,000 port buffers at
a quarter of the strip's area.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The core clock enters at the middle of the south edge. At the top the tree builder clocks only the top's own
registers, and a trunk of our own reaches each partition's clock pin at the middle of its south edge. A
partition's registers sit a fixed latency behind its pin, so the trunk balances the registers behind the pins,
not the pins. Each partition's view session measures that latency and writes it beside the timing view
(``crux_sched.SS.latency``), and the cts stage of the top reads it.

Each branch of the trunk is a chain of ``BUFx12`` repeaters along the south strip, one at the port, one beside
the pin and the rest evenly spaced between, at most 50 um apart. The latest of the registers behind the pins
and the top's own registers sets the target. A branch that comes early gets ``BUFx2`` delay buffers in front of
the repeater beside its pin, and the top's own tree gets them behind a repeater at the port, so that the port's
load does not change while the branches are measured. Each place measures its own step, and the rounds stop
when every place is within 8 ps of the target.

.. list-table:: Core clock budget at SS with the derate (ps)
   :header-rows: 1

   * - part
     - insertion
     - skew
   * - trunk, port to the outer partitions' pins (162 um, five repeaters)
     - 185
     -
   * - counter partition's tree, pin to registers
     - 317
     - 45 inside the partition
   * - merge's tree, pin to registers
     - 353
     - 60 inside the partition
   * - balance between the registers behind the pins and the top's own
     -
     - 8 for each step of the balance, 25 in all
   * - total
     - 502 at the mean, about 545 at the latest register
     - 100

The figures of the partitions' trees are from run ``route-r3`` and those of the trunk from a trial on its placed
top. The outer branches set the target, since 185 + 317 = 502 ps is later than the merge's shortest branch
(about 80 ps at 19 um, plus 353) and the top's own tree (about 250 ps). The merge's pin is therefore reached
about 36 ps before the counter partitions' pins, and the top's own tree takes about 250 ps of delay at its
root. The merge's registers are then clocked with the counter partitions', so the record channel keeps its 38 ps
allowance for skew, and the port budgets, which count from the top's own registers, also hold at the
partitions' registers. Insertion is the latest arrival, not the mean. The top's own registers spread about
40 ps past their mean, so the latest comes at about 545 ps and 50 ps remain for routing and for the balance's
residual. Run ``route-r4`` balanced the registers behind the five pins within 478 to 488 ps and put the top's
own at 497 ps, 14 ps past the target.

A counter partition's tree (3,731 flops behind 57 clock gates, two SRAMs) in LVT with M5 wires reaches about 300
ps. The AXI tree starts at the west edge beside the AXI slave and is delayed at its root until its registers'
mean latency meets the core registers', with its 714 ps budget measured from the ``axi_clk`` port.

The tree builder balances the branches behind clock gates only by their depth, so a large gated branch (the
merge's leave data and staging FIFO, 119 and 283 flops) reached its flops about 40 ps before the rest, and a small
one behind a chain of padding buffers about 50 ps after. After the tree is built the flow therefore measures each
gated branch's mean latency and gives every branch more than 15 ps early a buffer ahead of its gate, on the
gate's clock pin alone, one a round for up to four rounds. The registers see the same delay as from a buffer at
the gate's output, but the gate's enable check, which is timed at the gate's clock pin, gets the later clock as
well. Late branches are left to timing repair, with one exception. In the merge the leave register and its
valid flag take the five-way compare, and their outputs to the staging FIFO keep over 400 ps, so their gates are
clocked up to 30 ps after the mean on purpose. That is as far as the 30 ps that sign-off allows a register on a
port path from the mean, since a scan chain can end on one of them.

Flat timing
~~~~~~~~~~~

Sign-off times the top with the partitions as timing views, so we also time the whole design flat (``make
flat``). It links ``crux_pmu`` with every copy of ``crux_sched`` and ``crux_merge`` from their final netlists, reads
each level's extracted parasitics (the one ``crux_sched`` file into all four copies) and then the top's constraints
as sign-off reads them after the clock tree. Each mode is timed in an OpenSTA session of its own at SS for setup
and hold, and at FF for hold. In the shift mode ``scan_en`` is left free, because OpenSTA stops the clock at a gate
whose SE is held at 1, so shift and capture paths are both timed at the shift clock. Insertion delay is the latest
clock arrival at any register or SRAM clock pin, from the clock port at SS with the 5% derate, and skew is the
latest minus the earliest of those arrivals over every sink of a clock. The run passes when every setup and hold
WNS is at least zero, the insertion delays are within 595 ps and 714 ps and each clock's skew is within 100 ps.

IR drop
~~~~~~~

The drop budget is 3% of 0.63 V, 18.9 mV a rail. The top takes 2% (12.6 mV) in its M7 straps from the bumps to
the partitions' M6 supply pins, and each partition takes 1% (6.3 mV) from its M6 pins to the cells.

A partition is fed from above at every crossing of the top's M7 straps (5.4 um apart) with its own M6 straps
(5.4 um apart), so no current crosses a partition sideways. The placed counter partition draws 9.4 mW in its
logic at the slow corner with every net toggling at 10%, and its SRAMs are taken at 3 mW each, 15.4 mW or 24 mA
in all. The logic's current is then 1.8 uA/um2 over the free core. Each span below is fed from both ends, so its
drop is j r L^2 / 8 for a current j per um of length and a resistance r per um.

.. list-table:: Drop in a counter partition, per rail
   :header-rows: 1

   * - part
     - span (um)
     - resistance (ohm/um)
     - current (uA/um)
     - drop (mV)
   * - M1 and M2 rails, 0.018 um, in parallel
     - 5.4
     - 27.8
     - 0.49
     - 0.05
   * - M2 to M5 via stack, one cut a level
     - 
     - 52 ohm a stack
     - 2.6 uA a stack
     - 0.14
   * - M5 straps, 0.12 um
     - 5.4
     - 3.9
     - 9.7
     - 0.14
   * - M6 straps, 0.288 um
     - 5.4
     - 1.3
     - 9.7
     - 0.05
   * - total
     -
     -
     -
     - 0.4

An SRAM draws its 4.8 mA through the eight M5 straps over it (1.08 um apart), which meet its M4 stripes every
0.77 um and the M6 straps every 5.4 um. Each strap carries 0.6 mA over 33.6 um, 18 uA/um, for a drop of 0.25 mV,
and the M4 to M5 vias add about 0.15 mV. A partition thus stays under 1 mV against its 6.3 mV.

The top's share depends on where the bumps feed the M7 straps, which the package will decide. The whole block
draws about 83 mW (four counter partitions at 15.4 mW, the merge at 19 mW, the top's own logic about 2 mW), 131
mA, or 2.1 uA/um2 over the die. An M7 strap of 0.544 um (0.74 ohm/um) collects 11 uA/um from its 5.4 um, and fed
every 50 um it drops 2.6 mV, a fifth of the top's 12.6 mV.
