===========
KPB runs
===========

1 Run table
===========

Each row is one run of the flow that decided something. Setup figures are at
the slow corner (1.08 V, 125 C) with 5% OCV and the setup uncertainty, from
the flow's own report of the stage reached. Hold at placement is with ideal
clocks and is repaired after the clock tree. Utilization is standard cells
and macros over the core, without fill.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``beam-place-a``
     - ``kpb_beam``, 5 lags
     - detailed placement
     - −0.044
     - −0.088
     - −0.609 ns
     - not run
     - not run
     - core 1527 × 767 µm, 48.6%
   * - ``top-place-a``
     - ``kpb_top``
     - detailed placement
     - −0.313
     - −1.922
     - −0.507 ns
     - not run
     - not run
     - die 5310 × 3319 µm
   * - ``beam-place-b``
     - ``kpb_beam``, 3 lags
     - detailed placement
     - −0.02
     - −0.02
     - 84 endpoints
     - not run
     - not run
     - core 2256 × 491 µm, 48.9%
   * - ``top-place-b``
     - ``kpb_top``
     - detailed placement
     - −1.20
     - −17.37
     - not read
     - not run
     - not run
     - die 3544 × 2215 µm
   * - ``top-place-c``
     - ``kpb_top``
     - detailed placement
     - −0.17
     - −0.22
     - 511 endpoints
     - not run
     - not run
     - die 3544 × 2215 µm
   * - ``beam-route-1``
     - ``kpb_beam``
     - GDS, sign-off timing
     - −0.205
     - not read
     - −0.195 ns slow, −0.086 ns fast
     - 0
     - 0
     - 52.1%
   * - ``beam-route-2`` to ``-4``
     - ``kpb_beam``
     - GDS, sign-off timing
     - −0.188, −0.126, −0.099
     - not read
     - met
     - 0
     - 0
     - 52.1%
   * - ``beam-route-final``
     - ``kpb_beam``
     - GDS, whole sign-off run
     - +0.340
     - 0
     - +0.249 ns slow, +0.057 ns fast
     - 0
     - 0
     - 52.3%
   * - ``top-route-1``
     - ``kpb_top``
     - global routing, stopped
     - not read
     - not read
     - not read
     - 10,493 tracks in 5363 cells
     - not reached
     - die 3544 × 2215 µm
   * - ``top-route-3``
     - ``kpb_top``, TopMetal1 opened (diagnosis only)
     - global routing
     - −1.33
     - −325.44
     - +0.102 ns slow, −0.092 ns fast
     - 0
     - not reached
     - 78% with partitions
   * - ``top-route-4``
     - ``kpb_top``, bank column blocked, channel 140 µm
     - global routing, stopped in repair
     - −1.05 (``hrdata``)
     - not read
     - not read
     - 0
     - not reached
     - die 3544 × 2215 µm
   * - ``top-route-5``
     - ``kpb_top``, root gates placed, AHB read wait state
     - global routing, stopped in repair
     - +0.35 after the tree
     - not read
     - not read
     - 0 before repair
     - not reached
     - die 3544 × 2215 µm
   * - ``top-route-6``
     - ``kpb_top``, channel below every row, test buffers
     - global routing
     - not read
     - not read
     - not read
     - 1 track after 30 rounds
     - not reached
     - die 3611 × 2257 µm
   * - ``top-route-7``
     - ``kpb_top``, Metal3 0.35, 60 rounds
     - global routing, stopped in repair
     - not read
     - not read
     - not read
     - 0 before repair
     - not reached
     - die 3611 × 2257 µm
   * - ``top-route-8``
     - ``kpb_top``, tree without non-default rules
     - GDS, whole sign-off run
     - −0.721
     - −4.886
     - −0.061 ns fast
     - 0
     - 3765 (rails through the partitions)
     - die 3611 × 2257 µm
   * - ``top-route-9``
     - ``kpb_top``, final, with its ECO
     - GDS, whole sign-off run
     - −0.353
     - −6.958 (recovery)
     - +0.016 ns fast ``func``, −0.298 ns ``shift``
     - 0
     - 0
     - die 3611 × 2257 µm, 74.8%
   * - ``top-route-10``
     - ``kpb_top``, RTL 585f9f0, reworked clock tree, after the tree
     - clock tree
     - −0.129
     - −0.49
     - +0.050 ns
     - not run
     - not run
     - 3250 top sinks at 4.18 to 4.89 ns, estimates
   * - ``top-route-10``
     - ``kpb_top``, final, with its ECO
     - GDS, whole sign-off run
     - −0.671
     - −10.58 (setup and recovery)
     - −0.073 ns, one output port
     - 0
     - 0
     - die 3611 × 2257 µm, cells 535,410 µm²
   * - ``top-route-11-move``
     - ``kpb_top``, trial not committed: flow of 6d33c5a with each
       engine's registers moved into its channel after global placement
     - clock tree, repair on global-route parasitics
     - −0.351
     - not read
     - −0.727 ns
     - not run
     - not run
     - wire length 4.56 million µm on global routing; repair 1,320 s;
       left out (``kpb_top_closure2.rst``, section 3)
   * - ``top-route-11``
     - ``kpb_top``, commit 6d33c5a, tree stage ending with repair on
       global-route parasitics
     - clock tree
     - −0.306
     - not read
     - +0.051 ns
     - not run
     - not run
     - top sinks 4.03 to 4.75 ns on estimates; 26 slew, 8 capacitance
       misses in the routing stage's global route
   * - ``top-route-11``
     - ``kpb_top``, final, with its ECO (commit 802fbd0), release 1.0
     - GDS, whole sign-off run
     - −1.149
     - −18.18
     - +0.024 ns
     - 0
     - 1 (Metal5 short)
     - die 3611 × 2257 µm, cells 532,653 µm²

   * - ``top-route-12``
     - ``kpb_top``, commit de8118f, east trunks, tree stage ending with
       repair on global-route parasitics
     - clock tree
     - −0.385
     - not read
     - −0.368 ns
     - not run
     - not run
     - top sinks 3.16 to 3.86 ns on estimates; on a separate global route
       all registers 3.39 to 3.86 ns (5% to 95%)
   * - ``top-route-12``
     - ``kpb_top``, final, with its ECO (commit de8118f)
     - GDS, whole sign-off run
     - +0.034
     - 0
     - +0.060 ns
     - 0
     - 0
     - die 3611 × 2257 µm, cells 535,970 µm²
   * - ``top-route-13``
     - ``kpb_top``, final, tree stage with leaf groups by position, ECO in
       two parts (commits 754fcbd, 72887ce, 8109ef6)
     - GDS, whole sign-off run
     - +0.058
     - 0
     - +0.007 ns
     - 0
     - 0
     - die 3611 × 2257 µm, cells 536,180 µm²
   * - ``top-route-13b``
     - ``kpb_top``, final, the routed database of ``top-route-13`` with
       the ECO of commit c0c9fd7 (two clock passes)
     - GDS, whole sign-off run
     - +0.047
     - 0
     - +0.079 ns
     - 0
     - 0
     - die 3611 × 2257 µm, cells 538,780 µm²
   * - ``release-1.1``
     - both levels, ``make signoff`` of commit 134df12 from a clean
       checkout, release 1.1
     - GDS, whole sign-off runs and ``--release`` at both levels
     - +0.047
     - 0
     - +0.079 ns
     - 0
     - 0
     - die 3611 × 2257 µm, cells 538,780 µm²
   * - ``top-place-14``
     - ``kpb_top``, engine and fetch change (commit 1c098cc), partition LEF
       with antenna figures
     - detailed placement
     - +0.08 (0.1.4, engine paths)
     - not read
     - not read
     - not run
     - not run
     - placement identical to ``release-1.2``'s
   * - ``top-grt-14``
     - ``kpb_top``, the placement of ``top-place-14``, Metal4 adjustment
       0.15, then 0.10
     - global route
     - −0.038 (0.1.3), −0.214 (0.1.4)
     - −0.097 (0.1.3)
     - not read
     - 1, then 0
     - not run
     - die 3611 × 2257 µm
   * - ``top-route-14a``
     - ``kpb_top``, the routed database of ``top-grt-14``, ECO plan check at 0.30 ns in both clock passes
     - ECO stopped in the first clock pass (hclk −0.549 ns from plan)
     - not read
     - not read
     - not read
     - 0
     - not run
     - die 3611 × 2257 µm
   * - ``top-route-14b``
     - ``kpb_top``, the routed database of ``top-grt-14``, ECO plan check 0.60 / 0.30 ns, repair on Liberty 0.1.3
     - ECO, whole sign-off run: clocks failed (hclk port skew 1.043 ns),
       levels and record on the dev build's older partition run and records
     - +0.033
     - not read
     - +0.101 ns
     - 0
     - not run
     - die 3611 × 2257 µm
   * - ``top-route-14c``
     - ``kpb_top``, the routed database of ``top-grt-14``, ECO pads at a single register clock pin
     - ECO stopped at legalization (STA-0341)
     - not read
     - not read
     - not read
     - 0
     - not run
     - die 3611 × 2257 µm
   * - ``top-route-14d``
     - ``kpb_top``, the routed database of ``top-grt-14``, ECO repair on Liberty 0.1.4 at both corners
     - ECO, sign-off timing and clocks
     - −0.114
     - not read
     - +0.101 ns
     - 0
     - not run
     - die 3611 × 2257 µm
   * - ``top-route-14e``
     - ``kpb_top``, the routed database of ``top-grt-14``, ECO repair on Liberty 0.1.4 at the slow corner
     - ECO, sign-off timing and clocks, flat timing
     - −0.098
     - not read
     - +0.101 ns
     - 0
     - not run
     - die 3611 × 2257 µm
   * - ``top-route-14f``
     - ``kpb_top``, dev build of the release 1.2 commit's flow, ECO on
       Liberty 0.1.4 at slow
     - ECO, sign-off timing and clocks, flat timing
     - −0.098
     - −0.098
     - +0.101 ns
     - 0
     - not run
     - die 3611 × 2257 µm
   * - ``top-route-14g``
     - ``kpb_top``, ``top-route-14f`` with the fabric clock's sizing
       margin (commit a367404)
     - ECO, sign-off timing and clocks, flat timing
     - +0.157
     - 0
     - +0.101 ns
     - 0
     - not run
     - die 3611 × 2257 µm
   * - ``release-1.2``
     - both levels, ``make signoff`` of commit 49a5647 from a clean
       checkout, release 1.2
     - GDS, whole sign-off runs and ``--release`` at both levels
     - −0.098
     - −0.098
     - +0.101 ns
     - 0
     - 0
     - die 3611 × 2257 µm, cells 552,828 µm²

   * - ``top-route-15``
     - both levels, clean clone, the blanking, start-up and reset changes
       (partition at bdc6bf2, top at 163ec4f)
     - GDS, ECO, whole sign-off runs with ``--record``, flat timing
     - +0.112
     - 0
     - +0.100 ns
     - 0
     - 0
     - die 3611 × 2257 µm, cells 562,370 µm²
   * - ``top-route-15b``
     - ``kpb_top``, ``top-route-15`` with the sample clock's sizing margin
       (commit 206aeb2)
     - ECO repair part, sign-off parasitics and slack, flat timing
     - +0.225
     - 0
     - +0.100 ns
     - 0
     - not run
     - die 3611 × 2257 µm
   * - ``release-1.3``
     - both levels, ``make signoff`` of commit 8b51499 in a clean clone,
       release 1.3
     - GDS, whole sign-off runs and ``--release`` at both levels
     - +0.225
     - 0
     - +0.100 ns
     - 0
     - 0
     - die 3611 × 2257 µm, cells 562,400 µm²
   * - ``top-route-16``
     - ``kpb_top``, clean clone, the slave's response in reset (commit
       0dff73f), partition as in release 1.3
     - GDS, ECO, sign-off parasitics, slack and clocks; figures recorded
       with the files of de19bf4
     - +0.266
     - 0
     - +0.101 ns
     - 0
     - not run
     - die 3611 × 2257 µm, cells 557,355 µm²
   * - ``release-1.4``
     - both levels, ``make signoff`` of commit cf4ffa5 in a clean clone,
       release 1.4
     - GDS, whole sign-off runs and ``--release`` at both levels
     - +0.266
     - 0
     - +0.101 ns
     - 0
     - 0
     - die 3611 × 2257 µm, cells 557,355 µm²
   * - ``antenna-base``
     - both levels of commit ae73936 in a clean clone, the layout of
       release 1.4 (databases equal by SHA-256)
     - GDS, ECO, ``make antenna-strict``: partition clean, top 26 cells
       over 200, worst 2208.8
     - +0.266
     - 0
     - +0.101 ns
     - 0
     - not run
     - as release 1.4
   * - ``top-route-17``
     - both levels, antenna diodes at gates and macro pins (commit
       5ab2de5), clean clone
     - GDS, ECO, partition sign-off PASS, top's figure groups with
       ``--record``; strict antenna: top 7 gate shapes at 200.08 to 201.07
     - +0.155
     - 0
     - +0.101 ns
     - 0
     - not run
     - die 3611 × 2257 µm, cells 569,660 µm²
   * - ``top-route-18``
     - ``kpb_top``, ECO antenna rounds at 90% (commit 08e3013) on the
       build of ``top-route-17``, ``make signoff`` of commit e667b85
     - GDS, whole sign-off runs: partition PASS, top FAIL on slew at the
       diodes of the partition pins (94 pins); strict antenna clean
     - +0.189
     - 0
     - +0.088 ns
     - 0
     - 0
     - die 3611 × 2257 µm, cells 569,921 µm²
   * - ``views-limit-18``, ``views-limit-14``
     - ``kpb_top``, the partition views with a slew limit on their inputs
       read on the layouts of ``top-route-18`` and release 1.4
     - sign-off's electrical check only: 186 and 16 pins over at slow,
       worst partition pins 4.912 and 2.980 ns
     - not run
     - not run
     - not run
     - not run
     - not run
     - as ``top-route-18`` and release 1.4
   * - ``top-route-19``
     - ``kpb_top`` of commit c45ffb6 (views with a slew limit), partition
       of ``top-route-18``
     - GDS, ECO, top's figure groups with ``--record``; no pin over the
       slew limit
     - +0.304
     - 0
     - +0.098 ns
     - 0
     - not run
     - die 3611 × 2257 µm, cells 573,819 µm²
   * - ``release-1.5``
     - both levels, ``make signoff`` of commit e095fff on the build of
       ``top-route-19``, release 1.5
     - GDS, whole sign-off runs and ``--release`` at both levels
     - +0.304
     - 0
     - +0.098 ns
     - 0
     - 0
     - die 3611 × 2257 µm, cells 573,819 µm²

Setup of the ``beam-route`` runs is the sign-off tool's, with extracted
parasitics, at the slow corner. Overflow is that of global routing and DRC
counts the kit's deck (main and extra rules).

2 Records
=========

* ``first_synthesis.rst``: cell counts and the lag count.
* ``outline.rst``: the partition's shape taken from the die's aspect.
* ``top_placement.rst``: the two top-level timing limits and their fixes.
* ``kpb_beam_density.rst``: placement density judged at global routing.
* ``kpb_beam_first_route.rst``: what sign-off found on the first route, and
  the repair margins that followed.
* ``kpb_beam_corner_rc.rst``: the flow's corners brought to sign-off's
  extraction.
* ``kpb_beam_final_route.rst``: the routed partition and its sign-off run.
* ``kpb_beam_views_ir.rst``: the routed views with sign-off's extraction of
  each corner, and the flow's IR drop set against sign-off's.
* ``kpb_top_first_route.rst``: the top's clock tree and global routing,
  congestion over the banks, and the boundary clock skew.
* ``kpb_top_route14.rst``: the engine and fetch change before and after
  on both Liberty revisions, its stages judged before routing, and the ECO
  variants that led to release 1.2 and to main's ECO.
* ``release_1_2.rst``: release 1.2's clean build, what it met and missed.
* ``kpb_top_route15.rst``: both levels laid out again for the blanking,
  start-up and reset changes, the top's stages, and the sample clock's
  sizing margin that the PDK's Liberty called for.
* ``release_1_3.rst``: release 1.3's build and sign-off.
* ``kpb_top_route16.rst``: the top laid out again for the slave's response
  in reset, the SDC change that followed, and the recorded figures.
* ``release_1_4.rst``: release 1.4's build and sign-off.
* ``kpb_top_route18.rst``: the antenna faults inside the macros of
  release 1.4's layout, the diodes and ECO antenna rounds that clear them,
  and the sign-off of that layout, which fails on slew at the new diodes.
* ``kpb_top_route19.rst``: the slew limit of the timing views' inputs, the
  check that it makes fail on older layouts, the top laid out with it, and
  release 1.5's sign-off.
* ``kpb_top_route.rst``: the top's floorplan for routing on Metal2 to
  Metal5, its route to GDS, the ECO stage and its sign-off runs.
* ``kpb_top_closure.rst``: each failing class of run ``top-route-9`` taken
  to its cause and fix, the attempts left out, and the figures of run
  ``top-route-10`` against it.
* ``kpb_top_closure2.rst``: the second closure pass, its causes, fixes and
  attempts left out, the engines' clock branches on global-route
  parasitics, and the figures of run ``top-route-11`` against
  ``top-route-10``.
* ``kpb_top_closure3.rst``: the third closure pass: the clock branches
  across the bank column and the east trunks that replace them, the bank
  straps at the pin edge, the ECO's buffers for long and over-fanout nets,
  the attempts left out, and the figures of run ``top-route-12`` against
  ``top-route-11``.
* ``release_1.0/``: excerpts of run ``top-route-11``, release 1.0: the
  summary table of ``make signoff``, both sign-off runs, flat timing,
  boundary skew, standby power, gate latency, scan shift, TopMetal2, the
  budget report, the views check and list, and the run's timing.
* ``release_1_1.rst``: run ``release-1.1``, its reproduction of
  ``top-route-13b`` and what it left unchecked.
* ``release_1.1/``: excerpts of run ``release-1.1``, release 1.1: the
  summary table of ``make signoff`` and its timing, both sign-off runs and
  both ``signoff run --release`` runs, flat timing, boundary skew, standby
  power, gate latency, scan shift, TopMetal2, the budget report, the views
  check and list, and the views check with its typical corner, run on the
  same views afterwards.
* ``kpb_top_closure4.rst``: the ECO's clock part and repair part, the
  ECO variants run on ``top-route-13``, and the figures of
  ``top-route-13`` and ``top-route-13b`` against ``top-route-12``.
* ``kpb_top_route13b/``: excerpts of run ``top-route-13b``: the top's
  sign-off run, flat timing and boundary skew, budgets, standby power,
  latency, scan shift, TopMetal2 spacing and the summary table.
* ``kpb_top_route13/``: excerpts of run ``top-route-13``: the top's
  sign-off runs, flat timing and boundary skew, budgets, standby power,
  latency, scan shift, TopMetal2 spacing and the summary table.
* ``kpb_top_route12/``: excerpts of run ``top-route-12``: both sign-off
  runs, flat timing and boundary skew, standby power, gate latency, scan
  shift, TopMetal2 and the summary table of its steps.
* ``kpb_top_route10/``: excerpts of run ``top-route-10``, copied from the
  outputs of ``make signoff-top``, ``make signoff-beam``,
  ``make flat-timing``, ``make standby-power``, ``make gate-latency``,
  ``make scan-shift``, the TopMetal2 check and the clock tree stage's log.
* ``kpb_top_final/``: the same excerpts of run ``top-route-9``.
* ``top_cts.png``: the top after its clock tree, from ``4_cts.odb`` of run
  ``top-route-12``, with the partitions and banks named and the nets of the
  east trunks (feed, spine, gap trunks and engine trees) in yellow, drawn
  from driver to loads.
* ``top_route.png``: the top after routing and its ECO, run
  ``top-route-19``, with the partitions and banks named.
* ``top_place.png``: the placed top with its standard cells drawn
  (``make top-place-png``), run ``release-1.4``.
* ``beam_route.png``: the routed partition with its two SRAMs named, run
  ``top-route-17``.
* ``kpb_top_route19/``: excerpts of runs ``release-1.5`` (as for release
  1.3 below, with the strict antenna check), ``top-route-19`` (slew before
  and after the ECO) and ``views-limit-18`` and ``views-limit-14``.
* ``kpb_top_route18/``: excerpts of run ``top-route-18``, as for release
  1.3 below, with the strict antenna checks of runs ``antenna-base`` and
  ``top-route-18`` and the flat timing and standby power re-run with the
  fixed scripts.
* ``release_1.4/``: excerpts of run ``release-1.4``, as for release 1.3
  below.
* ``release_1.3/``: excerpts of run ``release-1.3``: the summary table,
  both sign-off runs and their ``--release`` runs, both flat timings,
  budgets, standby power, latency, scan shift, TopMetal2 spacing, the
  views check, the ECO's log lines and the run's times.
* ``beam_place.png``: the partition after placement, from ``3_place.odb`` of
  run ``beam-route-final``, with its two SRAMs in green.
