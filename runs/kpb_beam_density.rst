==============================================
kpb_beam placement density at global routing
==============================================

1 Design state
==============

The placed partition holds 25,041 synthesized cells and the two SRAMs along
the north edge of a 2256 x 491.4 um core. Global placement ran at a target
density of 0.57, from a lower bound of 0.45 and ``PLACE_DENSITY_LB_ADDON``
of 0.20. The placed picture shows the logic packed into the middle of the
core, with sparse regions below the west SRAM and in the south-east corner.
This run judged whether that packing needs a lower target before detailed
routing.

2 Runs
======

The base placement was taken through the clock tree and global routing. A
second placement with ``PLACE_DENSITY_LB_ADDON`` of 0.05 (target 0.4875),
which spreads the logic evenly over the free core, was taken through the
same stages in a separate flow variant. The figures at global routing are
compared in the table below.

.. list-table:: Global routing of both placements
   :header-rows: 1

   * - Figure
     - Base (0.20)
     - Spread (0.05)
   * - Target density
     - 0.57
     - 0.4875
   * - Placer congestion, top 2% of tiles
     - 1.008
     - 1.016
   * - Global-route overflow
     - 0
     - 0
   * - Metal2 usage of derated capacity
     - 48.1%
     - 51.7%
   * - Metal3 usage of derated capacity
     - 45.7%
     - 49.5%
   * - Global-route wire length
     - 1,705,996 um
     - 1,788,847 um
   * - Worst setup slack after repair
     - -0.001 ns
     - +0.005 ns

The global router reported no overflow on any layer for the base placement,
so it wrote no congestion report::

  Metal2           89535         43034           48.06%             0 /  0 /  0
  Metal3          159020         72669           45.70%             0 /  0 /  0
  Total           721193        169267           23.47%             0 /  0 /  0

3 Detailed routing of the base placement
========================================

The base placement was routed in detail to confirm the judgment. The router
converged in six iterations, as listed below, in 8 min 52 s on 8 threads,
and the antenna check after routing found no violation.

.. list-table:: Detailed-route violations per iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 5294
     - 1259
     - 943
     - 1
     - 38
     - 0

Routed wire length was 1,234,782 um with 184,965 vias, on Metal2 to Metal5
only.

4 Decision
==========

The packing is not a routing problem. The base placement needs less wire and
less Metal2 and Metal3 than the spread one, has no overflow, and routes
clean with no antenna violation, so ``PLACE_DENSITY_LB_ADDON`` stays at
0.20. The spread variant was kept out of the main flow.

5 Not checked
=============

The spread placement was not routed in detail, and its timing was judged
only at global routing.
