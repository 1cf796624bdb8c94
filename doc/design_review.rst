==========================
KPB design review record
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each finding was worked through a concrete
case. The table below keeps each finding, its severity, the fix taken into the
specification, and the test or run that covers it. A run name refers to a
testbench run (``+test=NAME``) or to a flow or script run under runs/.

.. list-table:: Review findings
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Partition outline sized before scan and the clock tree: 53% grows to
       59 to 66%
     - critical
     - Outline from synthesized area × 1.35 plus SRAMs, over 0.53;
       utilization measured on the final database
     - ``make check-floorplan`` on every placed partition
   * - R2
     - The last window of an integration fails, no record comes, and the
       bank never swaps
     - major
     - Swap, strobe and interrupt at a fixed cycle, two windows after the
       integration's last window
     - ``test=kurtosis``, ``test=standby``
   * - R3
     - A gated partition loses its window count, and a gate closed while
       ``det_comb`` is high misses a post-guard
     - major
     - ``win_tag`` latched into each record, window in progress at wake-up
       fails, gate opens on ``det_comb``
     - ``test=standby``
   * - R4
     - Host readout slower than the shortest integration
     - major
     - Slot of at least 8 windows, one handshake per 64-bit word, overrun
       bit
     - ``test=ahb``
   * - R5
     - Record bus faster than the read-modify-write engine
     - major
     - At most one record word every two cycles
     - ``test=workload`` (bank contents word by word)
   * - R6
     - A change of D replays or skips samples
     - major
     - D from 16 to 255, refill as after reset, queue cleared, window fails,
       output gap specified
     - ``test=delay``
   * - R7
     - Toggle handshakes misfire on one domain's reset
     - major
     - Four-phase handshakes resting at 0 and far-reset copies
     - ``test=resets``
   * - R8
     - Shadow registers change while the apply copy reads them
     - major
     - Shadow writes wait for the apply acknowledge
     - ``test=ahb``
   * - R9
     - A blank that starts before the tracker has learned never ends
     - major
     - Blank limit with a programmable pause, counted in ``PAUSES``
     - ``test=guards``
   * - R10
     - A window of constant samples passes the kurtosis test
     - minor
     - A ≥ max(A_MIN, 1)
     - ``test=kurtosis``, kurtosis unit test
   * - R11
     - D of 0 reads and writes one address in one cycle
     - minor
     - D ranges from 16; out-of-range writes return ERROR
     - ``test=ahb``
   * - R12
     - ``NUM_LAGS`` chosen for size alone
     - minor
     - None needed: 3 to 7 lags are all function. The choice is recorded
     - First synthesis record in runs/
   * - R13
     - A bank clear at reuse cannot finish before the first record arrives
     - major
     - Written bit per slot, no clearing pass
     - ``test=kurtosis``

2 Second review
===============

A second reading of the plan and the requirements gave the cases below. They
were found by reasoning, and each was taken into the specification before the
RTL was written.

.. list-table:: Second review cases
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset of one domain falls during the apply copy, so the staging
       register takes a mixture of new, old and reset bits, for example an
       illegal D. Bank data captured on ``hclk`` has the same fault at a
       sample reset
     - major
     - Far-reset copies synchronized on both edges. Captured data is used
       only if the far copy is still deasserted three cycles after the
       capture, in both directions
     - ``test=resets``
   * - S2
     - Detection inhibited after every configuration change or wake-up lets
       pulses through unblanked
     - major
     - No warm-up inhibit. The tracker and the detector keep running through
       configuration changes, and the blank limit covers a wrong seed
     - ``test=guards``, ``test=delay``
   * - S3
     - The first AHB access after ``hresetn`` rises is lost but answered
       OKAY
     - major
     - ``hreadyout`` low until the synchronized reset is released, and the
       fabric keeps ``hready`` low until then
     - ``test=resets`` with ``hready`` driven apart from ``hreadyout``
   * - S4
     - The root clock gate closes before a sleeping partition has acted on a
       one-cycle ``det_comb``, so a stale blank appears at wake-up
     - major
     - The gate stays open for 4 cycles after ``det_comb`` falls
     - ``test=standby``
