place-c16: first placement at 16 counters
=========================================

The first full-size netlists of all three levels, base revision, ``COUNTERS_PER_SCHED`` at 16, taken through floorplan, power grid, scan swap, global placement, chain stitching, detailed placement and timing repair with ``make place`` at 4 threads. The RTL was commit ``f8a816a``, and the flow scripts were those committed later in the same form.

Synthesis gave 25,729 cells for ``crux_sched``, 34,338 for ``crux_merge`` and 2,078 for the top's own logic. Placed, with scan flops, port buffers and repair, the total was 153,159 cells (4 x 26,387 + 37,389 + 10,222), against the planned 117,000.

The counter partition and the top closed. The merge missed by 99 ps, all of it on one kind of path::

    setup WNS       -98.7 ps
    setup TNS       -2632.6 ps
      -98.7  16 src1_data[80] -> g_source[1].u_input.watermark[43]_reg/D
      -96.9  17 src1_data[80] -> g_source[1].u_input.watermark[40]_reg/D
      -80.8  18 src0_data[84] -> g_source[0].u_input.watermark[41]_reg/D

The merge formed each source's watermark, the last message's timestamp plus one, straight from the channel pins. The pin arrives at 60% of the period, after the partition's output register and the channel wire, and a 48-bit increment does not fit in what is left. The fix registers the timestamp at the pin and increments it a cycle later (``crux_merge_input``). The watermark then lags the message by one cycle, which keeps it a lower bound. The bench passed unchanged after the fix.

The total also decided the counter count. The final revision at 24 counters synthesized to 39,191 cells and 5,934 flops in a counter partition, and at 12 counters the base gave 20,516 cells. Twelve, the smallest accepted value, came nearest 117,000, and the chain counts were raised to 22 per partition, since 18 chains of the 24-counter final revision would hold 330 flops each.
