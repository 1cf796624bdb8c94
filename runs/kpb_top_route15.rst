====================================
Layout of the blanking and reset fix
====================================

1 Runs
======

The RTL of both levels changed for the faults of blanking, start-up, SEED,
the bank fetch's kept word and the AHB slave's reset (plan, section 9).
Both levels were laid out again in a fresh clone with an empty build
folder, on 8 threads. The partition was built at commit bdc6bf2, whose
partition inputs are those of every later commit, and the top at commit
163ec4f. Run ``top-route-15`` is that build with the ECO of 163ec4f. Run
``top-route-15b`` is its ECO's repair part run again with the sample
clock's sizing margin of commit 206aeb2, on a copy of the same build,
with the two clock parts kept. Release 1.3 (``runs/release_1_3.rst``)
rebuilds the ECO from that commit's files in the same clone.

The partition keeps the outline of the RTL freeze (``KPB_CORE_SIZE``,
2256.00 × 491.40 µm core). The flow's solve from the new synthesis gave an
outline area of 1,120,582 µm² against 1,108,575 µm², which would have
widened the top's die past its limit of 8,149,000 µm².

2 Partition
===========

The partition took 15 minutes to GDS. The flow's final report reads
+0.45 ns of setup, and sign-off's run with ``--record`` gave SIGNOFF PASS
(29 checks), setup +0.274 ns, hold +0.050 ns, 30,340 cells after
synthesis (23,824 without the ABC buffers) and 48.34 mW. Its figures were
recorded in ``runs/signoff.csv``.

3 Top
=====

The stages of ``top-route-15`` are given below, at the slow corner in the
flow's own reports, and with sign-off's extraction after the ECO.

.. list-table:: Top stages of top-route-15
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - Clock tree and repair on global-route parasitics
     - +0.011
     - +0.051
     - 75 hold buffers after the repair
   * - Global route
     - −0.920
     - not read
     - no overflow, TNS −7.06 ns
   * - Route, before the ECO
     - −0.960
     - not read
     - TNS −5.26 ns
   * - ECO, sizing on Liberty 0.1.4
     - +0.066
     - +0.101
     - from −1.890 ns, 6 long nets buffered
   * - Sign-off
     - +0.112
     - +0.100
     - every check passes but ``slack``, see below

The worst path at global route and after routing ran from
``u_engine1.host_valid_2`` to ``u_engine1.host_data[21]``. A ``buf_1``
drove 0.55 pF with a 2.84 ns slew and a ``nor3_2`` drove 0.32 pF with
3.23 ns, their loads about 250 µm from them. The ECO's long-net step
buffered both nets (``net6037`` and ``_00133_``), and its sizing met the
path. The flow's repair on global-route parasitics, at the end of the
clock tree stage, runs on a route of its own, so it did not see those
loads.

Sign-off's run with ``--record`` failed ``slack`` only because nothing
failed under the pending row for the AHB input path of release 1.2
("nothing fails under the pending row ... remove the row"). The row was
removed. Flat timing passed with the platform's Liberty 0.1.3 at
+0.112 ns and failed with the PDK's 0.1.4 at one endpoint:

.. code-block:: text

   FLAT TIMING FAIL: func slow_1p08V_125C setup -0.004 ns at 1 endpoints
   Startpoint: u_engine0.rec_q_valid$_DFF_PN0_
   Endpoint: u_engine0.u_bank1.u_macro
                       -0.610    9.110   library setup time
                                -0.004   slack (VIOLATED)

The ECO sizes setup with a margin of 0.05 ns on Liberty 0.1.4, and its own
legalization and route of the resized cells took more than that on this
path. The fabric clock's paths already got 0.30 ns of extra uncertainty
for the same reason. Commit 206aeb2 gives the sample clock's paths 0.10 ns
more for the sizing alone (0.30 ns for 0.20 ns) and restores the SDC's
value afterwards.

4 Before and after
==================

The figures of both runs are given below. Sign-off's figures of
``top-route-15b`` come from its parasitics and slack checks alone.

.. list-table:: Sample clock's sizing margin
   :header-rows: 1

   * - Figure
     - top-route-15
     - top-route-15b
   * - ECO sizing, worst setup after it (ns)
     - +0.066
     - +0.167
   * - ECO cells changed, nets rerouted
     - 143, 282
     - 148, 291
   * - Sign-off setup / hold (ns)
     - +0.112 / +0.100
     - +0.225 / +0.100
   * - Flat timing, Liberty 0.1.3, setup / hold (ns)
     - +0.112 / +0.100
     - +0.225 / +0.100
   * - Flat timing, Liberty 0.1.4, setup / hold (ns)
     - −0.004 / +0.069
     - +0.119 / +0.069

5 Not checked here
==================

Only the parasitics and slack checks of sign-off and both flat timings ran
on ``top-route-15b``. Its DRC, LVS, antenna, power and the project's own
checks are those of release 1.3, which rebuilt the same ECO in the clean
clone. The buffer with a 2.84 ns slew at global route shows that the
repair at the end of the clock tree stage and the stage's own global route
can disagree by far more than the 0.6 ns that the flow allows for; that was
not taken further.
