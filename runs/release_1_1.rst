==============
Release 1.1
==============

1 Run
=====

Run ``release-1.1`` is one ``make signoff`` of commit 134df12 in a fresh
clone with an empty build folder and the locked limits beside it, on 8
threads. It built both levels to GDS, the top's ECO in its three parts
included, ran ``signoff run`` whole at both levels and every own check of
the summary table, and ended with SIGNOFF SUMMARY PASS after 140 minutes.
``signoff run --release`` then gave SIGNOFF PASS at both levels on the same
build, and ``make views``, ``views-check``, ``pin-order``, ``budgets`` and
``budgets-doc`` ran on it. The excerpts are in ``release_1.1/``.

2 Reproduction
==============

Run ``top-route-13b``, whose figures the release was expected to give, had
been built in pieces: the top's placement came from an earlier build, and
part of its ECO ran by script. The clean build gave the same files, as the
table below shows, and every figure of the sign-off runs and own checks
is the same. The GDS files differ only in their header dates.

.. list-table:: SHA-256 of the release build against top-route-13b
   :header-rows: 1

   * - File
     - Result
   * - Partition slow timing view
     - same
   * - Top floorplan, placement, clock tree, route and final database
     - same
   * - Top ECO database and netlist (``eco/6_1_fill.odb``, ``6_final.v``)
     - same
   * - Layout picture of the top
     - same

.. list-table:: Figures of the release build against top-route-13b
   :header-rows: 1

   * - Figure
     - ``top-route-13b``
     - ``release-1.1``
   * - Top setup / hold
     - +0.047 / +0.079 ns
     - +0.047 / +0.079 ns
   * - Top port skew, smp_clk / hclk, slow
     - 0.106 / 0.378 ns
     - 0.106 / 0.378 ns
   * - Boundary skew, slow
     - −0.232 to +0.213 ns
     - −0.232 to +0.213 ns
   * - Standby against full load
     - 14.30%
     - 14.30%
   * - Sign-off checks passed, top
     - 30 (``lock`` not applicable)
     - 31

3 Not checked
=============

Sign-off's notes name what its checks left out: metal density at both
levels, the PDK's extra DRC rules in the ``--release`` runs (skipped there
above 10,000 cells, run in the runs of ``make signoff``), the antenna rule
at the partition inputs in the top's run, and equivalence with ``scan_en``
high. The machine was not idle during the run (a CI run, a flat timing
probe and the partition's release run beside it), so 140 minutes is not
the time of an idle machine.
