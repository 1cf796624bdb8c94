=======================================
kpb_beam routed partition and sign-off
=======================================

1 Design
========

The beam partition is routed on Metal2 to Metal5 in a core of 2256 x 491.4
um, with the delay line and the record store along the north edge. Power is
carried by Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, and the supply pins are the TopMetal1 straps. The stages were run
with ``make beam-final NUM_CORES=8``. The last change of settings restarted
the chain at the clock tree, on a placement made with the same inputs.

2 Flow settings
===============

The settings after placement are listed below, by stage.

.. list-table:: Settings from the clock tree onwards
   :header-rows: 1

   * - Stage
     - Setting
     - Value
   * - Placement and global routing
     - Capacitance / slew repair margin
     - 40% / 20%
   * - Clock tree
     - Sink cluster size, buffer distance
     - 8, 100 um
   * - Clock tree
     - Hold uncertainty at SRAM clock pins (flow only)
     - 0.40 ns
   * - Clock tree and global routing
     - Wire capacitance, slow / fast corner
     - x 1.12 / x 0.88
   * - Clock tree and global routing
     - Setup / hold repair margin
     - 0.35 ns / 0.05 ns
   * - Global routing
     - Antenna diodes on input ports
     - 159
   * - Routing
     - Antenna repair rounds, global / detailed
     - 5 / 5
   * - Finishing
     - Fill cells
     - ``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``

3 Flow results
==============

Global routing ended with no overflow on any layer, and the detailed router
converged to no violation before and after its antenna repair, as the
reports below show::

  Metal2           89535         43422           48.50%             0 /  0 /  0
  Metal3          159020         73205           46.04%             0 /  0 /  0
  Total           721193        169954           23.57%             0 /  0 /  0

  detailed route: 5413, 1168, 1063, 17, 0; after antenna repair: 139, 13, 6, 0

The figures of the flow are given in the table below.

.. list-table:: Flow figures
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, global routing (slow, scaled)
     - +0.281 ns
   * - Worst setup slack, final report (nominal extraction)
     - +0.38 ns
   * - Global-route overflow
     - 0
   * - Detailed-route violations
     - 0
   * - Wire length, vias
     - 1,243,123 um, 187,441
   * - Antenna cells
     - 183 (159 on ports, 24 from repair)
   * - Timing repair buffers, clock buffers
     - 3433, 551
   * - Design area, utilization
     - 579,675 um2, 52%

The stages from synthesis to GDS take 21.5 min on 8 threads in all. Of
these, detailed routing took 11.4 min and global routing with its repair
4.0 min.

4 Sign-off
==========

Sign-off ran every check on this GDS and database. Timing at each corner in
mode ``func`` is listed below. The shift mode has over 25 ns of setup slack
and the same hold slack.

.. list-table:: Sign-off timing, mode func
   :header-rows: 1

   * - Corner
     - Worst setup
     - Worst hold
     - TNS
   * - slow_1p08V_125C
     - +0.340 ns
     - +0.249 ns
     - 0
   * - typ_1p20V_25C
     - +1.571 ns
     - +0.130 ns
     - 0
   * - fast_1p32V_m40C
     - +2.148 ns
     - +0.057 ns
     - 0

The other figures of sign-off are given in the table below. Of its 34
checks, 28 passed, five had nothing to judge (frozen, rebuilt, levels, goals,
faults), and ``record`` ended in an error (section 5).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - DRC markers (main and extra rules)
     - 0
   * - Router checker markers, opens, shorts
     - 0
   * - Placed cells, cell area
     - 28,657, 432,919 um2
   * - Utilization
     - 52.3%
   * - Power at the workload
     - 48.2 mW
   * - Static IR drop
     - 0.108% (1.30 mV)
   * - Clock latency, skew, slew
     - 1.719 ns, 0.185 ns, 62 ps

The worst setup path now runs from ``delay[4]$_DFF_PN0_`` to
``u_read_side.out_v[0]$_DFF_PN0_``. The decode paths of the kurtosis test,
which failed in the earlier runs, are no longer among the worst.

5 Open items and unchecked points
=================================

The check ``record`` ends in an error because ``runs/signoff.csv`` has no
row for the partition yet. It needs one run with ``--record``. The flow's
own IR report gives 1.59% on VDD and 1.57% on VSS, at 135 mW of vectorless
power with its own supply model, above the 1.5% budget of the partition.
Sign-off reads far less at its workload power, and its figure is the one
that counts, but the two were not reconciled. The routed timing views are
written from the nominal extraction at every corner, without the corner
scaling of section 2.
