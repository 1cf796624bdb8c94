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
The bus drives ``hready`` from a default slave while no transfer of this
slave is in its data phase, as a standard AHB-Lite interconnect does, and
every run checks that ``hreadyout`` is high and ``hresp`` low while
``hresetn`` is low and 0.5 ns after its release.

The runs are listed below.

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
       standby then a stronger background, four single-cycle runs in a
       row, a single-cycle run that ends one sample past the queued end
       after POST drops, a run of ``det_comb`` that starts at W + 1 while
       POST falls from 200 to 40 at W, whose interval must keep the end of
       its first detection, and a single-cycle run at W + 2 as POST falls
       from 60 to 20, which reaches back into a queued interval with
       ``PRE`` 100 and must extend it to its own end
   * - ``kurtosis``
     - Constant, saturated, sparse and spiky windows, narrow bounds,
       ``A_MIN`` and ``N_MIN`` limits, beam mask, carries of every
       accumulator segment, full-scale samples, rare gaps in released
       windows, small-signal windows with A from 2^14 to 2^19 against
       several ``A_MIN``, noiseless windows of alternating ±16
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
     - ``test_mode`` high: gates open, synchronizers bypassed. Writes of
       ``INT_ENABLE`` with their address phase at the first and the second
       ``hclk`` edge after ``hresetn`` rises must end OKAY and take effect,
       since the slave refuses nothing in ``test_mode``
   * - ``startup``
     - ``THRESH`` 150 and ``COMBINE`` 0x23 on reset values. Beams 2 and 3
       have no valid sample from the reset on, so their clocks stay
       stopped. Spikes on beams 0 and 1, 14 cycles apart, give a
       two-cycle ``det_comb``, and beams 2 and 3 turn valid 22 cycles
       after the first spike, inside the post-guard. Every valid sample of
       the interval must be blanked on every beam
   * - ``firstaccess``
     - ``hresetn`` low for 100 ns and released 1, 7, 13 and 19 ns after an
       ``hclk`` edge, each followed by a 32-bit write of ``INT_ENABLE``
       whose address phase is at the first edge that samples ``hresetn``
       high. The write must complete with effect or end in the two-cycle
       ERROR without one, which a read back tells apart. Then 16 such
       writes, at the first or the second edge, are refused, and
       ``hresetn`` falls again 1, 7, 13 or 19 ns into the first or the
       second cycle of the ERROR and stays low for at least 80 ns. The
       refusal must be under way as ``hresetn`` falls, and from then on
       ``hreadyout`` must be high and ``hresp`` low, sampled 0.5 ns after
       the fall, 0.5 ns either side of every edge in reset, at the release
       and before each of the first two or four edges after it. The first
       transfer after them must read ``INT_ENABLE`` at its reset value, and
       a later write of it must take effect. A slave whose refusal flops are
       not masked by the port fails this half with 40 errors
   * - ``bankswap``
     - The high half of beam 2 word 40 is fetched after one swap and read
       first again after the next. The second read must wait for a fetch
       and return the new readout bank's half, which differs from the
       previous integration's. At the third and the fourth swap a fetch of
       the low half of beam 1 word 40 is in flight when the swap reaches
       the fabric, taken by the sample domain 7 cycles before the third
       swap and 3 cycles after the fourth. It may return either bank's
       half and keeps nothing, so the high half of word 40 and, at the
       fourth swap, the low half of word 41 must each wait for a new fetch
       and return the new readout bank's values
   * - ``seed``
     - ``SEED`` 0xFFFF, then ``SEED`` 0x4000 with ``ALPHA`` 9, applied on
       running beams. A pulse 20 cycles after the window start that applies
       each must stay below the threshold, and the same pulse 2000 cycles
       later must be detected. D 60, ``POST`` 250 and ``COMBINE`` 0x2F are
       then applied while beam 3 is stopped, and a single-cycle ``det_comb``
       400 cycles later wakes it. Its samples return 20 cycles after the
       detection and must be blanked up to the new post-guard. Beam 2 is
       stopped over the start of window 38 and valid again 8 cycles later,
       so window 38 is incomplete and window 39 must not be released

The bench takes its throughput and latency figures from beam 0 alone. The
gate-level latency check wraps it and measures every beam (section 4).
The ``ahb`` case reads one bank word before the first swap, while the
readout bank is still the active one. It reads a word of slot 15, which no
record reaches in that part, because a word of slot 0 passed only as long as
the register reads before it took no wait state.

The read-modify-write engine also has a unit testbench of its own
(``tests/unit/rmw_engine_tb.sv``, run by ``make unit-tests``), which checks
it against a model of its two banks with records at the fastest rate, host
pair reads with waited grants, the host word and valid at 0 outside their
cycle, and a pair read whose even word is granted in the cycle of a bank
clear (review case H3 of the sixth review). It was seen to fail on copies of
the engine with the high half's carry dropped, the host word left set, a
written bit taken per word and a grant that ignores the engine's writes. Two
outcomes outside the engine's contract were found by it and are not checked.
A pair read of the bank that the engine is writing, whose even word is
granted before the slot's first record sets its written bit and whose odd
word after it, returns 0 for the odd word. The host reads only the readout
bank, which no record reaches once it is the readout bank. Records into one
slot a few cycles apart are written rather than added, because the written
bit is read with the first word, and the plan spaces the records of one beam
at least one window apart.

The partition has a testbench of its own (``tests/beam/kpb_beam_tb.sv``, run
by ``tests/beam/run.sh``), which lints ``kpb_beam`` and drives it at its
ports. Its smoke run, at three lags, streams noise with pulses and a window
of kurtosis 1, idles until ``busy`` falls and checks that the clock stops,
then wakes the partition and changes D, ``ALPHA`` and ``THRESH``. It checks
``det_out`` against S16, ``THRESH`` and BG, every read-side sample and flag,
the refill gaps, every record word and its release, and the status counters.

The directed cases drive the partition behind a model of the top's root
clock gate with all of its terms, or on a free clock, and compare every
read-side sample in every cycle with the output expected on a clock that
never stops. A case also fails when the partition is stopped with a sample
due, when ``busy`` is low during a blank-limit pause, and, for a gated case,
when the partition was not stopped at the cycle that the case needs. The
cases are listed below with the fault that each is seen to fail on. The
smoke run and every case pass on the RTL.

.. list-table:: Partition directed cases
   :header-rows: 1

   * - Case
     - Content
     - Seen to fail on
   * - ``reach_back``
     - D 250, ``PRE`` and ``POST`` 0, no blank limit. Two intervals are
       queued, ``PRE`` 113 is applied, and a third detection gives an
       interval that reaches back over the head. Samples 796 to 1036 must be
       blanked
     - A merge that gives a later interval the run's earlier start: samples
       997 to 1036 unblanked, 40 in all
   * - ``gated_start_one``, ``gated_start_two``
     - Reset values, clock stopped from the reset on, a ``det_comb`` of one
       or two cycles, valid samples from 30 cycles later. The interval from
       the detection less ``PRE`` to its end plus ``POST`` must be blanked
     - A start-up that waits for the first edges after the reset: 94 and
       95 valid samples unblanked
   * - ``post_lowered``
     - D 16 to 255 and ``POST`` 219 to 43 at one window start, under a run
       of ``det_comb`` that goes on across it. Samples up to 812 (769 + 43)
       must be blanked
     - A queue clear that keeps the last interval's end: sample 812
       unblanked
   * - ``post_lowered_short``
     - As ``post_lowered`` with D 100 to 99 and ``POST`` 100 to 10
     - The same: sample 779 unblanked
   * - ``pause_standby``
     - ``BLANK_MAX`` 50, ``PAUSE`` 200. An interval on idle samples reaches
       the limit at its last sample, so a pause starts, and the clock stops.
       Valid samples then resume with 300 cycles of ``det_comb``. The whole
       pulse must be blanked
     - ``busy`` without a pause term: 152 errors, ``busy`` low in pause
       cycles and the pulse partly unblanked
   * - ``seed_running``
     - ``SEED`` 16, 1024 and 8 with ``ALPHA`` 4 applied on a running
       partition, each followed by a burst with no valid sample between.
       ``det_out`` is checked around each burst against BG equal to the
       applied ``SEED``
     - A seed loaded only at reset: ``det_out`` differs after each applied
       ``SEED``
   * - ``seed_stopped``
     - ``SEED`` 16 applied while the clock is stopped, then a burst, checked
       as in ``seed_running``
     - The same
   * - ``queue_full``
     - D 250, ``PRE`` 2, ``POST`` 1, no blank limit. Four runs of two cycles
       fill the queue, then a fifth and a single-cycle sixth join none and
       are merged into the last interval. Samples 424 to 447 must be
       blanked, the gaps between the runs included, and a later run that
       finds the queue drained is queued alone
     - A full queue that ends the merged interval at its old end: samples
       439 to 447 unblanked. A full queue that pushes: 30 samples
       unblanked
   * - ``delay_stopped``
     - ``BLANK_MAX`` 40, ``PAUSE`` 10. D 100 to 40 applied while the clock
       is stopped, with no valid sample for 470 cycles. The gate must stay
       open for the 40 edges of the refill, and valid samples from cycle
       1001, a D of 60 applied while running and a run of 60 cycles of
       ``det_comb`` must then match a clock that never stops
     - A refill without a ``busy`` term: stopped at 37 refill edges
   * - ``delay_stopped_early``
     - As ``delay_stopped`` with valid samples from cycle W + 2, the first
       sample that the refill passes
     - Not run against a fault

2 Mutants
=========

2.1 Top level
-------------

The sign-off tool's mutation check catches 28 of the 30 mutants drawn over
all modules, and proves one more equivalent, and 17 of the 20 drawn in
control logic, with one more proved equivalent. These figures are from the
RTL of commit 4d267e6 with the testbench of section 1. The sign-off runs
of release 1.3 (run ``release-1.3``) and release 1.4 (run ``release-1.4``)
give the same, and the mutants that survive are the same five. The top's draw
depends on its RTL, so they must be taken again whenever ``kpb_top.sv`` or
another module of the top changes. On the RTL of commit 098798b the
testbench without the two cases below was reported at 27 of 30 and 16 of
20.

The cases that catch the new mutants are listed below. Each fails on a copy
of the RTL with its mutant and passes on the RTL.

.. list-table:: Top mutants caught by new cases
   :header-rows: 1

   * - Mutant
     - Case
   * - Configuration: ``staged`` stuck at 0 in ``cfg_update``, so the root
       gates do not open in cycles W + 1 to W + 3 after an apply
     - ``seed``, D, ``POST`` and ``COMBINE`` applied on stopped beam 3. The
       beam takes them only when a later ``det_comb`` wakes it, and its
       returning samples are left unblanked (40 east errors)
   * - ``u_beam3`` guard queue: ``push`` stuck at 0 as the condition of the
       ``last_end`` load
     - ``guards``, a run that starts at W + 1 as POST falls from 200 to 40.
       Its first extend takes the stale end of an earlier interval, and the
       interval ends with the new POST (40 east errors)

Two survivors lie in the engine, one in the gate control and two in
partition modules. The engine's unit testbench takes the better tests for
the engine mutants: it fails on copies of the engine with each of them
(section 1). The kurtosis unit testbench (``tests/unit/kurtosis_tb.sv``)
does the same for the kurtosis mutant. The gate control survivor and the
record store survivor are proved equivalent (section 2.3), proofs that the
mutation check does not read.

.. list-table:: Surviving top mutants
   :header-rows: 1

   * - Mutant
     - Status
   * - ``u_engine2``: ``!phase`` stuck at 1 in ``issue``, so a queued word is
       read in any cycle
     - Alive in the sign-off testbench, whose record bus sends a record's
       words exactly two cycles apart, so reads and writes still alternate.
       Words further apart let a read meet an earlier word's write on one
       bank. The engine unit test sends words 2 to 6 cycles apart and
       catches it
   * - ``u_engine2``: ``low_valid`` never reset
     - Alive in the sign-off testbench, in which no sample reset lets the
       stale write reach a word that it reads back. A reset with a word in
       the low-add stage lets a stale write reach the bank after the reset.
       The engine unit test resets in every stage and catches it
   * - ``u_gate_control``: ``update_history`` never reset
     - Proved equivalent (proof ``gate_control_history_reset``). The
       history is loaded from ``cfg_update``, which is 0 in reset, at every
       edge of a reset, and the release flops hold every gate open until
       the reset ends.
   * - ``u_beam2``, record store: ``load && closed_ok`` stuck at 1 in the
       load of ``write_tag``, so the write tag follows the closed window's
       tag every cycle
     - Proved equivalent (proof ``record_store_write_tag``). The closed
       window's tag changes only with ``closed``, one cycle after a window
       start. The next start comes at least 249 cycles after the load of a
       complete window, and ``busy`` keeps the clock running from the
       closing start to the end of the test. The tag is read only by the 16 record writes
       after that load and by the test result at most 151 cycles later, so
       it always equals the tag taken at the load. A tag that differs after
       an incomplete window reaches only a pending record that is cleared in
       the same cycle.
   * - ``u_beam1``, kurtosis engine: multiplier valid stuck at 1
     - Alive in the sign-off testbench, in which tests start at least 256
       cycles apart. A restart within a running test emits a limb of the old
       test into the new one. The kurtosis unit test restarts one test in
       50 after 0 to 60 cycles and fails on a copy of the engine with the
       mutant (1 to 3 wrong results in 8000 vectors on each of five seeds),
       and passes on it with the restarts taken out.

2.2 Partition
-------------

The mutation check of ``kpb_beam`` draws its mutants from the partition RTL
and runs them as ``dut.u_beam0`` in the same testbench. It catches 27 of the
30 mutants drawn over all modules and 18 of the 20 drawn in control logic,
and proves two more equivalent. These figures are from the RTL of commit
4d267e6 with the testbench of section 1, and runs ``release-1.3`` and
``release-1.4`` give the same. The counts without and with the
single-cycle run at W + 2 of ``guards`` are given below.

.. list-table:: Partition mutants caught
   :header-rows: 1

   * - Draw
     - Without
     - With
     - Required
   * - All modules
     - 26 of 30
     - 27 of 30
     - 26
   * - Control logic
     - 18 of 20
     - 18 of 20
     - 14

The cases that catch mutants of earlier draws and of this one are listed
in the next table.

.. list-table:: Partition mutants caught by directed cases
   :header-rows: 1

   * - Mutant
     - Case
   * - Window sums: bit 2 of the N_valid count inverted
     - ``kurtosis``, rare gaps in released windows of slot 7, read back
       from the bank
   * - Guard queue: run end compare with ``last_end[0]`` inverted
     - ``guards``, a single-cycle run that ends exactly one sample past the
       queued end, once for each parity of that end
   * - Guard queue: one slot never loaded by a push
     - ``guards``, four single-cycle runs in a row, each pushed without a
       following extend
   * - Kurtosis engine: the ``D_A0`` destination code of the A limb check
       and of the A register file both altered
     - ``kurtosis``, small-signal windows with A between 2^14 and 2^19 and
       ``A_MIN`` of 0, 16384, 24000 and 65535, checked by the counters
   * - Kurtosis engine: the ``D_C1``, ``D_C2`` arm of the C limb check never
       taken
     - ``kurtosis``, noiseless windows of +16 and −16 in turn, whose C of
       2^34 has only its middle limbs set
   * - Guard queue: ``run_valid`` stuck at 1 in ``!run_valid`` of
       ``run_later``, so a new run takes its own end only when the
       candidate end rose from the cycle before
     - ``guards``, a single-cycle run at W + 2, the first cycle of a POST
       lowered from 60 to 20, whose interval reaches back into a queued one
       and ends 38 samples past it. The merged interval keeps the queued end
       (40 east errors)

The five survivors are listed below with their status. One is proved
equivalent by the proofs of section 2.3, under the reset rule of the
specification. Two more are thought to change no output, a reason that
comes from reading the RTL and that no formal tool has confirmed. One is
caught by a directed case of the partition testbench, and the last changes
an output only in a way that the reference model leaves open, so no case
can give an expected value for it.

.. list-table:: Surviving partition mutants
   :header-rows: 1

   * - Mutant
     - Status
   * - ``v_square`` of the detector without reset
     - Proved equivalent (proof ``detector_square_reset``). The root gates
       stay open while the synchronized reset is asserted, and the input
       stage is reset, so the square is loaded with 0 at the first edge of
       any reset of at least 80 ns.
   * - ``test_start`` of the record store without reset
     - Alive, not proved. It is loaded from ``load`` and ``closed_ok``,
       which are reset, at every edge during reset, so the reasoning of the
       detector proof applies. The proof ``record_store_start_reset`` was
       written for it and did not finish (section 2.3).
   * - Bit 2 of the next value of ``test_n_min`` inverted, so that the bit
       toggles every cycle after each window start
     - Alive, not proved. ``N_MIN`` is read once per test, when the test
       ends, and the test ends a fixed, even number of cycles after the
       window start that loaded the bound. The root gate stays open over
       that span because a pending record or a running test holds ``busy``,
       so the bit is always back at its loaded value when it is read. The
       proof ``beam_n_min_bit`` was written for it and did not finish.
   * - ``side_busy`` stuck at 0 in ``busy_next``, so a blank-limit pause
       does not hold ``busy``
     - Alive in the sign-off testbench, in which no pause runs on idle
       samples with the rest of the partition idle. The partition case
       ``pause_standby`` fails on a copy of the RTL with the mutant (95
       valid samples unblanked, ``busy`` low in 2 pause cycles).
   * - Window frame: ``closed`` stuck at 0 in ``frame_busy``
     - Alive, not testable against the model. The term holds ``busy`` for
       the cycle after a complete window closes, and it matters only when
       the last valid sample leaves the delay line in exactly that cycle,
       with the guards and the record store idle. The mutant then lets
       ``busy`` fall, which marks the next window incomplete, and the root
       gate can stop the partition with the closed window still waiting for
       its test. Its decision and counter update follow at the next wake-up.
       The model treats completeness and the decision near a fall of
       ``busy`` as open over several cycles, and its counter ranges accept
       both timings.

2.3 Equivalence proofs
----------------------

``make mutant-proofs`` runs ``tests/formal/mutant_proofs.py``, which proves
that a surviving mutant changes no output of the module that contains it.
Each proof builds a miter of the module's RTL against a copy that carries
the mutant, written at run time by exact text edits of the RTL files, each
of which must match once. A lost reset is written as a register in a
process of its own with no reset, which is how the mutation check applies
it. Both sides start from zeros, except the register that loses its reset,
which starts from any value. The SRAM macros are cut out, so that both sides
read the same free data, and the miter also compares every pin that each
side drives into a macro. The miter is proved with SBY, engine ``abc pdr``,
with z3 for the traces. The root clock gate cells are cut out in the same
way, so the miter compares the enable that each side drives into them. A
harness around the miter holds the assumptions,
and they apply to both sides. The write tag proof cuts out the kurtosis
engine in the same way, so that both sides read the same free ``done`` and
``pass``, and the harness bounds when ``done`` can come. A proof of the whole partition for the
detector mutant was stopped after 30 minutes without a result, so the reset
proofs take the module alone and assume at its inputs what the partition
guarantees there. The mutation check does not read these proofs, and its
figures in sections 2.1 and 2.2 are unchanged by them.

``make mutant-proofs-selftest`` runs each proof with its assumption taken
out, and passes only when every proof then fails. The proofs and their
results are listed below.

.. list-table:: Equivalence proofs
   :header-rows: 1

   * - Proof
     - Assumptions
     - Result
     - Without the assumption
   * - ``detector_square_reset``
     - Every reset spans at least 11 clock edges (80 ns), and the trace
       starts in reset. ``stage_v`` and ``stage_h`` are 0 while the reset
       is asserted, because the input stage of ``kpb_beam`` is cleared by
       the same reset. The clock toggles at every solver step
     - Proved, in about 9 minutes
     - Fails in 2 s: with no edge in reset, the start value of the square
       reaches ``det_out`` four steps after the start
   * - ``gate_control_history_reset``
     - Every reset spans at least 11 clock edges, and the trace starts in
       reset. The beam reset copies fall with the gate control's own copy,
       and the release flops (``sync_n``) and ``cfg_update`` are 0 while it
       is asserted, because they leave the same synchronizer or are
       cleared by one of its copies
     - Proved, in a few seconds
     - Fails in 1 s: a trace that starts out of reset takes the start
       value of the history into a gate enable
   * - ``record_store_start_reset``
     - Every reset spans at least 11 clock edges, and the trace starts in
       reset. ``load`` and ``closed_ok`` are 0 while the reset is asserted,
       because ``kpb_window_sums`` and ``kpb_window_frame`` clear them with
       the same reset
     - Undecided after 25 minutes, stopped
     - Not run
   * - ``record_store_write_tag``
     - The trace starts in reset, and ``closed``, ``closed_ok``,
       ``closed_tag``, ``load`` and the engine outputs are 0 while it is
       asserted. ``closed_tag`` changes only with ``closed``. ``done`` comes
       at most once after a test start and at most 150 cycles after it, as
       the kurtosis unit test checks. ``closed`` comes no sooner than 170
       cycles after a load of a complete window
     - Proved, in 46 s
     - Fails in 1 s, with a trace of four steps in which ``closed``
       follows a load of a complete window
   * - ``beam_n_min_bit``
     - Proof of the whole partition. A window start that follows the last
       one without a cycle of low ``busy`` comes exactly 256 edges later,
       because the time base starts a window every 256 cycles and the root
       gate can drop edges only after such a cycle
     - Undecided after 25 minutes, stopped
     - Not run

The reset proofs run with SBY's ``multiclock`` option, so that a reset
can rise and fall between two clock edges. The window-start and write tag
proofs use one clock, in which the asynchronous resets act at the next edge. The two
undecided proofs are kept in the script and run only when named, for
example ``tests/formal/mutant_proofs.py build/formal beam_n_min_bit``. The
targets list them as not run. A proof that times out or ends without a
result fails.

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

4 Checks on the final netlists
==============================

The checks below run on the final netlists of both levels, with the top's
netlist and the partition's in all four places. Each is seen to fail on the
faults of its self-test.

.. list-table:: Checks on the final netlists
   :header-rows: 1

   * - Check
     - Method
     - Seen to fail on
   * - Standby power (``make standby-power``)
     - Verilator simulation with cells from Liberty, activity of a
       full-load and a standby window, power in OpenSTA with both levels'
       parasitics at the typical corner and the nets across partition pins
       joined, limit 15%
     - one beam's valid left toggling in standby, the nets across
       partition pins left in two halves
   * - Scan shift (``make scan-shift``)
     - Verilator simulation of the placed netlists in mode ``shift``, a
       pseudo-random pattern through all 11 chains, scan outputs and the Q
       of every chain flop compared with the chain order in every cycle
     - a chain that skips a flop, a scan input stuck at 1, two neighbouring
       flops swapped (``make scan-shift-selftest``)
   * - Latency (``make gate-latency``)
     - the ``workload`` run of the testbench on the same model, decision
       and west-to-east latency measured on every beam
     - a partition output tied to 0
   * - Flat timing (``make flat-timing``)
     - OpenSTA with both netlists and their parasitics, one corner and mode
       a session, boundary paths and the clock skew of each boundary
       register pair
     - a missing partition SPEF, an unlinked cell, a clock with half its
       period taken away
   * - TopMetal2 spacing (``make tm2-spacing``)
     - KLayout region checks of rule TM2.bR on both GDS files
     - 16 drawn cases (``make tm2-selftest``, in CI)
   * - Strict antenna ratios (``make antenna-strict``)
     - the PDK's KLayout antenna deck on both GDS files, SRAMs and
       partitions included, changed at run time so that a driver or diode
       counts only at the metal levels that join it to the gate, and every
       gate is held to the ratio of 200 without a diode
     - 19 drawn cases, among them a diode joined only above the plate,
       which the unchanged deck passes (``make antenna-strict-selftest``,
       in CI)
   * - Budget tables (``make budgets-doc``)
     - the budget report of ``make budgets`` written as the integration
       notes' list-tables, every line read or the run fails
     - a report without its port table, a boundary row cut short
       (``make budgets-doc-selftest``, in CI, on a committed report)
   * - Kit Liberty probe (``make flat-timing-kit-lib``)
     - flat timing as above with the kit's standard-cell Liberty revision
       0.1.4 in place of the flow platform's 0.1.3; a probe whose result
       is listed in the README, not a check of sign-off
     - an unknown Liberty source (the session fails)

4.1 Standby power
-----------------

Standby power is compared with full-load power from one gate-level
simulation of both sign-off netlists. The simulations have no delays, so
glitch power is not counted. The SRAM macros are reported but not counted.

A net that crosses a partition pin has its top half in the top's SPEF, with
the pin as a node, and its inner half in the partition's SPEF, with the port
as a node. OpenSTA keeps one parasitic network per net, under the top net,
so a driver saw at most one half. ``scripts/spef_join.py`` joins the two
halves of every such net at the hierarchical pin, and the joined nets are
read after both levels' files. In run ``release-1.5`` 1113 boundary nets
are joined and 4 are not: the ``test_mode`` input of each partition, which
has no net inside it.

The check fails when more than 0.5% of the driven nets lack parasitics or
have them only in part. The 1000 boundary nets of run ``top-route-9`` were 0.71% of the driven nets,
and long ones, and leaving their halves unjoined moved the ratio by 0.04
points. A share of 0.5% is therefore worth well under 0.1 points, against a
margin of about 4 points to the limit. The check names up to 20 of the
drivers concerned. Drivers without a wire are left out of the count: the
646 outputs of the clock tree's dummy loads, which have no net, and 172
unused data outputs of the delay-line SRAMs (32 of port A and 11 of port B
in each partition), whose nets have no load.

The figures of run ``top-route-9`` before and after the halves were joined
are given below.

.. list-table:: Standby power of run top-route-9
   :header-rows: 1

   * - Figure
     - Halves not joined
     - Halves joined
   * - Driven nets without full parasitics
     - 1000 of 140163 (0.71%)
     - 0 of 140163
   * - Full-load power, standard cells
     - 186.180 mW
     - 186.860 mW
   * - Standby power, standard cells
     - 20.341 mW
     - 20.341 mW
   * - Standby against full load
     - 10.93%
     - 10.89%

Before the join the check counted 1818 of 141493 driver pins (1.28%),
because it also counted the 818 drivers without a wire.

4.2 Scan shift
--------------

The scan check simulates the final netlists in mode ``shift``, with
``test_mode`` and ``scan_en`` high, and shifts a pseudo-random pattern
through every chain for twice the longest chain and 64 cycles more. The
chain order is traced in the final database from each scan input through
the SCD pins, the buffers and the delay cells of hold repair. A top chain
that passes a partition takes the partition chain at its place. The flow's
chain report holds only the first and last flop of each chain, and those
must be the ends of the traced order.

In every cycle the testbench samples the Q of every flop on a chain. The
flop at position k, counted from the scan input, must hold the bit applied
k + 1 cycles earlier, and the scan output the bit applied one chain length
earlier. The results of run ``top-route-9`` are given below, with the run
times on two threads.

.. list-table:: Scan shift of run top-route-9
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops
     - Result
     - Run time
   * - ``kpb_beam``
     - 2
     - 2804
     - pass, every flop in order
     - 28 s
   * - ``kpb_top`` with four partitions
     - 11
     - 14848, of which 3632 in the top
     - pass, every flop in order
     - 99 s

The self-test damages chain 0 of the partition at its middle flop, in the
simulated copy of the netlist only. Each fault fails as shown below.

.. list-table:: Scan shift self-test
   :header-rows: 1

   * - Fault
     - Change
     - Result
   * - ``skip``
     - The flop takes the scan input of its predecessor
     - Wrong length, 1401 instead of 1402
   * - ``stuck``
     - The flop's scan input is tied to ``scan_en``
     - Broken, output stuck at 1 from cycle 1403
   * - ``swap``
     - The flop trades places with the next one
     - Order mismatch, 2 of 1402 flops out of place, position 701 holds
       the bits of position 702

The expected order comes from the same database as the simulated netlist.
The check therefore shows that the netlist shifts through every flop in
the order of its scan connections, with the ends that the flow reported. A
wrong order between correct ends in the database itself would not be found,
because the stitch step records no more than the ends. The simulation has
no delays, so shift timing is left to sign-off in mode ``shift``.
