place-c12: placement at 12 counters
===================================

All three levels again after ``COUNTERS_PER_SCHED`` was set to 12, the chains to 22 per partition and the merge's watermark to a cycle after the pin (RTL of commit ``e593c4e``, flow of ``b34e3d9``), with ``make place`` at 4 threads. The flow re-derived the outlines from the new areas: the counter partition is 56.592 x 133.11 um, sized so that the final revision lands at 54.7% in the same outline, the merge 88.56 x 133.11 um, and the die 365.9 x 156.6 um.

Every level is within 1 ps of the period at placement::

    crux_sched   setup WNS -0.0 ps   TNS -0.0 ps    21,331 cells   utilization 45.7 %   SLVT 8.4 %
    crux_merge   setup WNS -0.5 ps   TNS -1.4 ps    37,409 cells   utilization 47.6 %   SLVT 10.8 %
    crux_pmu     setup WNS 86.1 ps   TNS 0.0 ps     10,068 cells   (partitions as placed views)

The worst paths of both partitions now run from ``reg_enable``, which the count stage uses as it arrives at the pin, into the counters (11 levels). Registering it at each partition's edge, with the top sending it a cycle earlier, is the next RTL change. The merge also has a 22-level path from a queue's read pointer through the compare to the leaving record. Nothing starts at the channel pins any more. The top's worst path is ``trace_ready`` into the merge's output stage, with 86 ps to spare. The placed total is 132,801 cells, 13% over the estimate, with the merge the main cause (37,409 against 19,000 planned).

Not run here: clock trees, hold repair, routing, extraction and every sign-off check after placement. The utilization figures are before the growth from the tree and hold repair, which the outlines allow for.
