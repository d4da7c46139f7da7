route-r14: ECO rounds on route-r13's routes, and both tops again
=================================================================

The fourteenth pass takes ``route-r13``'s build folder on. Its counter partitions had passed sign-off, its merges
had missed setup by 1.9 ps (base) and 5.7 ps (final) after one ECO round, and its base top's ECO route had
stopped with 5 violations. The ECO (``flow/eco.tcl``) now runs routed rounds until the extracted result meets
(``21decbc``), and the top's clock tree gives far leaf sinks a driver of their own (``47b7962``). Every stage
before the ECO kept its inputs, so its checkpoints stand as ``route-r13`` wrote them, and the layouts are those
that the flow of ``47b7962`` builds. The runs were ``make -j 3 -k REV=... SIGNOFF_RECORD=--record
SIGNOFF_JOBS=8 signoff-rev`` for each revision, with 4 threads a stage and 8 for detailed routing and the ECO,
then ``make compare`` and ``make handoff``, on the same 15-core machine with 47 GB.

Changes
-------

- ECO rounds (``21decbc``). After its flavour swaps, the ECO repairs and routes in rounds, at most three, until
  the extracted result meets setup, hold to its 2 ps margin and every slew and capacitance limit. Slew is held to
  95% of the libraries' 320 ps, since sign-off's extraction read 4 pins of the base merge up to 2.0 ps over where
  the flow's read them met. Each round first takes the slowest edge over 80 ps on every path under the 5 ps setup
  margin and gives its driver the next size of its function, or a ``BUFx6f`` beside it that takes all its loads
  where it is already the largest: ``route-r13``'s misses sat behind an ``AO21x2`` with a 103 ps edge into a clock
  gate's enable and an ``AOI211x1`` with a 232 ps edge, where ``repair_timing``'s rebuffering gave up (RSZ-0075).
  A route whose violations outlast its rounds of rerouting their own nets loses the wires of every cell within
  1 um of them once more.
- Top clock tree (``47b7962``). The top's register tree has 70 sinks along the 340 um south strip, and one
  level-balancing leaf reached a register 116 um from its buffer; its clock slew read 122.9 ps at TT against 60
  at sign-off in both revisions (the first top runs of this pass, below). Sinks more than 40 um from their leaf's
  driver now get a copy of it, as in the partitions.

Partitions
----------

The counter partitions' ECOs met by flavour swaps alone, as in ``route-r13``, and wrote the same databases, so
their layouts and their GDS are ``route-r13``'s; their sign-off ran again at this pass because the configurations'
dates were newer than the verdicts in the fresh checkout. The merges' ECOs (ps, setup / hold; the flow's port
budgets are 15 ps tighter than sign-off's)::

    stage                              crux_merge base               crux_merge final
    ECO read                           -56.6 / -15.8                 -74.7 / -9.4
    after flavour swaps                -19.9 / -14.5                 -15.6 / -0.5
    round 1: weak drivers              8 resized, 1 buffer           8 resized, 2 buffers
    round 1: nets rerouted             531                           41
    round 1 routed, then swaps         -22.8 / +0.3, +2.6 / +0.8     +4.2 / +1.9, +4.2 / +2.1
    round 2: weak drivers, rerouted    1 resized, 34 nets            (not needed)
    round 2 routed, then swaps         +2.3 / +0.8, +2.3 / +2.0
    sign-off                           +5.2 / +2.3                   +4.2 / +2.1

Every ECO route ended at 0 violations by the router's count. The final merge's first ECO was killed by the
kernel for memory at 15:42, with both merges' routers at about 20 GB and both counter partitions' sign-off runs
beside them; it ran again alone from 16:10, once the base merge's had ended.

Whole runs (``signoff run signoff/LEVEL.toml -D variant=REV -j 8 --record``)::

    level               verdict                 setup ps  hold ps  placed cells  area um2  clock slew ps  IR drop
    crux_sched base     SIGNOFF PASS (28)       +15.3     +2.3     24,115        3,516     42.5           0.15%
    crux_sched final    SIGNOFF PASS (29)       +17.0     +2.2     25,870        3,778     41.8           0.15%
    crux_merge base     SIGNOFF PASS (28)       +5.2      +2.3     43,502        6,178     59.7           0.31%
    crux_merge final    SIGNOFF PASS (29)       +4.2      +2.1     43,676        6,179     44.0           0.25%

Hold is the worst of SS, TT and FF (FF at every level). The base merge's clock slew of 59.7 ps at TT is 0.3 ps
inside its limit.

Tops
----

First, at ``21decbc``, both tops ran from their floorplans on the new merge views. The base top's ECO read
+24.2 / -2.6 ps and ended at +24.1 / +2.0 ps after two routed rounds (24 and 2 nets); the final top's read +8.4 /
+0.2 ps and met by flavour swaps. Both sign-off runs failed clocks alone: the register ``sched_valid[2]_reg``
stood 116 um from the buffer of its level-balancing leaf ``clknet_3_5_0_clk_regs`` and read 122.93 ps (base) and
122.67 ps (final) of clock slew at TT against 60.

At ``47b7962`` the tree stage gave five far sink groups in each top a copy of their leaf's driver, and the tops ran
again from that stage::

    level               verdict                 setup ps  hold ps  placed cells  area um2  clock slew ps  IR drop
    crux_pmu base       SIGNOFF PASS (29)       +40.4     +2.0     9,025         1,125     36.7           0.64%
    crux_pmu final      SIGNOFF PASS (30)       +25.3     +2.2     9,187         1,138     33.6           0.65%

The base top's ECO read +40.4 / -2.2 ps and met by flavour swaps. The final top's read +25.4 / -2.1 ps, and its
swaps left +0.6 ps of hold against the 2 ps margin; its first routed round (34 nets) ended at +1.3 ps, and rounds
2 and 3 changed nothing and routed and extracted the same design again. Sign-off read +2.2 ps. With the
partitions' 4 x 24,115 and 43,502 cells the base revision has 148,987 placed cells, and the final 156,343
(4 x 25,870, 43,676 and 9,187).

Own checks, comparison and hand-off views
-----------------------------------------

Both revisions' own checks passed (``make own-checks``, on the rebuilt tops):

- Flat timing, base: setup +5.3 ps inside the merge (``u_shared.u_window.offset[0]_reg`` to counter 0's
  configuration gate enable), crossings +29.9 ps; hold +10.0 ps at SS and +2.0 ps at FF, the FF path on the
  register bridge (``response_data[17]_reg`` to ``axi_rdata[17]_reg``), crossings +20.2 ps at FF. Between the
  clocks with the 25 ps window: setup +250.3 ps (core to AXI) and +174.3 ps (AXI to core), hold at FF +2.0 ps and
  +26.3 ps. ``core_clk`` 549.3 ps insertion and 66.5 ps skew over 22,556 sinks, ``axi_clk`` 568.6 and 19.7 ps.
- Flat timing, final: setup +4.6 ps inside the merge (``u_shared.u_window.selected[22]_reg`` to
  ``reg_rdata[15]_reg``), crossings +16.1 ps; hold +10.7 ps at SS and +2.1 ps at FF inside the merge, crossings
  +11.5 ps at FF. Between the clocks: setup +204.9 and +133.4 ps, hold at FF +2.2 and +17.3 ps. ``core_clk``
  550.4 ps and 70.3 ps over 23,759 sinks, ``axi_clk`` 539.3 and 18.9 ps.
- Idle power: 4.849 of 47.661 mW, 10.17% (base); 4.782 of 49.176 mW, 9.72% (final).
- Measures: utilization 52.26% and 55.47% (base counter partition and merge), 56.09% and 55.47% (final); SLVT
  share 9.56% and 9.85% of the design; outline 340.848 x 169.290 um, channels 11.664 um.
- Scan shift: chains of 177 to 178, 293 to 294 and 53 to 294 flops (base counter partition, merge, top) and 191
  to 192, 294 to 295 and 53 to 295 (final), 0 wrong bits; the four-state reset simulation and ``LOST``
  saturation passed.

``make compare`` passed at all three levels (VDD 43,274 and VSS 43,630 shapes at the top, the same in both
revisions), and ``make handoff`` wrote 12 files at every level of both revisions.

Release runs
------------

``signoff run signoff/LEVEL.toml -D variant=REV --release -j 2`` with its own ``--out`` (``build/release``), all six started at 19:01 beside each other, after the whole runs had written the record (``2548355``)::

    SIGNOFF PASS crux_sched-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_sched-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_merge-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_merge-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS crux_pmu-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    crux_pmu-final: no verdict; the kernel stopped the run for memory at 19:12, after 16 checks

The base top's ended at 20:47. The final top's ran again alone at ``acf3c41`` (``-j 8``), from 21:25 to 21:59,
and passed::

    SIGNOFF PASS crux_pmu-final: 31 passed; not applicable: antenna, rebuilt, faults

How it ran
----------

Both revisions started at 15:21. The base merge's ECO ended at 16:10 after two rounds and the final merge's at
16:30 after one; the base top ran from its floorplan at 16:12 and the final top at 16:32, and both reached GDS by
17:06. Their sign-off runs failed on clock slew alone (base: 28 passed, failed clocks; final: 29 passed, failed
clocks). The own checks, which had started on those tops, rebuilt them from their tree stage with ``47b7962``
(the Makefile's content stamps saw the settings change), and these runs were stopped at 18:06 so that each
revision's whole run and own checks could start again on the rebuilt tops. The second runs started at 18:06. The base revision's own checks ended at 18:33 and its top's sign-off at 18:39,
the final revision's at 18:56 and 18:57, and ``make compare`` and ``make handoff`` ended at 18:58. A CI run of ``47b7962`` in a clean clone, with
an empty home and build folder, passed (``.ci/run``, exit status 0).

What was not run or not met
---------------------------

- ``make signoff`` from an empty folder was not run at ``47b7962``, so its time and whether it gives these layouts
  again are not known.
- The final top's mutation run left a fourth survivor (bit 1 of a counter's two-event match sum in ``u_sched3``
  stuck at 0), for which no test was written in this pass. ``route-r15`` adds one.
