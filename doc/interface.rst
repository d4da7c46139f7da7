Crux-PMU interface
==================

Crux-PMU counts events from the four warp schedulers and the shared units of one shader cluster, and streams a 128-bit sample record each time a counter overflows. Software programs it over AXI4-Lite. This document gives what is seen at the ports and in the registers, and is meant to be enough to verify the block from. The reasons behind the numbers are in the Crux-PMU specification.

Every rule below holds for both revisions unless a row says otherwise. The base revision ignores the warps' context slots. The final revision adds a slot mask to every scheduler counter and fills the record's slot field.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.125 GHz (888.889 ps)
   * - ``rst_n``
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two, rising edges on alternate rising edges of ``clk``
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, synchronous to ``axi_clk``

The two clocks are synchronous. Nothing in the block is asynchronous, and every signal that passes between the domains is an ordinary timed path.

Minimum reset lengths are 16 cycles of ``clk`` for ``rst_n`` and 8 cycles of ``axi_clk`` for ``axi_rst_n``. A shorter pulse leaves the state of the block undefined.

A core reset (``rst_n`` low) does the following.

* Every register in the register map returns to its reset value. Counters stop, pending samples and lost-sample flags are cleared, and every buffer, queue and the staging FIFO are emptied.
* ``trace_valid`` is low from the second ``clk`` edge after ``rst_n`` is sampled low until the first record after the reset.
* The AXI slave accepts no new transfer while the core domain is in reset: ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low from the second ``axi_clk`` edge after ``rst_n`` falls until at most 8 ``axi_clk`` cycles after ``rst_n`` rises.
* A transfer that the slave accepted before the core reset still gets its response (OKAY). A read answered during the reset returns zero. A write that was in progress may or may not reach its register, and the reset clears that register anyway.

An AXI reset (``axi_rst_n`` low) alone does the following.

* ``axi_bvalid`` and ``axi_rvalid`` go low at the first ``axi_clk`` edge that samples the reset, and the ready outputs stay low during the reset and for at most 8 ``axi_clk`` cycles after it.
* A transfer in progress is dropped without a response. A write whose address and data were both accepted may or may not take effect.
* The core domain keeps counting, sampling and streaming, and its registers keep their values, the staging and high-half registers among them.

After either reset ends, a transfer offered in the first ``axi_clk`` cycle is accepted once the ready output rises and completes normally.

Scheduler buses
---------------

Each of the four schedulers has its own bus, with prefix ``sched0_`` to ``sched3_``. All are inputs sampled on ``clk``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``issue_valid``
     - 1
     - a warp issued an instruction this cycle
   * - ``issue_warp``
     - 4
     - the warp that issued
   * - ``issue_pc``
     - 48
     - the PC of the issued instruction
   * - ``issue_class``
     - 3
     - the class of the issued instruction (0 to 7)
   * - ``warp_active``
     - 16
     - one bit per warp, set while the warp slot holds a live warp
   * - ``warp_stall``
     - 64
     - 4-bit stall reason of warp w in bits 4w+3 to 4w, zero when the warp is not stalled
   * - ``warp_ctx``
     - 32
     - 2-bit context slot of warp w in bits 2w+1 to 2w (read by the final revision only)
   * - ``event``
     - 16
     - scheduler event bits
   * - ``event_warp``
     - 4
     - the warp that caused every event bit asserted in this cycle

The scheduler guarantees that all event bits asserted in one cycle belong to the warp named by ``event_warp``. The final revision filters them by that warp's slot and blames that warp.

Shared-unit events
------------------

``shared_event[31:0]`` is sampled on ``clk``. Each bit is one shared-unit event in that cycle. Shared events name no warp.

Trace stream
------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``trace_valid``
     - out
     - a record is on ``trace_data``
   * - ``trace_ready``
     - in
     - the receiver takes the record in this cycle
   * - ``trace_data[127:0]``
     - out
     - the record

A record moves in every ``clk`` cycle in which both ``trace_valid`` and ``trace_ready`` are high. While ``trace_valid`` is high and ``trace_ready`` is low, ``trace_data`` holds its value. ``trace_valid`` never falls without a transfer. With every source backlogged and ``trace_ready`` held high, one record leaves in every cycle.

Scan
----

``scan_en`` selects shift mode, in which both clocks run at 100 MHz and ``scan_in[117:0]`` and ``scan_out[117:0]`` are the heads and tails of 118 chains. In functional mode ``scan_en`` is held low and the scan inputs are ignored.

AXI4-Lite slave
---------------

The slave has a 16-bit byte address and 32-bit data, on ``axi_clk``. Its signals are the standard AXI4-Lite set with prefix ``axi_``: ``awvalid``, ``awready``, ``awaddr[15:0]``, ``awprot[2:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[15:0]``, ``arprot[2:0]``, ``rvalid``, ``rready``, ``rdata[31:0]`` and ``rresp[1:0]``.

* Address bits 1 and 0 are ignored. The protection bits are accepted and ignored.
* The slave handles one transfer at a time. The write address and the write data may arrive in either order or together, and the write is performed once it has both.
* When a write (address and data both held) and a read address are waiting together, the write is performed first, so the read returns the written value, unless the read's address was taken no later than the edge at which the previous write was answered (``bvalid`` rises). Such a read is performed before any later write, so at most one write is answered from the edge of a read's address handshake to the edge at which its ``rvalid`` rises.
* A write with ``wstrb`` other than ``4'b1111`` changes nothing and is answered SLVERR (``2'b10``). Every other access is answered OKAY.
* Reserved addresses read as zero and ignore writes.
* With ``bready`` and ``rready`` held high, every transfer completes within 16 ``axi_clk`` cycles of its last handshake on the address and data channels.

Register map
------------

The map has a global window and one window for each source. Bits outside the listed fields read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - base
     - window
   * - ``0x0000``
     - global registers
   * - ``0x1000``, ``0x2000``, ``0x3000``, ``0x4000``
     - scheduler sources 0 to 3
   * - ``0x5000``
     - shared-unit source (source 4)

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - see fields
     - [7:0] revision (1 base, 2 final), [15:8] counters per scheduler source, [31:16] ``0x0001``
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, profiling enable
   * - ``0x008``
     - ``STATUS``
     - RO
     - 1
     - [0] ``DRAINED``, the record path is empty after profiling was turned off
   * - ``0x010``
     - ``TIME_LO``
     - RW
     - 0
     - timestamp bits 31:0
   * - ``0x014``
     - ``TIME_HI``
     - RW
     - 0
     - [15:0] timestamp bits 47:32

Source windows
~~~~~~~~~~~~~~

Offsets are from the window's base. N is the number of counters of the source, which is the ``ID`` field for a scheduler source and 24 for the shared-unit source.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``LOST``
     - RO, write clears
     - 0
     - samples of this source lost since the last clear, saturating at ``0xFFFFFFFF``
   * - ``0x100 + 0x20 n``
     - ``COUNT_LO``
     - RW
     - 0
     - count of counter n, bits 31:0
   * - ``0x104 + 0x20 n``
     - ``COUNT_HI``
     - RW
     - 0
     - [15:0] count bits 47:32
   * - ``0x108 + 0x20 n``
     - ``INTERVAL_LO``
     - RW
     - 0
     - reload value, bits 31:0
   * - ``0x10C + 0x20 n``
     - ``INTERVAL_HI``
     - RW
     - 0
     - [15:0] reload value, bits 47:32
   * - ``0x110 + 0x20 n``
     - ``SELECT``
     - RW
     - 0
     - [5:0] ``EVENT``; [19:16] ``SLOT_MASK`` (final revision, scheduler sources only; reads zero otherwise)

Offsets for n at or above N are reserved.

48-bit values
~~~~~~~~~~~~~

Counts, intervals and the timestamp are 48 bits wide and take two accesses.

* A write to ``COUNT_LO``, ``INTERVAL_LO`` or ``TIME_LO`` only stores the low half in the window's staging register. The following write to ``COUNT_HI``, ``INTERVAL_HI`` or ``TIME_HI`` loads all 48 bits at once, from its own ``wdata[15:0]`` and the staging register. Each window has one staging register, shared by its counters. The staging register keeps its value until the next low-half write to its window. A core reset leaves it undefined, so software writes the low half again before a high half.
* A read of ``COUNT_LO`` or ``TIME_LO`` returns the low half and copies the high half into the window's high-half register at the same instant. A read of ``COUNT_HI`` or ``TIME_HI`` returns that register, so the two reads give one consistent 48-bit value. ``INTERVAL_LO`` and ``INTERVAL_HI`` read their stored halves directly.
* Software writes the low half first and reads the low half first. The high-half register is shared by the window's counters, so an interleaved access to another counter of the same window changes it.

Counters
--------

A counter counts while ``CTRL.ENABLE`` is set and its ``EVENT`` is not zero. In each core cycle it adds the number of warps that match its event in the cycle at the ports (0 to 16). When the sum carries out of bit 47 the counter overflows. It then loads ``INTERVAL`` instead of the sum, so the increments beyond the carry in that cycle are dropped, and a sample is pending. Software sets up a period of P events by writing ``2^48 - P`` to both ``COUNT`` and ``INTERVAL``.

Scheduler events, by ``SELECT.EVENT``:

.. list-table::
   :header-rows: 1

   * - code
     - event
     - matching warps in a cycle
   * - ``0x00``
     - off
     - none
   * - ``0x01``
     - issue
     - ``issue_warp`` when ``issue_valid`` is high
   * - ``0x02``
     - active warp cycles
     - every warp whose ``warp_active`` bit is set
   * - ``0x08 + c`` (c = 0 to 7)
     - issue of class c
     - ``issue_warp`` when ``issue_valid`` is high and ``issue_class`` is c
   * - ``0x10 + r`` (r = 1 to 15)
     - warps stalled for reason r
     - every warp whose ``warp_stall`` field equals r
   * - ``0x20 + k`` (k = 0 to 15)
     - event bit k
     - ``event_warp`` when ``event[k]`` is high
   * - other codes
     - none
     - none

In the final revision a warp matches only if its slot (``warp_ctx``) has its bit set in ``SLOT_MASK``. The base revision ignores ``warp_ctx``.

Shared-unit counters use codes ``0x20 + k`` (k = 0 to 31) for ``shared_event[k]``, which adds one in a cycle where the bit is high. Other codes count nothing.

A write to a counter's ``COUNT_HI`` in a cycle in which the counter would count or overflow wins. That cycle's increment is dropped and no overflow is flagged. A write to ``INTERVAL_HI`` applies to reloads from the cycle after the write, and a reload in the same cycle uses the old value. After a write to ``SELECT`` or ``CTRL.ENABLE``, events at the ports within 4 cycles before the new value takes effect may be counted under either value, so the order in that window is free.

Samples
-------

An overflow of a scheduler counter blames one warp. An overflow that is lost because the counter's sample is still pending blames no warp. The counter keeps the warp that it blamed last (warp 15 after reset). At an overflow it blames the first matching warp of that cycle at or after the next warp upward, wrapping from 15 to 0. All 16 warps stalled for one reason are therefore blamed in turn, one per overflow. Shared-unit counters blame warp 0.

Each source picks one pending counter per cycle, in round-robin order: the first pending counter after the one picked last, wrapping from N-1 to 0 (counter 0 first after reset). A counter that overflows while its sample is still pending loses the new sample. A counter can overflow and be picked in consecutive cycles without loss.

The pick reads the blamed warp's entry in the PC shadow and the time. Without contention the pick is in the fourth cycle after the event was at the ports. Waiting for other pending counters delays it by one cycle for each counter picked first.

* The sample's timestamp is the timestamp of the cycle in which the event was at the ports, plus the delay of the pick.
* Its stall reason and slot are the blamed warp's ``warp_stall`` and ``warp_ctx`` as they stood at the ports 2 cycles after the event, plus the delay of the pick. The capture latency without contention is therefore 2 cycles.
* Its PC is the ``issue_pc`` of the blamed warp's last issue up to that same cycle, if the warp's PC is valid, and zero otherwise. A warp's PC becomes valid when it issues. It becomes invalid when profiling is enabled (``CTRL.ENABLE`` rising), when its ``warp_active`` bit falls, and, in the final revision, when its slot changes. An issue in the cycle of its warp's slot change leaves the PC valid. An issue within 2 cycles after the first port cycle counted under a new enable may or may not survive that invalidation.
* Its event field and, in the final revision, the slot check take ``SELECT`` as it stands at the pick, so a sample pending across a ``SELECT`` write may carry the new value.

A picked sample is discarded and counted as lost when the source's sample buffer holds 128 records. In the final revision it is also discarded and counted as lost when the blamed warp's slot, as read at the pick, is not in the counter's ``SLOT_MASK``. Every lost sample adds one to the source's ``LOST`` register and sets the counter's lost flag. The counter's next record carries the flag, which is then cleared.

Shared-unit samples carry the timestamp of their event's port cycle plus the pick delay, with PC, stall reason, warp and slot all zero. The shared-unit source has no sample buffer. Its samples wait in a 6-entry queue in the merge until every other source's bound has passed them, and a pick while that queue holds 6 records is discarded and counted as lost like any other. No shared-unit sample is lost while the trace port is ready and no older record of another source is waiting. This holds from the first counted cycle of an enable, for a counter that overflows in every cycle and for all 24 counters overflowing together. The trace port carries one record per cycle, so while the shared-unit counters overflow in every cycle, each record of another source that leaves ahead of them keeps one more shared-unit sample waiting, and enough such records fill the queue.

Record format
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - contents
   * - 127:80
     - timestamp
     - timestamp of the sample
   * - 79:32
     - pc
     - PC of the blamed warp, zero for shared-unit counters or an invalid PC
   * - 31:28
     - stall_reason
     - blamed warp's stall reason
   * - 27:24
     - warp
     - blamed warp
   * - 23:19
     - counter
     - counter index within its source
   * - 18:16
     - source
     - 0 to 3 for the schedulers, 4 for the shared units
   * - 15:14
     - slot
     - blamed warp's context slot in the final revision, zero in the base
   * - 13
     - lost
     - a sample of this counter was lost since its last record
   * - 12:7
     - event
     - the counter's ``SELECT.EVENT`` at the pick
   * - 6:0
     - reserved
     - zero

Order
-----

Records leave in timestamp order. Two records with equal timestamps leave in source order, lowest source first, and a source's own records never share a timestamp. Timestamps are compared modulo 2^48 by the sign of their difference, which is exact while the records in flight span less than 2^47 cycles, so the wrap of the timestamp after 2^48 cycles changes neither order nor progress.

Every sample is either recorded once or counted as lost. None is repeated.

Timestamp
---------

The timestamp counts core cycles from the end of the core reset. The port cycle registered at the second ``clk`` edge after the first edge that samples ``rst_n`` high has timestamp 0. A read of ``TIME_LO`` returns the timestamp of a cycle within the read. A write to ``TIME_HI`` gives its 48-bit value to a port cycle between the write's last address or data handshake and its response, and the following cycles count up from it. The write is ignored unless ``STATUS.DRAINED`` is set.

Profiling enable and drain
--------------------------

Setting ``CTRL.ENABLE`` clears ``STATUS.DRAINED`` and starts all counters in the same cycle. Clearing it stops every counter in the same cycle. Pending samples are still picked and recorded, and the records already taken keep flowing to the trace port. ``STATUS.DRAINED`` is set once every pending sample has been picked and every record has left on the trace port. Then the record path stops. With ``trace_ready`` held high, the drain completes within 1,000 cycles of the clear.

Configuration registers can be written and read while profiling is off.

Memories
--------

The sample buffers and the staging FIFO are never read at an entry in the cycle in which that entry is written. The project's model of the SRAM returns the entry's old contents in that case, and an assertion in the SRAM wrapper flags it.
