==========================================
Layout of the slave's response in reset
==========================================

1 Runs
======

The AHB slave's ``hresetn`` port masks its two refusal flops from commit
0dff73f on (plan, sections 5.4 and 9). Only the top's RTL changed, so the
partition stays as laid out. The top was laid out again from synthesis,
since no tool here computes a functional patch, in a fresh clone with an empty build folder, on 8 threads.

Run ``top-route-16`` is that build of commit 0dff73f, partition included.
Its early sign-off run in CI then failed ``sdc``, because the SDC bounded
the new path from ``hresetn`` to ``hreadyout`` and ``hresp`` by 20 ns, and
sign-off holds every ``set_max_delay`` to 7.352 ns. Commit de19bf4 gives
that path a setup false path instead. Run ``release-1.4``
(``runs/release_1_4.rst``) built both levels again from de19bf4 in another
fresh clone with an empty build folder.

The partition's final database of both runs equals that of release 1.3 by
SHA-256 (``b8769501…``), and its four views are the same files. The top's
databases of both runs are equal by SHA-256 from synthesis to the ECO's
last part (``67294c07…`` for ``eco/6_1_fill.odb``), since the flow's own
mode already had a false path from ``hresetn``.

2 Top
=====

The stages are given below, at the slow corner in the flow's own reports,
and with sign-off's extraction after the ECO.

.. list-table:: Top stages of top-route-16
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - Clock tree and repair on global-route parasitics
     - +0.014
     - +0.050
     - 4 hold buffers after the repair
   * - Global route
     - −0.76
     - not read
     - no overflow, TNS −10.28 ns
   * - Route, before the ECO
     - −0.01
     - not read
     - TNS −0.01 ns
   * - ECO, sizing on Liberty 0.1.4
     - +0.043
     - +0.101
     - from −1.217 ns with the sizing margins, 34 cells resized, 10 long
       nets buffered, 58 hold buffers
   * - Sign-off
     - +0.266
     - +0.101
     - parasitics, slack and clocks pass

The ECO changed 120 cells and rerouted 249 nets, and three antenna rounds
left no net over the ratio. The worst setup path at sign-off runs from
``u_engine2.rec_q_valid`` to the address enable of a bank macro, as in
release 1.3.

3 Recorded figures
==================

The figures in ``runs/signoff.csv`` come from sign-off runs with
``--record`` on this build, with the files of de19bf4, whose databases are
those of ``release-1.4``. The partition's whole run gave SIGNOFF PASS (30
checks) and the same figures as release 1.3, so its rows are unchanged. The
top's run took the checks that give figures alone (size, placement,
routing, parasitics, slack, power, sdc, bench, constrained and exceptions),
all passing, after the partition's run, since the top's power counts the
partition's from that run. The figures that changed are given below.

.. list-table:: Top figures recorded
   :header-rows: 1

   * - Figure
     - Before (top-route-15)
     - top-route-16
   * - Setup / hold slack (ns)
     - +0.112 / +0.100
     - +0.266 / +0.101
   * - Cell area (µm²)
     - 562,370
     - 557,355
   * - Wire length (µm)
     - 3,647,530
     - 3,512,710
   * - Power (mW)
     - 228.79
     - 228.19
   * - Exceptions, excepted endpoints
     - 11, 2,358
     - 12, 2,370

A first whole run of the top with ``--record`` was stopped after 75
minutes in the DRC's extra rules. It had started before the partition's
sign-off in that build folder, so its ``lvs`` stopped with an error on the
partition and its DRC took the partitions' insides as well. Every other
check of it had passed.

4 Not checked here
==================

Only the checks named above ran on ``top-route-16`` itself. The whole
sign-off of both levels, the flat timings and the own checks are those of
run ``release-1.4``, whose databases equal these.
