==================
KPB verification
==================

1 Testbench
===========

The self-checking testbench ``kpb_tb`` drives ``kpb_top`` at its ports only.
A reference model in Python writes each case: the register writes, the
stimulus parameters, and the expected blank intervals, decisions, bank words
and counters. The testbench regenerates the west samples bit for bit from the
same generator, and checks every east sample and flag in every cycle, every
bank word that it reads back, every counter snapshot and every AHB response.

The runs are listed below. All of them pass on the RTL.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - Four beams valid every cycle at D = 255, pulses, one integration at
       ``SLOT_WINDOWS`` = 8 read back word by word before the next swap.
       Prints throughput, decision latency and latency
   * - ``guards``
     - Pre-guard at D − 8 and clamped above it, post-guard 255, merges,
       queue overflow, blank limit and pause, background driven to 0,
       standby then a stronger background
   * - ``kurtosis``
     - Constant, saturated, sparse and spiky windows, narrow bounds,
       ``A_MIN`` and ``N_MIN`` limits, beam mask, carries of every
       accumulator segment, full-scale samples
   * - ``resets``
     - Each reset alone and both together at 80 ns, swept through the
       apply, snapshot and bank read handshakes, an access in the first
       cycle after each reset, a reset during the apply copy
   * - ``ahb``
     - Reset values, every register, ranges, narrow writes, unmapped and
       read-only addresses, bursts, IDLE and BUSY, ``INT_STATUS`` race,
       shadow writes in each cycle of the apply handshake
   * - ``standby``
     - Beams gated through about 1, 3 and 5 windows, wake-up by
       ``det_comb``, a one-cycle ``det_comb`` on a sleeping beam, three
       swaps, ``OVERRUN``, written bits of a reused bank, a sample reset in
       the cycle of a strobe
   * - ``delay``
     - D changed up and down while running, ``ALPHA`` changes, combiner
       minimum, a pulse right after each change
   * - ``testmode``
     - ``test_mode`` high: gates open, synchronizers bypassed

2 Mutants
=========

The sign-off tool's mutation check catches 30 of the 30 mutants drawn over
all modules and 18 of the 20 drawn in control logic, and proves one more
equivalent. The two survivors change no output, for the reasons below. Neither
argument was checked with a formal tool.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Reason it changes no output
   * - Record store: ``load && closed_ok`` stuck at 1, so the write tag
       follows the closed window's tag every cycle
     - The two tags differ only after an incomplete window closes, and then
       the pending record is cleared in the same cycle, so nothing is
       released with the wrong tag. The next complete window's test reloads
       both tags, and a tag changes only at a window start, which never
       overlaps a test or a record write.
   * - Kurtosis engine: multiplier valid stuck at 1
     - The valid bit is low only for the idle instruction, which clears the
       accumulator and emits no result, and the first instruction of every
       test clears the accumulator again. Tests start at least 256 cycles
       apart, and the pipeline is flushed while the gate is open in reset.

3 Faults found
==============

The testbench and its directed checks found the faults below in the RTL.
Each was fixed at its cause, and the check that found it stays in its run.

.. list-table:: Faults found by the testbench
   :header-rows: 1

   * - Fault
     - Found by
     - Fix
   * - The window count N included invalid samples, so windows with gaps
       in their valid samples failed the kurtosis test
     - ``test=workload``, ``guards``, ``kurtosis``, ``standby`` (bank
       headers and release counts)
     - The window sums count a sample as unblanked only when it is also
       valid
   * - A lone valid sample reaching a beam in standby stayed in the input
       stage, because the root gate closed before the partition's ``busy``
       rose
     - ``test=standby``, directed probes of the east outputs
     - The root gate also opens in the cycle after the west input register
       held a valid sample
