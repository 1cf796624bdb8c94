=============================================
Top route 19: slew limit at the partition pins
=============================================

1 Runs
======

All runs used 8 threads, except the two checks of older layouts (4 and
3 threads).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - What ran
   * - ``views-limit-18``
     - The partition's routed views written by commit ac37763, whose input
       pins carry the standard cells' slew limit, read by ``signoff run
       signoff/kpb_top.toml --only electrical`` on the layout of run
       ``top-route-18``, in a copy of that run's build
   * - ``views-limit-14``
     - The same on the layout of release 1.4 (the build of run
       ``antenna-base``), with views written by that commit's flow plus the
       view change
   * - ``top-route-19``
     - The top of commit c45ffb6 in a clone whose build held the partition
       of run ``top-route-18`` (its database is unchanged by the view
       change): the partition's views again, then ``make top-final`` and
       ``make top-eco``, and ``--record`` of the top at commit 90d1c64
   * - ``release-1.5``
     - One ``make signoff`` of commit e095fff on the build of
       ``top-route-19``, with ``signoff run --release`` of each level
       beside it and then ``make views``, ``views-check``, ``pin-order``,
       ``budgets`` and ``budgets-doc``

The top's routed database before the ECO (``6_final.odb`` of the flow's
base variant) equals by SHA-256 that of a first build of commit ac37763,
whose routed views are the same; the ECO was not run on that first build.
The excerpts are in ``kpb_top_route19/``.

2 The check before the mend
===========================

The partition's timing views now give each input pin a ``max_transition``,
the least limit of the cells that the input drives: 2.5074 ns at every
corner in the routed views. With those views, sign-off's electrical check
sees the partition pins of the older layouts.

.. list-table:: Partition pins over the slew limit with the new views
   :header-rows: 1

   * - Layout
     - Pins over at slow (all pins)
     - Worst partition pin
     - Run
   * - ``top-route-18``
     - 186, of which 93 partition pins (94 before the view change)
     - ``u_beam3/cfg_k_hi[12]`` 4.912 ns; 154 pins over at typical and 94 at fast
     - ``views-limit-18``
   * - Release 1.4
     - 16, all partition pins (none before the view change)
     - ``u_beam3/cfg_thresh[6]`` 2.980 ns, then ``u_beam3/cfg_k_hi[10]``
       2.947 ns; 1 pin over at typical
     - ``views-limit-14``

Release 1.4 therefore reached 16 partition pins with more slew than the
cells behind them allow, which its sign-off did not check. The nets are
configuration fields from ``u_config`` into all four partitions.

3 The mend
==========

The top's flow reads the same views, so its repairs now see the limit at
the partition pins. In run ``top-route-19``:

- Placement repair inserted 3,973 buffers in 1,239 nets (3,946 in 1,215 in
  ``top-route-18``).
- The repair on global-route parasitics at the end of the clock tree stage
  found 378 slew and 237 capacitance misses and inserted 518 buffers in 416
  nets (274, 177, 330 and 296 in ``top-route-18``). Global routing had no
  overflow.
- The routed top before its ECO had 55 pins over at slow, 5 at typical and
  none at fast. Five were partition pins: ``u_beam0/cfg_seed[8]`` 3.605 ns,
  ``u_beam1/cfg_seed[8]`` 3.140 ns, ``u_beam1/cfg_post[0]`` 3.004 ns and
  ``cfg_n_min[4]`` of ``u_beam0`` and ``u_beam1`` (2.535 and 2.537 ns).
- The ECO buffered 18 long nets beside their drivers, among them
  ``cfg_seed[8]``, ``cfg_post[0]``, ``cfg_n_min[4]``, ``cfg_n_min[1]``,
  ``cfg_thresh[2]`` and ``cfg_k_lo[3]``, and its antenna rounds left no net
  over 90% of a limit after round 2.

After the ECO no pin is over the slew limit at any corner or mode. The
worst at slow is ``block_diode_271/A`` at 2.398 ns, the diode beside
``u_beam1/cfg_seed[15]``, which has the same figure and is the worst of the
partition input pins (read with OpenSTA on sign-off's slow extraction). The margin there is 0.109 ns.

4 Sign-off
==========

``--record`` gave setup +0.304 ns and hold +0.098 ns at the top, cell area
573,819 µm² and 229.34 mW, the figures that run ``release-1.5`` then met.
The top's synthesized netlist equals that of ``top-route-18`` but for the
checkout's path in its source attributes.

5 Release 1.5
=============

Run ``release-1.5`` is one ``make signoff`` of commit e095fff. It found
every build up to date by its content stamps and took 79 minutes on 8
threads, with the ``--release`` runs and the hand-off steps beside it.

.. list-table:: Results of run ``release-1.5``
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off, ``kpb_beam``
     - SIGNOFF PASS, 30 checks; setup +0.344 ns, hold +0.066 ns;
       ``--release`` SIGNOFF PASS
   * - Sign-off, ``kpb_top``
     - SIGNOFF PASS, 31 checks; setup +0.304 ns, hold +0.098 ns;
       ``--release`` SIGNOFF PASS
   * - Top electrical
     - no pin over the slew, capacitance or fanout limit at any corner
       or mode
   * - Flat timing, Liberty 0.1.3 / 0.1.4
     - setup +0.304 / +0.178 ns, hold +0.096 / +0.042 ns, boundary skew
       −0.210 to +0.175 ns
   * - Strict antenna check
     - no item at either level
   * - Standby power
     - 14.57% of full load (28.603 of 196.348 mW)
   * - Latency
     - decision 8 cycles, west to east 259 cycles, worst of four beams
   * - Scan shift, reset check, TopMetal2
     - 13 of 13 chains; no unknown control output; no TM2.bR violation
   * - Views check
     - VIEWS CHECK PASS, every model figure within 0.003 ns of flat timing
   * - Budgets
     - all met; least setup margin +0.485 ns at the AHB-Lite inputs
