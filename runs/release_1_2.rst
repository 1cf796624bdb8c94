==============
Release 1.2
==============

1 Run
=====

Run ``release-1.2`` is one ``make signoff`` of commit 49a5647 in a fresh
clone with an empty build folder and the locked limits beside it, on 8
threads. It built both levels to GDS, the top's ECO in its three parts
included, ran ``signoff run`` whole at both levels and every own check of
the summary table, the flat timing with the PDK's Liberty 0.1.4 among them,
and took 143 minutes. ``signoff run --release`` of the partition ran
beside it once the partition was built, that of the top once the
partition's sign-off run had ended, and ``make views``, ``views-check``,
``pin-order``, ``budgets`` and ``budgets-doc`` ran on the same build after
the top's sign-off run. The excerpts are in ``release_1.2/``.

The summary table of the run is given below.

.. include:: release_1.2/signoff_summary.txt
   :literal:

2 What it met
=============

The engine adder and the bank fetch response register, for which the
release was made, meet on both Liberty revisions without useful skew
(``runs/kpb_top_route14.rst``, section 1): the adder at +0.791 ns on the
platform's 0.1.3 and +0.536 ns on the PDK's 0.1.4, the fetch at +1.272 ns
and +1.163 ns. The ECO's log reads ``ECO useful skew pads: 0``. The clock
part's plan check passed in both passes, the partition's inputs are now
covered by the top's antenna check, and the partition gives SIGNOFF PASS
in its own run and in its ``--release`` run.

3 What it missed
================

One setup path of the fabric clock misses at the slow corner in mode
``func``: from the AHB input ``hwdata[5]`` to
``u_config.shadow_a_min[8]``, −0.098 ns in sign-off and flat timing with
the platform's Liberty, and −0.242 ns at 14 endpoints from ``hwdata`` with
the PDK's. The path passes a 0.77 ns hold delay cell (``hold11249``) that
the clock tree stage put behind the input, and a ``nand2_2`` that drives
295 fF in 1.23 ns. The ECO's sizing read +0.069 ns on it, and its own
legalization and route of the resized cells took the rest. Three ECO
variants missed it (``top-route-14d`` to ``14f``), and the fourth, with
0.30 ns more setup uncertainty on the fabric clock for the sizing, met it
on a dev build (``top-route-14g``). That ECO is on main after the release
commit. It has not been built by a clean ``make signoff``, so the release
keeps the miss, listed in ``signoff/pending``.

4 Not checked
=============

Sign-off's notes name what its checks left out: metal density at both
levels, the PDK's extra DRC rules in the ``--release`` runs (skipped there
above 10,000 cells, run in the runs of ``make signoff``), and equivalence
with ``scan_en`` high and the scan outputs. The ``--release`` runs and the
hand-off steps ran beside the tail of ``make signoff``, and dev checks of
``top-route-14g`` ran beside the whole run, so its time is not that of an
idle machine.
