=====================================
Top route 18: antenna diodes
=====================================

1 Runs
======

Three runs are recorded here, all on 8 threads in clean clones whose build
folders began empty.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - What ran
   * - ``antenna-base``
     - Both levels of commit ae73936 (the layout of release 1.4), then
       the strict antenna check (``scripts/antenna_strict.sh``) on both
       GDS files
   * - ``top-route-17``
     - Both levels of commit 5ab2de5 (antenna diodes), with the top's ECO,
       and the strict antenna check of the top before and after its ECO
   * - ``top-route-18``
     - The top's ECO of commit 08e3013 (antenna rounds at 90%) on the
       build of ``top-route-17``, then one ``make signoff`` of commit
       e667b85, whose flow inputs are those of 08e3013, and
       ``signoff run --release`` of each level beside it

Each level was built by a make call of its own. A first call that named
both levels' targets synthesized the top on the partition's placed views,
since the Makefile chooses the views when it starts, and that top stopped
in the clock tree stage's detailed placement (DPL-0036). In
``top-route-18`` ``make signoff`` found every build up to date by its
content stamps and took 99 minutes, with the ``--release`` runs beside
it. The excerpts are in ``kpb_top_route18/``.

2 Antenna faults inside the macros
==================================

2.1 Before
----------

In run ``antenna-base`` the partition database and the top's ECO database
equal those of release 1.4 by SHA-256. ``make antenna-strict`` counts the
metal and gates inside the partitions and SRAMs, which ``check_antennas``
does not see, and a driver or diode only from the metal level that joins
it. The partition alone passes. The top fails on 26 cells (52 gate shapes),
all but two on nets into a partition input. The worst are given below.

.. list-table:: Worst strict antenna ratios of the release 1.4 layout (limit 200)
   :header-rows: 1

   * - Gate
     - Net
     - Ratio
     - Level
   * - ``u_beam3/hold4111``
     - ``cfg_blank_max[9]``
     - 2208.8
     - Metal4
   * - ``u_beam3/hold4091``
     - ``cfg_seed[15]``
     - 1877.9
     - Metal3
   * - ``u_beam2/hold4081``
     - ``cfg_blank_max[8]``
     - 838.8
     - Metal4
   * - ``u_beam1/hold4100``
     - ``cfg_k_hi[2]``
     - 696.0
     - Metal4
   * - ``u_config.pending[98]`` (scan input)
     - ``cfg_post[0]``
     - 425.5
     - Metal3

Almost every partition input drives a single cell, in most cases a hold
delay cell, which for the inputs named above lies 15 to 92 µm from the
pin. The partition's diode for that input was placed beside the pin, but the
pins lie 0.84 µm apart and the detailed placer moved those diodes by 62 µm
(median) and up to 84 µm, and the partition's own route of
``cfg_blank_max[9]`` runs 24 µm on Metal5. The top's Metal3 and Metal4
wires to the pin therefore joined the gate with no diffusion below
Metal5. The top's check took the diffusion that the partition LEF gives
the pin as protection.

2.2 Change
----------

Commit 5ab2de5 gives every gate behind an input port a diode beside it,
and every gate on a net to an SRAM or partition pin, and places a diode
beside each SRAM and partition input pin that logic drives (tied pins have
their tie cell beside them). The diodes at the partition's own input pins
were dropped. The partition then has 277 antenna cells (166 before) and
the top 2,835 (1,066 before). Run ``top-route-17``, the top of that
commit with its ECO, left 7 gate shapes on three nets at 200.08 to 201.07:
a scan input of ``u_engine2.write_sum[57]``, ``fanout7998`` and the hold
cell on ``u_engine0.u_bank0.wdata[32]``. ``check_antennas`` put them at
198.62, 199.49 and 196.62, mostly since it leaves out the cells' own
Metal1, which the KLayout deck counts. Commit 08e3013
makes the ECO's antenna rounds repair at 90% of each metal's cumulative
limit (17 nets in the first round) and restore the limits before it writes
the database.

.. list-table:: Antenna and timing figures before and after
   :header-rows: 1

   * - Figure
     - ``antenna-base``
     - ``top-route-17``
     - ``top-route-18``
   * - Strict antenna, partition
     - pass
     - pass
     - pass
   * - Strict antenna, top
     - 52 gate shapes, worst 2208.8
     - 7 gate shapes, worst 201.07
     - pass
   * - Antenna cells, partition / top
     - 166 / 1,066
     - 277 / 2,779
     - 277 / 2,835
   * - Partition setup / hold (ns)
     - +0.274 / +0.050
     - +0.344 / +0.066
     - +0.344 / +0.066
   * - Top setup / hold (ns)
     - +0.266 / +0.101
     - +0.155 / +0.101
     - +0.189 / +0.088
   * - Top power (mW)
     - 228.19
     - 228.71
     - 228.68

The top's figures of ``top-route-17`` come from a sign-off run of the
groups that give figures, with ``--record``, and those of ``antenna-base``
from release 1.4's record. Before its ECO, the
top of 5ab2de5 read −1.81 ns in the flow's own report, on the path from
``u_beam1/rec_valid`` to the clock gate of engine 1, where the net had a
3.6 ns slew. The ECO's long-net step buffered that net, and its sizing
ended with six setup misses on its own margins (the worst −0.62 ns at that
clock gate), which sign-off's extraction does not show.

3 Sign-off of top-route-18
==========================

The summary table of ``make signoff`` is given below.

.. include:: kpb_top_route18/signoff_summary.txt
   :literal:

The partition gives SIGNOFF PASS with 30 checks, also with ``--release``.
The top fails one check, electrical, in both runs, and passes the other
30. The run had no pending row, which now makes its verdict SIGNOFF OPEN.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 130 s
           fail slew/func/slow_1p08V_125C: 94 pins over; worst block_diode_521/A 4.911 ns (at most 2.507), block_diode_575/A 4.818 ns (at most 2.507)
           fail slew/func/typ_1p20V_25C: 77 pins over; worst block_diode_521/A 4.146 ns (at most 2.507), block_diode_575/A 4.085 ns (at most 2.507)
           fail slew/func/fast_1p32V_m40C: 47 pins over; worst block_diode_521/A 3.517 ns (at most 2.507), block_diode_575/A 3.476 ns (at most 2.507)

The worst pins are diodes beside partition input pins on the configuration
nets from ``u_config``, each of which reaches the same pin of all four
partitions along the east spine (``cfg_k_hi[12]``, ``cfg_pre[0]``,
``cfg_blank_max[4]``, ``cfg_seed[10]``). The ECO buffers such a net at its
driver, which does not shorten the wire. The partition's view sets no slew
limit on its inputs, so release 1.4 had the same slew at the partition
pins unchecked. Repeaters along the spine, or leaving those pins to the
partition's own gate diodes, are the open choices.

Three own checks stopped on the unused top inputs (``haddr[0]``,
``hwdata[31]`` and others), which lost their diodes with the change and so
carry no wire: flat timing and the kit-Liberty flat timing (``unsupported
object type Port``) and standby power (26 unannotated drivers not found).
The hand-off views stopped the same way on the partition's unused inputs.
Commits 6e4ec99, acfd3df and bebf3a3 find a port's net by its
name. Re-run on the same build with the fixed scripts, both flat timings
pass, at +0.189 / +0.088 ns and, with Liberty 0.1.4, +0.006 / +0.072 ns
(setup / hold), and standby takes 14.32% of full load (28.013 of
195.688 mW) against 15%. The flat timing self-test passes with the
fixed script. Scan shift (13 of 13 chains), the four-state reset check,
latency (8 and 259 cycles on every beam) and TopMetal2 spacing pass in
``make signoff``, and so does the strict antenna check, with no item at
either level (KLayout took 471 s on the partition and 1336 s on the top).

4 Not checked
=============

Main's layout is not signed off, since the top's slew is open. A later
commit corrects a figure in a comment of the ECO script, which changes the
ECO's content stamp, so a build of main after it runs the ECO again; that
run was not made. The
hand-off views were written again with the fixed script on the same build,
and the views check then passed (``kpb_top_route18/views_check.txt``); the
budgets and pin order ran once, before the fixes, and passed.
The standby power figure of the re-run is not the summary table's. No run
measured the worst strict antenna ratio below the limit in main's layout.
