route-r8: timing views with on-chip variation, the base top on the merge's final views, and the final revision
===============================================================================================================

The eighth pass takes ``route-r7``'s open items: the flat setup miss of 1.3 ps on a crossing into the merge, the
top's sign-off run, which had not yet given a verdict on the merge's final views, and the final revision's merge
and top, which had not been laid out. It ran on the same 15-core machine with 48 GB, with 4 threads a stage and 8
for detailed routing, the RTL of ``de8aac1`` unchanged.

Changes
-------

Timing views with on-chip variation (``e977e70``). The flat miss of ``route-r7`` ran from ``u_sched3/rec_valid_reg``
to the enable of the merge entry gate ``g_source[3].u_input.g_entry[0].u_gate.u_cell``. The top's own sign-off
read at least +25 ps on that crossing, since its worst path anywhere was +25.2 ps, and flat timing read -1.3 ps. A
trial wrote the merge's SS view of ``route-r7`` twice, once from the functional constraints and once from a copy
without their ``set_timing_derate`` lines: the two Liberty files were the same in all 1,441 arcs. So
``write_timing_model`` leaves the derates out. The top derates a view's clock-to-output arcs as cell delays, which
covers the launching partition, but it never derates a view's setup and hold arcs, so the capturing partition's
own data path (late) and clock path (early) were timed at their plain delays. On that crossing this is about
5% of the merge's 192 ps from its pin to the gate's enable and 5% of the 207 ps of clock from its pin to the gate.

``flow/views.tcl`` now takes each input's required time at the pin twice after writing the model, with the
derates and after ``unset_timing_derate``, and moves the input's setup arc by the drop and its hold arc by the
rise, rise and fall apart. The required time is the port's slack plus the pin's arrival for setup and the
arrival less the slack for hold, so it does not depend on the input delay or the reference pin that the budgets
count from. The clock-to-output arcs are left as written. The script stops if a check arc has no timed path or if
it finds no arc to move; given constraints with no clock it stopped with ``views: no check arc found to move``.
In the counter partition's views at SS the setup arcs moved by 14.0 to 26.8 ps and the hold arcs by 17.1 to
22.7 ps (8.5 to 15.4 and 10.1 to 13.2 ps at FF), 1,098 arcs in each view; in the merge's, 2,502 arcs, and the
failing crossing's arc at ``src3_valid`` (data falling) from 27.8 to 46.8 ps. A first answer, a top setup margin
of 35 ps in place of 10 (``119e4e7``), was withdrawn in the same commit as the views' change, since the top now
sees the crossing as flat timing does.

Both revisions in ``make signoff`` (``b72ead9``). The target now builds and judges both revisions: the base's
partitions are floorplanned first, since a final floorplan is checked against the base's pins; then the base and
the final's partitions run side by side; a level's whole sign-off run starts as soon as its GDS exists, and the
top's after its partitions' runs; each run's exit status is kept in ``build/REV/verdicts``, so that one failure
stops no other run; then the own checks of each revision, ``make compare`` and the hand-off views of both.

The final top's sign-off configuration (``signoff/crux_pmu.final.toml``) now names its own database, GDS and the
partitions' final-revision views, with a ``[frozen]`` table that keeps the base top's pins, pin order and outline.
The supply feed points moved to ``signoff/crux_pmu.toml``, which both revisions read.

The ECO script's refactor of ``route-r7`` (``5cbe575``) made make run the eco stage of every level again. The base
counter partition and the base merge wrote the same databases as in ``route-r7`` (the merge's ECO swapped 155
cells for setup and 43 for hold, resized 2 drivers and rerouted 82 nets, as before), so their GDS and their sign-off
runs of ``route-r7`` stand. The final counter partition's ECO swapped 8 cells for setup and 4 for hold, resized one driver,
buffered one net and rerouted 5 nets, and wrote the same DEF and GDS as in ``route-r7``.
