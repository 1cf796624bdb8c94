==============
Release 1.3
==============

1 Run
=====

Run ``release-1.3`` is one ``make signoff`` of commit 8b51499 on 8 threads,
in a clean clone with the locked limits beside it and a build folder that
began empty in that clone. The partition's steps ran first at commit
bdc6bf2, whose partition inputs are those of 8b51499 (15 minutes), and the
top's flow to its routed database at commit 163ec4f (37 minutes), whose
top inputs differ from 8b51499 only in the ECO's repair script. ``make
signoff`` of 8b51499 then found both up to date by their content stamps,
rebuilt the ECO in its three parts, ran ``signoff run`` whole at both
levels and every own check of the summary table, and took 61
minutes. ``signoff run --release`` of the partition ran beside it once the
partition's steps had ended, that of the top once the partition's sign-off
run had ended, and ``make views``, ``views-check``, ``pin-order``,
``budgets`` and ``budgets-doc`` ran on the same build after the top's
sign-off run. The times are in ``release_1.3/make_signoff_time.txt`` and
the excerpts in ``release_1.3/``.

The ECO's database (``6_1_fill.odb``) equals that of the dev run
``top-route-15b`` by SHA-256 (``runs/kpb_top_route15.rst``).

The time file also holds what ran in the clone before ``make signoff``: a
first top build at commit d1edb2a, stopped in the clock tree stage when the
AHB slave's test-mode change of 163ec4f followed and started again from
synthesis, and the sign-off runs with ``--record`` of run
``top-route-15``, written outside the build folder, whose figures are in
``runs/signoff.csv``. The clone's files were reset to 8b51499 before
``make signoff``.

The summary table of the run is given below.

.. include:: release_1.3/signoff_summary.txt
   :literal:

2 What it met
=============

Both levels give SIGNOFF PASS, in ``make signoff`` and with ``--release``:
the partition with 30 checks, setup +0.274 ns and hold +0.050 ns, the top
with 31 checks, setup +0.225 ns and hold +0.100 ns. Flat timing passes
with the platform's Liberty 0.1.3 (+0.225 ns setup, +0.100 ns hold) and
with the PDK's 0.1.4 (+0.119 ns, +0.069 ns). The release carries the mends
of blanking, start-up, SEED, the bank fetch's kept word and the AHB slave's
reset, each with a test that fails on the RTL before it (*KPB verification*,
section 1). Standby takes 14.45% of full load against the limit of 15%, and the decision and west-to-east latencies are 8 and 259 cycles on every beam. The partition keeps its outline, and the top's
die is unchanged at 8,148,890 µm².

3 Not checked
=============

Sign-off's notes name what its checks left out: metal density at both
levels, the PDK's extra DRC rules in the ``--release`` runs (skipped there
above 10,000 cells, run in the runs of ``make signoff``), and equivalence
with ``scan_en`` high and the scan outputs. The ``--release`` runs and the
hand-off steps ran beside the tail of ``make signoff``. The partition's
steps and the top's route were built at the two earlier commits named in
section 1, in the same clone, and not again at 8b51499.
