Runs
====

Every run that decided something, newest last. Slacks are at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty. Placement runs use ideal clocks, and their hold figure is before any hold repair. From ``route-r1`` on, slacks are with the clock tree propagated, hold is the worse of SS and FF, and global-route figures rest on the router's estimates. The DRC column is the detailed router's violation count where a run reached it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - ``place-c16``
     - ``f8a816a``
     - ``crux_sched``
     - placement and repair
     - -0.3
     - -0.5
     - 19.3
     - not routed
     - not routed
     - 26,387
     - 3,796
   * - ``place-c16``
     - ``f8a816a``
     - ``crux_merge``
     - placement and repair
     - -98.7
     - -2,633
     - 8.6
     - not routed
     - not routed
     - 37,389
     - 5,172
   * - ``place-c16``
     - ``f8a816a``
     - ``crux_pmu``
     - placement and repair
     - 56.4
     - 0
     - 20.1
     - not routed
     - not routed
     - 10,222
     - 670
   * - ``place-c12``
     - ``b34e3d9``
     - ``crux_sched``
     - placement and repair
     - -0.0
     - -0.0
     - 18.2
     - not routed
     - not routed
     - 21,331
     - 3,108
   * - ``place-c12``
     - ``b34e3d9``
     - ``crux_merge``
     - placement and repair
     - -0.5
     - -1.4
     - 19.6
     - not routed
     - not routed
     - 37,409
     - 5,243
   * - ``place-c12``
     - ``b34e3d9``
     - ``crux_pmu``
     - placement and repair
     - 86.1
     - 0
     - 18.7
     - not routed
     - not routed
     - 10,068
     - 657

   * - ``route-r1``
     - ``93c91eb``
     - ``crux_sched``
     - detailed route (its ECO ended after the record, with no violation)
     - -36.4 (extracted)
     - not reported
     - -8.8 (extracted)
     - 0
     - 0
     - not counted
     - 3,389
   * - ``route-r1``
     - ``93c91eb``
     - ``crux_merge``
     - global route (detailed route stopped)
     - -128.5
     - -12,489
     - 11.3
     - 0
     - 19,239 after iteration 0
     - not counted
     - 5,957

   * - ``route-r2``
     - ``7018ea6``
     - ``crux_sched``
     - GDS, whole sign-off
     - +2.7 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 22,699
     - 3,349
   * - ``route-r2``
     - ``b0621ae``
     - ``crux_merge``
     - GDS, whole sign-off
     - -119.9 (sign-off)
     - -17,716 (flow)
     - -11.5 (sign-off, FF)
     - 0
     - 0
     - 42,136
     - 5,873
   * - ``route-r2``
     - ``f9fda84``
     - ``crux_pmu``
     - GDS, whole sign-off
     - -31.1 (sign-off)
     - -31.1 (sign-off)
     - -6.2 (sign-off, FF)
     - 0
     - 0
     - 4,591 (own)
     - not counted
   * - ``route-r3``
     - ``c85d45e``
     - ``crux_pmu``
     - GDS, whole sign-off
     - -19.3 (sign-off)
     - -19.3 (sign-off)
     - +3.8 (sign-off)
     - 0
     - 0
     - 4,359 (own)
     - 572 (own)

   * - ``route-r4``
     - ``df48ba2``
     - ``crux_sched``
     - GDS, SIGNOFF PASS
     - +10.5 (sign-off)
     - 0 (flow)
     - +2.3 (sign-off, FF)
     - 0
     - 0
     - 22,904
     - 3,381
   * - ``route-r4``
     - ``df48ba2``
     - ``crux_merge``
     - global route; detailed route not finished
     - -1.0 (flow, global route)
     - -1.0 (flow)
     - +1.4 (flow)
     - 0
     - 21,148 after the first pass
     - 41,453 (global route)
     - not counted
   * - ``route-r4``
     - ``3da7a38``
     - ``crux_pmu``
     - routed and ECO, on the partitions' global-route views; no GDS
     - +17.7 (flow)
     - 0 (flow)
     - +8.2 (flow, SS)
     - 0
     - 0
     - 7,573 (own)
     - not counted
   * - ``route-r5``
     - ``fcda5d2``
     - ``crux_sched``
     - GDS, SIGNOFF PASS
     - +18.3 (sign-off)
     - 0 (flow)
     - +3.2 (sign-off)
     - 0
     - 0
     - 22,662
     - 3,362
   * - ``route-r5``
     - ``fcda5d2``, ECO ``ee7315a``
     - ``crux_sched`` final
     - GDS, SIGNOFF PASS; 389 of the router's own violations left on clock nets
     - +5.3 (sign-off)
     - 0 (flow)
     - +0.6 (sign-off)
     - 0
     - 0 by sign-off; 389 by the router
     - 24,976
     - 3,654
   * - ``route-r5``
     - ``fcda5d2``, ECO ``ee7315a``
     - ``crux_merge``
     - GDS, SIGNOFF FAIL (setup)
     - -44.2 (sign-off)
     - -134.5 (sign-off)
     - +2.2 (sign-off)
     - 0
     - 0
     - 41,939
     - 5,905
   * - ``route-r5``
     - ``ee7315a``
     - ``crux_pmu``
     - GDS, SIGNOFF FAIL on stale pending rows, since removed; gatesim and levels open
     - +13.4 (sign-off)
     - 0 (sign-off)
     - +1.8 (sign-off)
     - 0
     - 0
     - 7,995 (own)
     - 1,051 (own)
   * - ``route-r6``
     - ``a057401``, sign-off ``74495aa``
     - ``crux_sched``
     - GDS, SIGNOFF PASS
     - +18.5 (sign-off)
     - 0 (flow)
     - +4.3 (sign-off)
     - 0
     - 0
     - 23,124
     - 3,394
   * - ``route-r6``
     - ``a057401``
     - ``crux_sched`` final
     - GDS, SIGNOFF FAIL (clock slew at TT, 67.2 ps at 3 pins)
     - +15.0 (sign-off)
     - 0 (flow)
     - +2.3 (sign-off)
     - 0
     - 0
     - 24,811
     - 3,645
   * - ``route-r6``
     - ``28e7f96``
     - ``crux_sched`` final, far-leaf buffers
     - GDS, SIGNOFF PASS
     - +7.9 (sign-off)
     - 0 (flow)
     - +1.1 (sign-off)
     - 0
     - 0
     - 25,205
     - 3,675
   * - ``route-r6``
     - ``a057401``
     - ``crux_merge``
     - GDS; --only slack, clocks, electrical, routing: setup open
     - -4.4 (sign-off, --only)
     - -6.8 (sign-off, --only)
     - +1.6 (sign-off, --only)
     - 0
     - 0 after detailed routing; 720 by the router after the ECO, 0 by sign-off's routing check
     - 41,237
     - not read
   * - ``route-r6``
     - ``a057401``
     - ``crux_pmu``, on the merge's global-route views
     - final database; --only slack, clocks, electrical passed
     - +32.1 (sign-off, --only)
     - 0 (sign-off, --only)
     - +0.8 (sign-off, --only)
     - 0
     - 0
     - 7,769 (own)
     - not read
   * - ``route-r7``
     - ``b8f625a``, ``8a91651``
     - ``crux_sched``
     - GDS, SIGNOFF PASS
     - +23.4 (sign-off)
     - 0 (sign-off)
     - +3.7 (sign-off)
     - 0
     - 0
     - 22,984
     - 3,385
   * - ``route-r7``
     - ``b8f625a``, ``8a91651``
     - ``crux_sched`` final
     - GDS, SIGNOFF PASS
     - +16.4 (sign-off)
     - 0 (sign-off)
     - +2.4 (sign-off)
     - 0
     - 0
     - 25,126
     - 3,669
   * - ``route-r7``
     - ``b8f625a``, ``8a91651``
     - ``crux_merge``
     - GDS, SIGNOFF PASS
     - +2.7 (sign-off)
     - 0 (sign-off)
     - +2.2 (sign-off)
     - 0
     - 0
     - 41,218
     - 5,821
   * - ``route-r7``
     - ``b8f625a``, ``8a91651``
     - ``crux_pmu``, on the merge's global-route views
     - GDS, SIGNOFF FAIL (levels only, from the order of the runs; --only levels then passed)
     - +25.2 (sign-off)
     - 0 (sign-off)
     - +0.03 (sign-off)
     - 0
     - 0
     - 7,954 (own)
     - 1,045
   * - ``route-r8``
     - ``e977e70``, ``e877809``
     - ``crux_pmu``, on both partitions' final views
     - GDS, SIGNOFF PASS (29 checks; the first run failed hold at FF by 2.2 ps)
     - +27.6 (sign-off)
     - 0 (sign-off)
     - +0.04 (sign-off)
     - 0
     - 0
     - 8,524 (own)
     - 1,089
   * - ``route-r8``
     - ``729dc11``
     - ``crux_sched`` final, ECO with port paths to a 15 ps margin
     - GDS, SIGNOFF PASS
     - +18.9 (sign-off)
     - 0 (sign-off)
     - +2.3 (sign-off)
     - 0
     - 0
     - 25,126
     - 3,669
   * - ``route-r8``
     - ``84f4113`` to ``729dc11``
     - ``crux_merge`` final
     - GDS, SIGNOFF OPEN (setup -1.2 ps on one input port path, pending; earlier ECO forms -11.0 ps at sign-off)
     - -1.2 (sign-off)
     - -1.5 (sign-off)
     - +2.0 (sign-off)
     - 0
     - 0
     - 42,705
     - 5,998
   * - ``route-r8``
     - ``729dc11``
     - ``crux_pmu`` final, on both partitions' final-revision views
     - GDS, SIGNOFF OPEN (29 passed; levels reads the merge's OPEN)
     - +16.2 (sign-off)
     - 0 (sign-off)
     - +4.8 (sign-off)
     - 0
     - 0
     - 8,261 (own)
     - 1,075
   * - ``route-r9``
     - ``abff448`` (release run)
     - ``crux_sched`` base
     - GDS, SIGNOFF PASS (27 checks)
     - +30.3 (sign-off)
     - 0 (sign-off)
     - +2.1 (sign-off)
     - 0
     - 0
     - 23,188
     - 3,405
   * - ``route-r9``
     - ``abff448`` (release run)
     - ``crux_merge`` base
     - GDS, SIGNOFF FAIL (26 passed; clocks: slew 73.9 ps at TT on one leaf)
     - +4.8 (sign-off)
     - 0 (sign-off)
     - +1.9 (sign-off)
     - 0
     - 0
     - 41,070
     - 5,814
   * - ``route-r9``
     - ``abff448`` (release run)
     - ``crux_pmu`` base
     - GDS, SIGNOFF FAIL (27 passed; levels reads the merge's FAIL)
     - +25.2 (sign-off)
     - 0 (sign-off)
     - +5.3 (sign-off)
     - 0
     - 0
     - 8,913 (own)
     - 1,118
   * - ``route-r9``
     - ``abff448`` (release run)
     - ``crux_sched`` final
     - GDS, SIGNOFF PASS (28 checks)
     - +14.0 (sign-off)
     - 0 (sign-off)
     - +2.1 (sign-off)
     - 0
     - 0
     - 25,050
     - 3,670
   * - ``route-r9``
     - ``abff448``; judged again at ``0b9ce43``
     - ``crux_merge`` final
     - GDS, SIGNOFF PASS (28 checks) once its stale pending row was removed; the release run's own run failed on that row alone
     - +3.8 (sign-off)
     - 0 (sign-off)
     - +2.1 (sign-off)
     - 0
     - 0
     - 42,598
     - 5,999
   * - ``route-r9``
     - ``abff448``; judged again in the same build
     - ``crux_pmu`` final
     - GDS, SIGNOFF PASS (29 checks); the release run's own run of it was ended by the kernel (memory)
     - +16.7 (sign-off)
     - 0 (sign-off)
     - +2.6 (sign-off)
     - 0
     - 0
     - 8,204 (own)
     - 1,067
   * - ``route-r10``
     - ``83410dd`` (make signoff; level runs by make's verdict targets)
     - ``crux_sched`` base
     - GDS, SIGNOFF PASS (28 checks, lock among them); ``--release`` PASS (29)
     - +30.3 (sign-off)
     - 0 (sign-off)
     - +2.1 (sign-off)
     - 0
     - 0
     - 23,188
     - 3,405
   * - ``route-r10``
     - ``83410dd`` (make signoff; level runs by make's verdict targets)
     - ``crux_merge`` base
     - GDS, SIGNOFF PASS (28 checks); ``--release`` PASS (29)
     - +3.0 (sign-off)
     - 0 (sign-off)
     - +2.0 (sign-off)
     - 0
     - 0
     - 41,064
     - 5,813
   * - ``route-r10``
     - ``83410dd`` (make signoff; level runs by make's verdict targets)
     - ``crux_pmu`` base
     - GDS, SIGNOFF PASS (29 checks, levels and lock among them); ``--release`` PASS (30)
     - +11.1 (sign-off)
     - 0 (sign-off)
     - +2.2 (sign-off)
     - 0
     - 0
     - 8,157 (own)
     - 1,066
   * - ``route-r10``
     - ``83410dd`` (make signoff; level runs by make's verdict targets)
     - ``crux_sched`` final
     - GDS, SIGNOFF PASS (29 checks, frozen among them); ``--release`` PASS (30)
     - +13.4 (sign-off)
     - 0 (sign-off)
     - +2.4 (sign-off)
     - 0
     - 0
     - 25,067
     - 3,673
   * - ``route-r10``
     - ``83410dd`` (make signoff; level runs by make's verdict targets)
     - ``crux_merge`` final
     - GDS, SIGNOFF FAIL (27 passed; slack and electrical, left by the ECO beyond its 50 ps limit)
     - -54.6 (sign-off)
     - -418.6 (sign-off)
     - -4.7 (sign-off)
     - 0
     - 0
     - 42,609
     - 6,000
   * - ``route-r10``
     - ``83410dd`` (make signoff; level runs by make's verdict targets)
     - ``crux_pmu`` final
     - GDS, SIGNOFF FAIL (29 passed; levels reads the merge's FAIL)
     - +29.6 (sign-off)
     - 0 (sign-off)
     - +2.8 (sign-off)
     - 0
     - 0
     - 7,853 (own)
     - 1,038
   * - ``route-r11``
     - ``fb8dde8`` (make signoff, release run; build of ``route-r10`` reused by content stamps)
     - ``crux_sched`` base
     - GDS of ``route-r10`` (ECO output the same); SIGNOFF PASS (28 checks); ``--release`` PASS (29)
     - +30.3 (sign-off)
     - 0 (sign-off)
     - +2.1 (sign-off)
     - 0
     - 0
     - 23,188
     - 3,405
   * - ``route-r11``
     - ``fb8dde8`` (make signoff, release run; build of ``route-r10`` reused by content stamps)
     - ``crux_merge`` base
     - GDS of ``route-r10`` (ECO output the same); SIGNOFF PASS (28); ``--release`` PASS (29)
     - +3.0 (sign-off)
     - 0 (sign-off)
     - +2.0 (sign-off)
     - 0
     - 0
     - 41,064
     - 5,813
   * - ``route-r11``
     - ``fb8dde8`` (make signoff, release run; build of ``route-r10`` reused by content stamps)
     - ``crux_pmu`` base
     - GDS of ``route-r10``; SIGNOFF PASS (29, levels and lock among them); ``--release`` PASS (30)
     - +11.1 (sign-off)
     - 0 (sign-off)
     - +2.2 (sign-off)
     - 0
     - 0
     - 8,157 (own)
     - 1,066
   * - ``route-r11``
     - ``fb8dde8`` (make signoff, release run; build of ``route-r10`` reused by content stamps)
     - ``crux_sched`` final
     - GDS of ``route-r10`` (ECO output the same); SIGNOFF PASS (29, frozen among them); ``--release`` PASS (30)
     - +13.4 (sign-off)
     - 0 (sign-off)
     - +2.4 (sign-off)
     - 0
     - 0
     - 25,067
     - 3,673
   * - ``route-r11``
     - ``fb8dde8`` (make signoff, release run; build of ``route-r10`` reused by content stamps)
     - ``crux_merge`` final
     - GDS after an ECO from ``route-r10``'s route (150 setup and 7 hold swaps, 17 resized, 19 nets rerouted); SIGNOFF PASS (29); ``--release`` PASS (30)
     - +4.4 (sign-off)
     - 0 (sign-off)
     - +1.8 (sign-off)
     - 0
     - 0
     - 42,610
     - 6,000
   * - ``route-r11``
     - ``fb8dde8`` (make signoff, release run; build of ``route-r10`` reused by content stamps)
     - ``crux_pmu`` final
     - GDS, laid out again from the floorplan; SIGNOFF PASS (30, levels, frozen and lock among them); ``--release`` PASS (31)
     - +20.4 (sign-off)
     - 0 (sign-off)
     - +2.3 (sign-off)
     - 0
     - 0
     - 8,185 (own)
     - 1,067
   * - ``route-r12``
     - ``fb8dde8`` (make signoff from an empty build folder)
     - ``crux_sched`` base
     - GDS (routed databases as ``route-r10``'s), SIGNOFF PASS (28 checks)
     - +30.3 (sign-off)
     - 0 (sign-off)
     - +2.1 (sign-off)
     - 0
     - 0
     - 23,188
     - 3,405
   * - ``route-r12``
     - ``fb8dde8`` (make signoff from an empty build folder)
     - ``crux_merge`` base
     - GDS (routed databases as ``route-r10``'s), SIGNOFF PASS (28)
     - +3.0 (sign-off)
     - 0 (sign-off)
     - +2.0 (sign-off)
     - 0
     - 0
     - 41,064
     - 5,813
   * - ``route-r12``
     - ``fb8dde8`` (make signoff from an empty build folder)
     - ``crux_pmu`` base
     - GDS (routed databases as ``route-r10``'s), SIGNOFF PASS (29, levels and lock among them)
     - +11.1 (sign-off)
     - 0 (sign-off)
     - +2.2 (sign-off)
     - 0
     - 0
     - 8,157 (own)
     - 1,066
   * - ``route-r12``
     - ``fb8dde8`` (make signoff from an empty build folder)
     - ``crux_sched`` final
     - GDS, SIGNOFF PASS (29, frozen among them); layout differs from ``route-r10``'s from the hold stage
     - +14.0 (sign-off)
     - 0 (sign-off)
     - +2.1 (sign-off)
     - 0
     - 0
     - 25,050
     - 3,670
   * - ``route-r12``
     - ``fb8dde8`` (make signoff from an empty build folder)
     - ``crux_merge`` final
     - GDS, SIGNOFF FAIL (28 passed; slack: one input path into a clock gate); layout differs from the hold stage
     - -0.2 (sign-off)
     - -0.2 (sign-off)
     - +2.5 (sign-off)
     - 0
     - 0
     - 42,612
     - 6,000
   * - ``route-r12``
     - ``fb8dde8`` (make signoff from an empty build folder)
     - ``crux_pmu`` final
     - GDS, SIGNOFF FAIL (29 passed; levels reads the merge's FAIL)
     - +21.2 (sign-off)
     - 0 (sign-off)
     - +0.7 (sign-off)
     - 0
     - 0
     - 7,965 (own)
     - 1,046
   * - ``route-r13``
     - ``8c69725`` (four repairs to the RTL and top constraints; empty build folder)
     - ``crux_sched`` base
     - GDS, SIGNOFF PASS (28 checks)
     - +15.3 (sign-off)
     - 0 (sign-off)
     - +2.3 (sign-off)
     - 0
     - 0
     - 24,115
     - 3,516
   * - ``route-r13``
     - ``8c69725`` (as above)
     - ``crux_sched`` final
     - GDS, SIGNOFF PASS (29, frozen among them) after the ECO's port hold budgets (first run FAIL, hold -2.7 at FF)
     - +17.0 (sign-off)
     - 0 (sign-off)
     - +2.2 (sign-off)
     - 0
     - 0
     - 25,870
     - 3,778
   * - ``route-r13``
     - ``8c69725`` (as above)
     - ``crux_merge`` base
     - GDS, SIGNOFF FAIL (slack, electrical: 4 pins up to 2.0 ps over the slew limit)
     - -1.9 (sign-off)
     - -2.0 (sign-off)
     - +2.4 (sign-off)
     - 0
     - 0
     - not kept
     - not kept
   * - ``route-r13``
     - ``8c69725`` (as above)
     - ``crux_merge`` final
     - GDS, SIGNOFF FAIL (slack)
     - -5.7 (sign-off)
     - -5.7 (sign-off)
     - +2.5 (sign-off)
     - 0
     - 0
     - not kept
     - not kept
   * - ``route-r13``
     - ``8c69725`` (as above)
     - ``crux_pmu`` base
     - ECO route stopped with 5 violations; no GDS
     - +16.9 (ECO read)
     - not read
     - -1.1 (ECO read)
     - 0
     - 5
     - not kept
     - not kept
   * - ``route-r13``
     - ``8c69725`` (as above)
     - ``crux_pmu`` final
     - GDS; sign-off not run (no base top GDS for its frozen check)
     - +19.5 (ECO end)
     - not read
     - +0.4 (ECO end)
     - 0
     - 0
     - not kept
     - not kept
   * - ``route-r14``
     - ``21decbc`` (ECO rounds; route-r13's routes and counter partitions)
     - ``crux_sched`` base
     - GDS (route-r13's), SIGNOFF PASS (28 checks)
     - +15.3 (sign-off)
     - 0 (sign-off)
     - +2.3 (sign-off)
     - 0
     - 0
     - 24,115
     - 3,516
   * - ``route-r14``
     - ``21decbc`` (as above)
     - ``crux_sched`` final
     - GDS (route-r13's), SIGNOFF PASS (29)
     - +17.0 (sign-off)
     - 0 (sign-off)
     - +2.2 (sign-off)
     - 0
     - 0
     - 25,870
     - 3,778
   * - ``route-r14``
     - ``21decbc`` (as above)
     - ``crux_merge`` base
     - GDS after two routed ECO rounds, SIGNOFF PASS (28)
     - +5.2 (sign-off)
     - 0 (sign-off)
     - +2.3 (sign-off)
     - 0
     - 0
     - 43,502
     - 6,178
   * - ``route-r14``
     - ``21decbc`` (as above)
     - ``crux_merge`` final
     - GDS after one routed ECO round, SIGNOFF PASS (29)
     - +4.2 (sign-off)
     - 0 (sign-off)
     - +2.1 (sign-off)
     - 0
     - 0
     - 43,676
     - 6,179
   * - ``route-r14``
     - ``21decbc`` (as above)
     - ``crux_pmu`` base
     - GDS, SIGNOFF FAIL (clocks: 122.9 ps of clock slew at TT on one register)
     - +24.1 (ECO end)
     - not read
     - +2.0 (ECO end)
     - 0
     - 0
     - not kept
     - not kept
   * - ``route-r14``
     - ``21decbc`` (as above)
     - ``crux_pmu`` final
     - GDS, SIGNOFF FAIL (clocks: 122.7 ps)
     - +8.4 (ECO end)
     - not read
     - +2.3 (ECO end)
     - 0
     - 0
     - not kept
     - not kept
   * - ``route-r14``
     - ``47b7962`` (top clock tree: far leaf sinks get a driver copy)
     - ``crux_pmu`` base
     - GDS, SIGNOFF PASS (29, levels among them)
     - +40.4 (sign-off)
     - 0 (sign-off)
     - +2.0 (sign-off)
     - 0
     - 0
     - 9,025 (own)
     - 1,125
   * - ``route-r14``
     - ``47b7962`` (as above)
     - ``crux_pmu`` final
     - GDS, SIGNOFF PASS (30, levels and frozen among them)
     - +25.3 (sign-off)
     - 0 (sign-off)
     - +2.2 (sign-off)
     - 0
     - 0
     - 9,187 (own)
     - 1,138

   * - ``route-r15``
     - ``acf3c41`` (flow as ``47b7962``), from an empty folder
     - ``crux_sched`` base
     - GDS, SIGNOFF PASS (28), one hold-stage mirroring apart from ``route-r14``
     - +16.3 (sign-off)
     - 0 (sign-off)
     - +2.0 (sign-off)
     - 0
     - 0
     - 24,113
     - 3,516

Records: ``place-c16.rst``, ``place-c12.rst``, ``route-r1.rst``, ``route-r2.rst``, ``route-r3.rst``,
``route-r4.rst``, ``route-r5.rst``, ``route-r6.rst``, ``route-r7.rst``, ``route-r8.rst``, ``route-r9.rst``, ``route-r10.rst``, ``route-r11.rst``, ``route-r12.rst``, ``route-r13.rst``, ``route-r14.rst`` and ``route-r15.rst``.
