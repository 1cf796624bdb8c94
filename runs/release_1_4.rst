==============
Release 1.4
==============

1 Run
=====

Run ``release-1.4`` is one ``make signoff`` of commit cf4ffa5 on 8 threads,
in a clean clone with the locked limits beside it and a build folder that
began empty in that clone. The partition's steps and the top's flow to its
ECO database ran first in the same clone at commit de19bf4, whose
partition and top inputs are those of cf4ffa5 (83 minutes). ``make
signoff`` of cf4ffa5 then found every build up to date by its content
stamps, ran ``signoff run`` whole at both levels and every own check of
the summary table, and took 50 minutes. ``signoff run --release`` of the partition ran beside it
once the partition's steps had ended, that of the top once the partition's
sign-off run had ended, and ``make views``, ``views-check``, ``pin-order``,
``budgets`` and ``budgets-doc`` ran on the same build after the top's
sign-off run. The times are in ``release_1.4/make_signoff_time.txt`` and
the excerpts in ``release_1.4/``.

The partition's database equals that of release 1.3 by SHA-256, and the
top's databases equal those of run ``top-route-16`` from synthesis to the
ECO (``runs/kpb_top_route16.rst``), whose sign-off runs with ``--record``
gave the figures in ``runs/signoff.csv``.

The summary table of the run is given below.

.. include:: release_1.4/signoff_summary.txt
   :literal:

2 What it met
=============

Both levels give SIGNOFF PASS, in ``make signoff`` and with ``--release``:
the partition with 30 checks, setup +0.274 ns and hold +0.050 ns, the top
with 31 checks, setup +0.266 ns and hold +0.101 ns. Flat timing passes
with the platform's Liberty 0.1.3 (+0.266 ns setup, +0.101 ns hold) and
with the PDK's 0.1.4 (+0.122 ns, +0.066 ns). The release carries the mend
of the AHB slave's response under a reset asserted during a refusal, with a
test that fails on the RTL before it (*KPB verification*, section 1).
Standby takes 14.06% of full load against the limit of 15%, and the
decision and west-to-east latencies are 8 and 259 cycles on every beam.
The partition keeps its outline and layout, and the top's die is
unchanged at 8,148,890 µm².

3 Not checked
=============

Sign-off's notes name what its checks left out: metal density at both
levels, the PDK's extra DRC rules in the ``--release`` runs (skipped there
above 10,000 cells, run in the runs of ``make signoff``), and equivalence
with ``scan_en`` high and the scan outputs. The ``--release`` runs and the
hand-off steps ran beside the tail of ``make signoff``. The layout was
built at de19bf4 in the same clone, as section 1 says, and not again at
cf4ffa5.
