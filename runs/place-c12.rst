place-c12: placement at 12 counters
===================================

All three levels again after ``COUNTERS_PER_SCHED`` was set to 12, the chains to 22 per partition and the merge's watermark to a cycle after the pin (commit ``e593c4e``), with ``make place`` at 4 threads. The flow re-derived the outlines from the new areas: the counter partition is 56.16 x 133.11 um and the merge 88.56 x 133.11 um, and the die is 364.2 x 156.6 um.

Every level is within 1 ps of the period at placement::

    crux_sched   setup WNS 0.0 ps    TNS 0.0 ps     21,336 cells   utilization 46.1 %   SLVT 8.3 %
    crux_merge   setup WNS -0.5 ps   TNS -1.4 ps    37,409 cells   utilization 47.6 %   SLVT 10.8 %
    crux_pmu     setup WNS 86.1 ps   TNS 0.0 ps     10,086 cells   (partitions as placed views)

The merge's worst paths now run from ``reg_enable`` (used as it arrives, since its 3-cycle lag is part of the timing that the specification fixes) into the shared-unit counters, and from a queue's read pointer through the compare to the leaving record, no longer from the channel pins. The top's worst path is ``trace_ready`` into the merge's output stage, with 86 ps to spare. The placed total is 132,839 cells, 13% over the estimate, with the merge the main cause (37,409 against 19,000 planned).

Not run here: clock trees, hold repair, routing, extraction and every sign-off check after placement. The utilization figures are before the growth from the tree and hold repair, which the outlines allow for.
