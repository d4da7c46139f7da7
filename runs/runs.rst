Runs
====

Every run that decided something, newest last. Slacks are at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty. Placement runs use ideal clocks, and their hold figure is before any hold repair. Overflow and DRC counts need global and detailed routing, which no run has reached yet.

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

Records: ``place-c16.rst`` and ``place-c12.rst``.
