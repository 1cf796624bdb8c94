==============================
kpb_top clock tree and routing
==============================

1 Design
========

The top ``kpb_top`` holds the four routed partitions ``u_beam0`` to
``u_beam3`` in one column at the west of a 3544 x 2215 um die, and eight
``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks in a column to the east of them.
The partitions enter by their routed views (Liberty per corner, abstract LEF
and GDS). The stages were run with ``make top-grt NUM_CORES=8``, starting from
synthesis, because the partition views changed. The run ends at global
routing: overflow is zero, but setup misses by 1.33 ns, so detailed routing
was stopped right after it started.

2 Flow settings
===============

The settings from placement onwards are listed below, by stage.

.. list-table:: Settings of the top
   :header-rows: 1

   * - Stage
     - Setting
     - Value
   * - Placement and global routing
     - Capacitance / slew repair margin
     - 40% / 50%
   * - Clock tree
     - Sink cluster size, buffer distance
     - 8, 100 um
   * - Clock tree
     - Partition insertion delay
     - from the views (tool default)
   * - Clock tree and global routing
     - Setup / hold repair margin
     - 0.35 ns / 0.05 ns
   * - Global routing
     - Signal layers
     - Metal2 to TopMetal1
   * - Global routing
     - Antenna diodes on input ports / at gates driven by partitions
     - 162 / 676
   * - Routing
     - Antenna repair rounds, global / detailed
     - 5 / 5
   * - Finishing
     - Fill cells
     - ``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``

The slew margin is wider than the partition's 20% because the diodes are
added after placement repair and load the long nets of the top.

3 Clock at the partition boundary
=================================

Each view gives the partition's own tree as a clock tree path of its
``smp_clk`` pin. After the tree, the top clocks each partition pin through
its root clock gate. The table below gives the arrival at the pin, the
insertion delay of the view and the clock arrival at the 326 top registers
that launch into or capture from each partition, at the slow corner
(propagated clock, placement parasitics, ``4_clock_boundary_slow.rpt``).

.. list-table:: Clock arrival at the boundary, slow corner (ns)
   :header-rows: 1

   * - Instance
     - Pin arrival
     - View insertion delay
     - Partition registers
     - Boundary registers
   * - ``u_beam0``
     - 2.656 to 2.935
     - 1.407 to 1.588
     - 4.06 to 4.52
     - 1.580 to 5.957
   * - ``u_beam1``
     - 2.491 to 2.753
     - 1.407 to 1.588
     - 3.90 to 4.34
     - 1.617 to 5.519
   * - ``u_beam2``
     - 2.575 to 2.846
     - 1.407 to 1.588
     - 3.98 to 4.43
     - 1.761 to 5.646
   * - ``u_beam3``
     - 2.739 to 3.028
     - 1.407 to 1.588
     - 4.15 to 4.62
     - 1.554 to 5.531

The skew of a boundary register against the partition's registers lies
between −3.061 and +1.894 ns at the slow corner, and between −1.486 and
+1.217 ns at the fast corner (view insertion 0.681 to 0.791 ns). The
partition's own registers therefore sit in the middle of the top's
registers, so the tree does allow for the view's latency. The spread is that
of the top's own tree, whose register branch is 17 to 18 buffers deep over
the die and has leaves up to 0.83 ns slow. This is far above the 0.3 ns of
residual skew that the port budgets assume, and it is not fixed by this run.

4 Global routing
================

4.1 Banks crossed by upright nets
---------------------------------

The first global route (layers Metal2 to Metal5) did not converge. After 25
extra rounds, 5363 cells still overflowed by 10,493 tracks, and 5004 of
them had no capacity at all. Of these, 4381 lay over the banks, with upright
wires. The banks block Metal2 and Metal4, which are the only upright layers
below TopMetal1, so every net between two bank rows (clock gate enables,
read data, tie cells on the far side of a bank) must pass either the 100 um
spine or the east region, and the router crossed the banks instead::

  violation type: Vertical congestion
    comment: capacity:0 usage:1 overflow:1
    bbox = (3204.0000, 741.6000) - (3211.2000, 748.8000) on Layer -

The run was stopped. As a diagnosis, TopMetal1 was opened to signals for
the next runs (its core straps leave about 31 upright tracks per 75.6 um),
and ``flow/kpb_top/grt.tcl`` sets the layer range again before global
routing, because the range kept in the database is the one of the
floorplan. The specification limits signals to Metal1 to Metal5, so these
runs cannot be signed off, and the committed settings keep Metal5 as the
top signal layer. The cure has to come from the floorplan: upright tracks
between the bank rows that do not cross a bank, and the east-side nets
placed so that they need none.

4.2 Ports below the partition column
------------------------------------

With TopMetal1 the crossings of the banks disappeared within five rounds.
The rest ran over ``u_beam3``, whose abstract blocks every layer. The test
ports on the south edge (``scan_in[4]`` to ``scan_in[6]``, ``scan_out[4]``,
and the test broadcasts) lie below the partition, and their port buffers
are placed in the channel north of it, so each net detours along the 20 um
strip below the partition. The router found those detours in its last
rounds.

The overflow per run is given in the table below.

.. list-table:: Global-route overflow
   :header-rows: 1

   * - Run
     - Layers
     - Round
     - Overflowing cells
     - Overflow
   * - 1
     - Metal2 to Metal5
     - 25
     - 5363
     - 10,493
   * - 2
     - Metal2 to TopMetal1
     - 5 / 10 / 15 / 20 / 25
     - 3285 / 1027 / 685 / 543 / 23
     - 3340 / 1072 / 690 / 546 / 24
   * - 3
     - Metal2 to TopMetal1
     - 29 (converged)
     - 0
     - 0

Run 2 was stopped at round 25 while it was still converging, and run 3
repeated it to the end. The final usage is given below::

  Metal2          222660         67874           30.48%             0 /  0 /  0
  Metal3          389027        152124           39.10%             0 /  0 /  0
  Metal4          546117         99252           18.17%             0 /  0 /  0
  Metal5          725554        170952           23.56%             0 /  0 /  0
  TopMetal1       182104         26395           14.49%             0 /  0 /  0
  Total          2065462        516597           25.01%             0 /  0 /  0

The test ports belong under the east spine and the east region instead,
where the partition pins and the banks are reached without a detour. That
change to ``pins.tcl`` restarts the flow at the floorplan and was not made
in this run.

5 Timing
========

Setup and hold from the flow's reports at each stage are given in the table
below. Figures are the worst over the slow and fast corners, with the
corner wire scaling of the partition (x 1.12 slow, x 0.88 fast).

.. list-table:: Top timing by stage
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - Detailed placement (ideal clock)
     - −0.05
     - −0.18
     - not repaired
   * - Clock tree, before repair
     - −2.51
     - −277.87
     - not read
   * - Clock tree, after repair
     - −0.847
     - not read
     - +0.051
   * - Global routing, before repair
     - −2.099
     - −285.6
     - not read
   * - Global routing, after repair
     - −1.33
     - −325.44
     - 2 endpoints

After the tree, the worst path runs from the port ``smp_rst_n`` through the
test bypass of the reset synchronizer to the reset pins of about 1000
registers (815 endpoints, for example ``u_config.applied[106]``). Its input
delay counts from the mean clock arrival (4.43 ns), so the 7.352 ns bound
leaves under 3 ns for a die-wide fanout. Sign-off's mode ``func`` holds the
bypass off, and this path is timed only in the flow's own mode. At global
routing the worst endpoint is ``u_engine2.low_sum[24]``, in the
read-modify-write engine of a bank row, with 943 violating endpoints. After
the tree its path had +0.13 ns at the slow corner on placement estimates,
with the engine's gated clock reaching the launching flop 0.48 ns after the
capturing one. Repair at global routing stopped at −1.288 ns on it::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  setup violation count 508
  hold violation count 2

The flow's clock report shows the spread of section 3::

  Clock smp_clk
     5.64 source latency in_valid[3]$_DFF_PN0_/CLK ^
    -1.52 target latency u_gate_control.u_gate_beam3.u_cell/CLK ^
     4.27 setup skew

Each corner read alone on the routed estimate, without the corner scaling,
gives the figures in the table below.

.. list-table:: Global routing by corner, unscaled
   :header-rows: 1

   * - Corner
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - slow
     - −0.964
     - −141.39
     - +0.102
   * - fast
     - +2.755
     - 0
     - −0.092

The fast hold misses are on ``hresp`` and ``hreadyout`` (−0.092 ns) and on
three ``u_engine2.rec_q_data`` inputs (down to −0.049 ns).

6 Figures and runtimes
======================

The figures of the run are given in the table below.

.. list-table:: Flow figures at global routing
   :header-rows: 1

   * - Figure
     - Value
   * - Global-route overflow
     - 0
   * - Global-route wire length
     - 4,355,092 um
   * - Antenna diodes from repair at global routing
     - 115 (202 violations before)
   * - Design area, utilization (cells and macros over the core)
     - 5,934,900 um2, 78%
   * - Detailed-route violations
     - not run

The stage times on 8 threads are given in the table below.

.. list-table:: Stage runtimes
   :header-rows: 1

   * - Stage
     - Time
   * - Global placement
     - 1:03
   * - Placement repair
     - 1:41
   * - Detailed placement
     - 0:33
   * - Clock tree and repair
     - 2:12
   * - Global routing, repair and antenna repair
     - 12:52

Global routing took 4:18 of its 12:52 to converge, 1:35 for design repair
and 5:15 for timing repair.

7 Open items and unchecked points
=================================

Detailed routing, fill, the GDS and the routed picture were not reached, so
there is no DRC count. The picture ``kpb_top_grt.png`` is of the global-route
database. The items below remain open.


* The top's tree spreads by about 4.4 ns at the slow corner. The boundary
  skew of section 3 exceeds the 0.3 ns of the port budgets. This and the
  engine's adder path must be closed before detailed routing.
* TopMetal1 has no value in the platform's RC file, so its estimate falls
  back to the technology LEF. The corner scaling does not apply to it.
* The south test ports of section 4.2 remain under the partition column.
* The layer range at placement is still Metal2 to Metal5, so the placer's
  congestion estimate did not see TopMetal1.
* Sign-off was not run on the top.
