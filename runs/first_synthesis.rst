==================
First synthesis
==================

Both levels were synthesized flat with the flow's settings (area mapping
script, mapping buffers removed and left out of the count) in runs
``beam-place-a`` and ``top-place-a``. The partition came to 25,352 cells at
five lags and the top to 13,817, so the whole block held 115,225 cells
against the estimate of 82,000. The cell area of a partition, 351,244 µm²,
was close to the planned 342,000 µm², because the exact moment and kurtosis
datapaths use many small cells.

The cross-correlator's lag count is the sizing parameter. Each pair of lags
costs about 1,800 cells in a partition, so three lags bring the total nearest
82,000, and ``NUM_LAGS`` was set to 3. The testbench cases were generated
again for three lags, all eight runs passed, and a five-lag partition run
against them failed the workload run, as it must.

.. list-table:: Cells before and after
   :header-rows: 1

   * - Run
     - Lags
     - Partition cells
     - Top cells
     - Total
   * - ``beam-place-a``, ``top-place-a``
     - 5
     - 25,352
     - 13,817
     - 115,225
   * - ``beam-place-b``, ``top-place-c``
     - 3
     - 23,522
     - 14,183
     - 108,271

The top's count in ``top-place-c`` includes the pipeline registers that were
added to its read-modify-write adder (see ``top_placement.rst``).
