==================
Partition outline
==================

The first partition outline (run ``beam-place-a``) put the two SRAMs side by
side along the north edge and took the height from the area: 1527 × 767 µm.
Four such rows, the spines and the banks then gave a 1.6:1 die of
5310 × 3319 µm (``top-place-a``, log line ``content width 2492.00``), so
2.8 mm of the die's width east of the banks held nothing.

The partition's shape now follows from the die. With the partition die
w × h of fixed area, the top's die is w + 1234.8 µm wide and 4h + 157.8 µm
high, and w + 1234.8 = 1.6 · (4h + 157.8) is solved for h in the floorplan
script. Run ``beam-place-b`` gave a core of 2256 × 491.4 µm and
``top-place-b`` a die of 3544 × 2215 µm with the content across its width.

.. list-table:: Outline before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition core (µm)
     - 1527 × 767
     - 2256 × 491
   * - Top die (µm)
     - 5310 × 3319
     - 3544 × 2215
   * - Top die area (mm²)
     - 17.6
     - 7.85
   * - Partition utilization placed
     - 48.6%
     - 48.9%

The picture ``beam_place_b.png`` shows the placed partition. The cells
crowd the middle of the rows and leave the west and east ends of the lower
rows thin, because the placer's target density is 0.20 above the
utilization. Whether that costs routing is judged at global route.
