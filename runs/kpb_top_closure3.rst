==========================================
kpb_top closure, third pass: the east tree
==========================================

1 Design
========

Run ``top-route-11`` (release 1.0, ``runs/kpb_top_closure2.rst``) left the
top with setup, port skew, electrical, one Metal5 short and the record
open, and flat timing and the boundary skew failing. Most of it came from
one cause: the sample clock's branches east of the partitions crossed the
bank column on straight lines. This record gives that cause, the fixes of
commit 0303a47 and the commits after it, the attempts that were run and
left out, and the figures of run ``top-route-12``.

2 Causes and fixes
==================

2.1 Clock branches across the bank column
-----------------------------------------

The banks stand in one column east of the partitions, with logic in the
gaps between them and in free columns west and east of them. The banks
block Metal2 to Metal4, so a wire from one gap to another must run round
the column. The tree builder's H-tree does not know that. On the tree
stage's database of ``top-route-11``, engine 0's clock gate stood in its
own gap but was fed from a buffer in the gap between engine 1's banks, and
engine 3's gate was fed across two bank rows. On global-route parasitics
one leaf of engine 0 arrived 1.60 ns later than placement estimates had
it:

::

    sink                                    placement   global route
    u_engine0.u_bank1.rdata_q[19]/CLK        4.601 ns     6.199 ns
    median of all top registers                            +0.687 ns

The top's sample clock east of the partitions is now built by
``flow/kpb_top/clock_east.tcl`` (plan, section 2.4). A feed runs from the
port along the middle row channel and crosses the bank column on one
buffer in the west column, since the gaps between bank pairs hold no
cells, and a spine runs north and south in the east column. Ungated
registers of the column west of the banks join the row channel trees. The
east column's registers hang on trunks of their own along the spine, and
the heads of the gap trunks and the engines' clock gates on others.
Each gap's trunk is fed at the median of its registers and runs both ways.
Each engine's gate is moved to the east column at its own gap and drives
the same structure through a buffer beside it. The padding then balances
every group at its root.

2.2 Metal5 short at a bank's pin edge
-------------------------------------

The banks' Metal5 straps started 4 µm inside the bank with a pitch of
7.56 µm between VDD and VSS, so the last VDD strap lay from 0.62 µm
inside to 1.38 µm outside each bank's top edge. That is the pin edge of
the mirrored banks, where the ECO's route left a short with
``u_engine0.u_bank1.dout[57]``. An offset of 6.5 µm puts the first and
last straps 5.5 µm inside both edges (15 straps a bank, one VDD strap
fewer). Routing and LVS are clean in run ``top-route-12``.

2.3 Nets left long by the route
-------------------------------

The ECO's ``repair_design`` works on its own straight-line estimates
(EST-0027), so a net that the router led round the banks keeps its
extracted load. In ``top-route-11`` a nor4 in engine 2's gap drove 353 fF
to a gate 220 µm away, 5.35 ns of slew at sign-off. After its design-rule
repair the ECO now puts a ``sg13g2_buf_8`` at the driver's pin of every net
still over the slew or capacitance limit on sign-off's extraction: 12 nets
in a trial on the database of ``top-route-11``, and 15 in run
``top-route-12``.

3 Attempts left out
===================

.. list-table:: Attempts left out
   :header-rows: 1

   * - Attempt
     - Result
   * - Repeaters on every clock net that crossed the bank column, leading
       it round through the nearer free column, on the tree builder's tree
       (trial on the tree stage's database of ``top-route-11``)
     - 12 load groups, 36 repeaters. Placement estimates then followed the
       route, but the branches became later than the router's own detours:
       after padding, the engines' registers read 5.85 to 7.18 ns on
       global-route parasitics, and the fabric clock's, which were not
       padded, spread from 3.15 to 5.30 ns against 3.16 to 3.78 ns. Left
       out for the trunks of 2.1
   * - Padding again on global-route parasitics at the end of the tree
       stage, with each pad inserted on placement estimates
     - On the first version of the east trunks: 678 pads, and the top
       registers went from 4.57 to 6.08 ns (5% to 95%: 4.69 to 5.29 ns)
       to 5.10 to 6.28 ns (5.11 to 6.15 ns). A pad read about 0.02 ns on
       those parasitics, since its new nets have no route, so the padding
       overshot. Setup went from −2.621 to −2.768 ns, hold from −0.450 to
       −0.823 ns, and the stage took 1,357 s against 269 s. Left out
   * - East trunks fed from the east end of each gap, E-column registers
       and gap heads on one trunk
     - 1,051 pads on the sample clock, since the registers near the feed
       were up to 0.7 ns early and each of their leaves needed pads of its
       own. Replaced by the median feed and separate trunks of 2.1 (815
       pads)

4 Clock tree on the routes
==========================

The tree stage ends as before with its own global route and repair. A
global route of its result in a session of its own gives these arrivals of
the rising clock edge at the slow corner, against the same measurement of
``top-route-11``:

.. list-table:: Clock arrivals on global-route parasitics
   :header-rows: 1

   * - Sinks
     - ``top-route-11``
     - ``top-route-12``
   * - Engine 0 registers
     - 4.884 to 6.199 ns
     - 3.322 to 3.812 ns
   * - Engine 1 / 2 / 3 registers
     - 4.694 to 4.871 / 5.314 to 5.525 / 5.393 to 5.581 ns
     - 3.511 to 3.863 / 3.478 to 3.757 / 3.435 to 3.825 ns
   * - Top registers of the sample clock, 5% to 95%
     - 4.645 to 5.567 ns
     - 3.494 to 3.851 ns
   * - Top registers of the sample clock, all
     - 4.459 to 6.199 ns
     - 3.322 to 4.327 ns

The padding target fell from 4.377 to 3.545 ns on placement estimates,
since the east needs no delay chains. The sample clock has 754 pads and
the fabric clock 37.

The routing stage routes again from the start, after its antenna diodes,
and its global route does not match the tree stage's. Its report put
``u_config.shadow_seed[6]`` of the fabric clock at 5.67 ns, where the
separate route had 4.11 ns. The cause was not found. The final sign-off
extraction of the same branch gives up to 4.17 ns (section 5).

5 Results
=========

The routed top then went through the ECO stage twice. The first ECO left
21 clock nets over the Liberty fanout limit of 8, with up to 28 loads on
the east trunks' segments, and sign-off's electrical check failed on them.
The ECO now splits such clock nets (60 buffers); the second ECO on the
same routed database is run ``top-route-12``. Before the ECO, on
sign-off's extraction, setup was −1.481 ns and hold −0.133 ns. The ECO
changed 221 cells and rerouted 421 nets, and its route ended clean after
two antenna rounds.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``top-route-11``
     - ``top-route-12``
   * - Sign-off verdict of the top
     - FAIL: slack, clocks, electrical, routing, lvs, record
     - OPEN: clocks, electrical, record (28 checks pass)
   * - Worst setup or recovery, slow corner
     - −1.149 ns at 32 endpoints
     - +0.034 ns
   * - Worst hold, every corner and mode
     - +0.024 ns
     - +0.060 ns
   * - Slew, capacitance, fanout over the limit
     - 4, 8, 0 pins
     - 0, 1, 0 pins (first ECO: 3, 1, 21)
   * - Port-register skew, ``smp_clk`` / ``hclk``, slow corner
     - 0.587 / 0.981 ns
     - 0.549 / 0.969 ns
   * - Clock slew at typical
     - 89.7 ps
     - 333 ps at two pins (limit 150 ps)
   * - Routing and LVS
     - one Metal5 short
     - clean
   * - Flat timing, setup / hold (both modes, both corners)
     - −1.364 / −0.310 ns
     - −0.152 / +0.033 ns; boundary paths +0.714 / +0.115 ns
   * - Boundary skew, slow / fast corner
     - −0.500 to +1.854 / −0.226 to +0.918 ns
     - −0.550 to +0.454 / −0.241 to +0.211 ns
   * - Power, cell area, wire length
     - 224.4 mW, 532,653 µm², 3,595,646 µm
     - 227.8 mW, 535,970 µm², 3,664,800 µm
   * - Standby against full load (clock tree in standby)
     - 12.95% (18.4 mW)
     - 14.31% (21.5 mW), passes against 15%
   * - Partition and port budgets
     - all met
     - all met

Sign-off's lines of the open checks:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout12314/X 386.3 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/smp_clk: 0.54903 ns (at most 0.5), in_h[26]$_DFFE_PP_/CLK at 3.714, mean 3.165
    fail port_skew/func/slow_1p08V_125C/hclk: 0.96873 ns (at most 0.6), u_config.shadow_pause[7]$_DFFE_PN0P_/CLK at 4.174, mean 3.206
    fail slew/func/typ_1p20V_25C: 333.46 ps (at most 150), out3_v[4]$_DFF_PN0_/CLK; 2 of 3916 pins over

Closed by this pass: setup and hold of the top, routing and LVS, slew and
fanout, and hold in flat timing at both corners. The engines' registers
now arrive within the spread of the rest of the top. What stays open has
causes that the tree stage can address:

* The west spine's input registers (``in_h``, ``in_v``, ``in_valid``)
  arrive at 3.39 to 3.71 ns on extraction, against 2.85 to 3.35 ns for
  the engines and the east output registers. The west head carries six
  pads that its spine shares with the partitions' root gates and the row
  channels, so the spine's own registers cannot be padded apart.
* The fabric clock's registers in ``u_config`` reach 4.17 ns against a
  mean of 3.21 ns. They stand in the column west of the banks, on the
  builder's tree, whose branch there ran round the banks in the routing
  stage's route.
* The leaf of ``out3_v[4]`` also drives six ``u_snapshot`` registers of
  the column west of the banks, 310 to 514 µm away in height, because the
  channel trees group their registers along the channel only.
* ``fanout12314`` was placed by the ECO's design-rule repair, whose new
  nets have no extracted parasitics in that session.
* The flat setup misses are in engine 0's adder (``u_engine0.read_bank``
  to ``u_engine0.low_sum[30]``, −0.152 ns, a path of about 6.9 ns) and on
  the fabric clock from ``hwdata[2]`` to ``u_config.shadow_thresh[6]``
  (−0.087 ns). Sign-off's timing of the top passes the same endpoints
  (worst setup +0.034 ns). The two were not reconciled.

6 Not checked
=============

The trunk structure was judged on global-route parasitics of a separate
route and on the final extraction, not on the routing stage's own global
route, which disagreed with the separate one on the fabric clock. The
review cases F2 (clock gate enables) and F3 (standby power) were read from
sign-off's timing, which passes, and from ``make standby-power``, which
passes with less margin than before (14.31% against 15%), since the feed,
the spine and their pads run in standby. The pending rows' reasons were rewritten with the
figures of this run after its sign-off run, which had read the rows of
``top-route-11``; the rows' keys were the same, and the rows of slack,
routing and LVS had been removed before the run.
