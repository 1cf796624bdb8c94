===========================================
KPB kurtosis and pulse-blanking detector
===========================================

1 Design
========

KPB takes V and H samples of four beams from the ADC capture block at its
west edge, blanks radio-frequency interference pulses with guards on both
sides, and passes the blanked samples and blank flags to the subband
channelizer at its east edge. Every window of 256 samples it forms a record of
moments and cross-correlations for each beam, tests the window's kurtosis, and
adds the records of clean windows into ping-pong moment banks that a host
reads over AHB-Lite. The block is built in IHP SG13G2 and runs at 136 MHz, one
sample per polarization per beam in every cycle.

The design has two levels, named in the table below.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Partition
     - ``kpb_beam``
     - ``u_beam0`` to ``u_beam3``
     - Detector, guards, delay line, read side, tracker, moments,
       cross-correlator, kurtosis test, record store
   * - Top
     - ``kpb_top``
     - the block
     - Input and output registers, combiner, time base, four
       read-modify-write engines with eight moment banks, AHB-Lite slave,
       crossings, root clock gates, reset synchronizers

The partition is hardened once and placed four times. All of it runs on the
sample clock. The ports and registers are specified in the interface
document, *KPB interface*.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The block has two clocks, listed below. They are asynchronous to each other.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Function period
     - Shift period
     - Uncertainty (setup / hold)
   * - ``smp_clk``
     - ``smp_clk``, west
     - 7.352 ns (136 MHz)
     - 40 ns
     - 0.2 / 0.05 ns
   * - ``hclk``
     - ``hclk``, north
     - 20 ns (50 MHz)
     - 40 ns
     - 0.5 / 0.05 ns

Every path between the two clocks is a listed crossing with a
``set_max_delay -ignore_clock_latency`` of 7.352 ns and no hold check.

2.2 Modes
---------

The design is timed in two modes.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both at 25 MHz

In ``test_mode`` every clock gate is open and both reset synchronizers are
bypassed, together with the release stage of the sample reset, so that the
tester controls the resets directly.

2.3 Resets
----------

``smp_rst_n`` and ``hresetn`` are active low. Each is asserted asynchronously
and released through a two-flop synchronizer in its own domain.

The sample reset spans the whole die, so it then passes a release stage of
one flop per load region. Each flop is cleared by ``smp_rst_n`` like the
synchronizer, loads the synchronizer's second flop on the next edge, and is
placed beside its loads. Every copy therefore leaves reset at the same edge,
the third edge that samples ``smp_rst_n`` high. Synthesis keeps the copies
apart under the register names given in the table below, so that each can be
placed by name. A partition receives its own copy as the timed input
``rst_n``.

.. list-table:: Release copies of the sample reset
   :header-rows: 1

   * - Register in ``u_smp_reset``
     - Loads
   * - ``release_n[b]``, b = 0 to 3
     - Partition ``u_beam<b>``, its west input valid register, its flops in
       the gate control and its root clock gate
   * - ``release_n[4 + b]``, b = 0 to 3
     - Read-modify-write engine ``u_engine<b>``
   * - ``release_n[8]``
     - East spine: configuration, snapshot, swap event, sample side of the
       bank fetch, time base, east output registers, synchronizer of the
       fabric reset's far copy
   * - ``release_n[9]``
     - Combiner and the detection and configuration histories of the gate
       control, at mid-height in the west spine
   * - ``far_copy_n``
     - Synchronizer of the far copy in the fabric domain

The fabric reset has no release stage. Its second synchronizer flop is both
the domain's reset and its far copy. The same flop, taken ahead of the test
bypass, tells the AHB slave's two refusal flops that the slave is still in
reset. Those flops have no reset of their own (section 5.4).

Each domain also receives a copy of the other domain's reset, synchronized on
both edges by a two-flop synchronizer. The far copy of the sample reset is
taken from its own flop in the release stage, so it is released at the same
edge as the sample domain itself. Each synchronizer is cleared to asserted by
the reset of the domain that receives it, so a domain that leaves its own
reset treats the other as in reset until the copy has passed both flops.
While the far copy is asserted, the domain holds its side of every handshake
at 0 and masks every capture from the other domain. Data captured from the other domain is used only if the far copy
is still deasserted three cycles after the capture. Otherwise the capture is
discarded, because a reset that falls during the capture can tear the data.
The release stage is cleared together with the synchronizer, so a far copy is
asserted at the same instant as its own domain's reset and the three cycles
still cover its synchronizer.

A reset of one domain alone clears that domain only.

* While the sample domain is in reset, the beam inputs are ignored, the east
  outputs are 0, and the AHB slave answers every access that needs the sample
  domain with an ERROR response.
* While the fabric domain is in reset, the sample domain keeps its applied
  configuration and keeps processing. An apply, snapshot, bank read or event
  that was in flight is abandoned, and the sample domain returns its side to
  idle (*KPB interface* section 5).

The minimum low time of each reset is 4 cycles of the slower clock, which is
80 ns in mode ``func``. A far copy stays asserted for the port's low time plus
the release delay of its own domain, which is more than 2 sample cycles
(14.7 ns) for the sample reset and more than 1 fabric cycle (20 ns) for the
fabric reset. The far domain's synchronizer sees an assertion within 3 of its
own cycles, 60 ns in the fabric domain and 22.1 ns in the sample domain. At
80 ns the far copies are asserted for at least 94.7 ns and 100 ns, longer
than their synchronizers need, so every handshake sees the reset before it
is released.

The release of the sample reset reaches the fabric domain through the far
copy and its synchronizer, at most 3 sample cycles and 3 fabric cycles after
``smp_rst_n`` rises (82.1 ns). An access that needs the sample domain is
therefore served normally from the fifth ``hclk`` cycle after the release.
After a fabric reset, the fabric's copy reads asserted until the fourth
``hclk`` edge that samples ``hresetn`` high, and the AHB slave acts on it
from the fifth (section 5.4).

2.4 Clock distribution
----------------------

The port budgets of section 6.3 count from the mean clock arrival at the
partition's registers and leave 0.3 ns of residual skew between those
registers and the top registers that face them. The top's sample clock tree
is therefore balanced to the partition's own insertion, which the routed
timing view gives as its clock tree path: 1.61 to 1.70 ns at the slow
corner, 0.78 to 0.81 ns at the fast one, behind the partition's clock pin.

The tree is built in four parts from the clock port on the west edge.

* The stock tree builder makes an H-tree over the die. Its delay chains,
  which it adds to meet the partitions' pins, are taken out again, and the
  wires they leave are buffered every 300 µm. Every branch is then mostly
  cell delay, which scales between corners like the partition's own tree.
  Only the bank clocks keep the builder's tree in the end: the three
  parts below take every register off it.
* The west spine and each row channel get trees of their own, because
  branch points of the H-tree that fall on a partition are moved into the
  channels and the west spine was then clocked through up to 700 µm of
  channel wire. The spine tree runs north and south from the port, each
  channel tree east from the spine, with a buffer every 300 µm and a leaf
  buffer for every 8 registers. A trunk segment's registers are split
  into groups of 8 by halving them along their wider spread, so that a
  leaf serves registers that stand together; in order along the trunk
  alone, one leaf of run ``top-route-12`` took registers of the west
  column 514 µm apart, with 333 ps of clock slew at the typical corner. Each root gate drives its partition's pin
  through a buffer of its own, because ``sg13g2_slgcp_1`` alone gave about
  1 ns of slew there.
* East of the partitions the banks stand in one column, with logic in the
  gaps between them and in the free columns west and east of it. The banks
  block Metal2 to Metal4, so a wire from one gap to another runs round
  the column, which placement estimates do not see: the H-tree's straight
  branches across the column put engine 0's registers between 4.88 and
  6.20 ns on global-route parasitics. Registers of the west column join
  the row channel trees, which end beside them. The rest of the east gets
  trunks that keep to the free channels. A feed runs from the port along
  the middle row channel to the west column and crosses the bank column
  on one buffer, since the gaps between bank pairs hold no cells. A spine
  in the east column runs north and south, with the east column's
  registers on trunks of their own and the heads of the gap trunks and
  the engines' clock gates on others. Each gap's trunk is fed at the
  median of its registers and runs both ways from there. Each engine's
  clock gate stands in the east column at its own gap, the gap with most
  of its registers, drives a buffer beside it, and its registers get the
  same structure below it. Registers behind a clock gate stay below it
  wherever they are placed. Each group's own trunk lets the padding delay
  it at its root.
* Every branch is then padded from the root down with small buffers
  (``sg13g2_buf_4``, about 0.13 ns each at the slow corner) until its
  sinks arrive within 0.1 ns of a common target. The target is the later
  of the partitions' register insertion and the 97th percentile of the top
  sinks, so that a few late registers do not delay the whole tree. SRAM clocks
  are not padded. An early SRAM clock lengthens the paths from its read
  data, the longest of the design, and eases the 0.94 ns of hold that its
  data inputs need at the slow corner, at the cost of setup on its address
  and data inputs, which sign-off times.

The fabric clock keeps the stock builder's tree with its delay chains. The
long-wire buffers that the sample clock's rework adds reach some of its
branches only, so its early branches are padded in the same way, to the
97th percentile of its registers less 0.1 ns. Its port registers must lie
within 0.6 ns of their mean (3% of its period).

Both trees are padded once more after routing, in the clock part of the
ECO, on sign-off's extraction of the routed top. Placement estimates do
not see every route: on extraction of run ``top-route-12`` the top's
registers east of the partitions arrived 0.16 to 0.28 ns before the
partitions' registers on average, and the fabric clock's branch to
``u_config``, which the router led round the banks, arrived 0.97 ns after
the mean of its port registers. The clock part plans every pad count on
the extraction as read, with the mean delay of the tree stage's pads, and
then inserts the pads, each beside the clock cell whose input it delays:

* the sample clock's branches, to the partitions' register insertion,
  within 0.08 ns, and each engine's gate to its own partition copy's,
  since the engine's record registers face that copy. The insertion of the
  partition's timing view, which is written without derates, is taken
  with the top's late derate of 1.05, as the pin arrivals it is added to;
* where a branch's latest sink is later than the target, the tree stage's
  pads straight above it are taken out and the cells below are padded back
  up, which brings the west spine's own registers to the target;
* the fabric clock's branches, to its latest registers less 0.40 ns,
  within 0.10 ns;
* a register that hangs beside clock cells or later registers, and stays
  more than 0.30 ns below its target after its cell's pads, is padded at
  its own clock pin, rounded down;
* a leaf whose clock slew exceeds 120 ps at the slow corner is split into
  groups of at most four registers that stand together.

After its edits the clock part times every planned sink again and stops
when one differs from its plan by more than its tolerance. It then runs a
second time on the extraction of its first result, since the plan's fixed
pad delay does not hold for every branch. The first pass is held to
0.60 ns and the second to 0.30 ns, the boundary skew bar. The ECO reads the
extraction before the SDC and again after it, so that the port delays
refer to a register chosen on extracted clock arrivals, as in sign-off.

The ECO's repair part then repairs design rules, setup and hold on the
extraction of the clock part's result, with the standard cells timed by
the PDK's Liberty 0.1.4, which is slower than the flow platform's 0.1.3
that sign-off reads, so that the repair holds on both. It repairs setup by
sizing alone, because a buffer, a clone or a pin swap changes a net's pins
and the timer then drops that net's extracted wire. No delay is put ahead
of a register's clock pin to meet setup. A miss that sizing leaves is
listed in the ECO's log and stays for sign-off.

The skew budget is as follows.

.. list-table:: Sample clock skew budget at the slow corner
   :header-rows: 1

   * - Share
     - Budget
   * - Padding tolerance after the tree is built, on placement estimates
     - ±0.10 ns
   * - Change from placement estimates to extraction, padded again in the
       ECO's clock part to within
     - ±0.08 ns
   * - Spread within a leaf and within the partition's own tree
     - ±0.10 ns
   * - Residual skew assumed by the port budgets
     - ±0.30 ns

The registers at the top's own ports must lie within 0.5 ns of their mean
on the sample clock and 0.6 ns on the fabric clock. On extraction of
run ``top-route-13`` the port registers lie within 0.38 ns of their mean on
both clocks, and the boundary pairs spread from −0.34 to +0.33 ns at the
slow corner and within ±0.14 ns at the fast one. The pairs beyond 0.3 ns
start or end at the west spine's own registers, which share the west
head's pads with the partitions and row channels and stay later than the
target, or at the engines' record registers.

3 Cycle timing of the sample path
=================================

3.1 Reference cycle
-------------------

Cycle 0 is the second rising edge of ``smp_clk`` at which ``smp_rst_n`` is
sampled high. The release stage of the sample reset leaves reset at edge 1
(section 2.3), so the first active edge of the sample domain is edge 2. A
register that "changes at edge n" holds its new value in cycle n, between
edges n and n + 1.

3.2 Sample pipeline
-------------------

The registers that a sample passes are listed below, with the edge at which
each takes the sample that is on the west ports before edge k. D is the delay
setting.

.. list-table:: Sample pipeline
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - k
     - West input register (``adc<b>_*``)
     - top
   * - k + 1
     - Input stage (``in_v``, ``in_h``, ``in_valid``)
     - partition
   * - k + 1 + D
     - Read register at the delay line's read port
     - partition
   * - k + 2 + D
     - Read side output (``out_v``, ``out_h``, ``out_valid``, ``out_blank``)
     - partition
   * - k + 3 + D
     - East output register (``out<b>_*``)
     - top

The west-to-east latency is therefore D + 4 cycles, 259 cycles at the largest
D of 255, and the same on every beam, because every beam uses the one applied
value of D.

3.3 Decision chain
------------------

The detection of a sample reaches the read side through the registers below.

.. list-table:: Decision chain
   :header-rows: 1

   * - Edge
     - Register
   * - k
     - West input register
   * - k + 1
     - Input stage
   * - k + 2
     - Power p = V² + H²
   * - k + 3
     - Running sum of the last 16 powers
   * - k + 4
     - Compare, ``det_out``
   * - k + 5
     - Combiner, ``det_comb`` (top)
   * - k + 6
     - Guard logic: interval queue
   * - k + 7
     - Read side output, ``out_blank``

The decision latency L_dec, from a sample on the west ports to the first blank
that it can cause at the read side, is 8 cycles. The blank at edge k + 7
applies to the sample in the read register, which entered the input stage at
edge k + 6 − D, that is D − 5 samples before the detected one. The
specification keeps 3 cycles of this margin and limits the pre-guard to
D − L_dec = D − 8. At D = 250 the largest pre-guard is 242 samples, and at
D = 255 it is 247, so the 240 samples of the requirement hold for D ≥ 248.

4 Partition units
=================

4.1 Partition ports
-------------------

The ports of ``kpb_beam`` are listed below. Every input drives only registers
inside the partition, and every output is driven by a register, so that one
constraint set holds at all four positions. The ``cfg_*`` inputs carry the
applied configuration, which changes only in the cycle of ``win_start``.

.. list-table:: Partition ports
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Function
   * - West
     - ``smp_clk``
     - in
     - 1
     - Gated sample clock
   * - West
     - ``rst_n``
     - in
     - 1
     - Synchronized sample reset, active low
   * - West
     - ``in_v``, ``in_h``
     - in
     - 10 each
     - Sample from the top's west input register
   * - West
     - ``in_valid``
     - in
     - 1
     - Sample valid
   * - West
     - ``det_out``
     - out
     - 1
     - This beam's detection
   * - West
     - ``det_comb``
     - in
     - 1
     - Combined detection
   * - East
     - ``out_v``, ``out_h``, ``out_valid``, ``out_blank``
     - out
     - 10, 10, 1, 1
     - Read side output
   * - East
     - ``rec_valid``
     - out
     - 1
     - Record word valid, at most every second cycle
   * - East
     - ``rec_tag``
     - out
     - 2
     - Window tag of the record
   * - East
     - ``rec_index``
     - out
     - 4
     - Word index, 0 to 15
   * - East
     - ``rec_data``
     - out
     - 64
     - Record word
   * - East
     - ``win_start``, ``win_tag``
     - in
     - 1, 2
     - Window start and its tag
   * - East
     - ``cfg_delay``, ``cfg_pre``, ``cfg_post``, ``cfg_thresh``
     - in
     - 8 each
     - D, PRE, POST, THRESH
   * - East
     - ``cfg_alpha``, ``cfg_seed``
     - in
     - 4, 16
     - Tracker shift and seed
   * - East
     - ``cfg_blank_max``, ``cfg_pause``
     - in
     - 12, 8
     - Blank limit and pause
   * - East
     - ``cfg_k_lo``, ``cfg_k_hi``, ``cfg_a_min``, ``cfg_n_min``
     - in
     - 16, 16, 16, 9
     - Kurtosis test bounds
   * - East
     - ``busy``
     - out
     - 1
     - Partition holds work (section 4.14)
   * - East
     - ``sts_pauses``, ``sts_blanked``, ``sts_released``, ``sts_dropped``
     - out
     - 16, 24, 16, 16
     - Status counters, wrapping
   * - South
     - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Test controls
   * - South
     - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Scan chains

A configuration applied at a window start is at the ``cfg_*`` inputs from the
cycle W of its ``win_start``. The table below gives the first cycle, edge or
window in which each field acts on a partition whose clock runs. A partition
whose clock is stopped takes the new values as section 5.5 describes.

.. list-table:: First action of an applied field
   :header-rows: 1

   * - Field
     - Acts from
   * - D
     - Read register masked for D cycles from cycle W + 1 (section 4.6),
       guard queue cleared with the ``det_comb`` of cycle W + 1 (section 4.5)
   * - PRE, POST
     - ``det_comb`` of cycle W + 2
   * - THRESH
     - ``det_out`` of cycle W + 3
   * - ALPHA, SEED
     - ACC loaded at edge W + 2 in place of that edge's update, so the
       sample output in cycle W + 1 is not taken (section 4.8)
   * - BLANK_MAX, PAUSE
     - Cycle W + 1 at the read side (section 4.7)
   * - K_LO, K_HI, A_MIN, N_MIN
     - Test of the window that starts at W, since a window is tested with
       the bounds applied at its start
   * - SLOT_WINDOWS
     - Whether the slot ends with the window that starts at W (section 5.1)
   * - COMBINE
     - ``det_comb`` of cycle W + 1, formed from the ``det_out`` of cycle W
       (section 4.4)

4.2 Sample numbering
--------------------

Each partition counts the cycles at its input stage with a 16-bit sample
index. An invalid sample (``in_valid`` low) is written into the delay line as
zero with its valid bit clear, is output as zero with ``out_valid`` low, and
is left out of N, N_valid and ``BLANKED``. Guards and the blank limit count
samples as cycles, valid or not.

4.3 Pulse detector
------------------

The power p = V² + H² (20 bits, since p reaches 2^19 at V = H = −512) is
summed over the last 16 cycles (24 bits).
The compare sets ``det_out`` when

    S16 > THRESH · BG

where THRESH is the 8-bit threshold register (a ratio of THRESH / 16 between
the running sum and its expected value 16·BG) and BG is the 20-bit integer
part of the background tracker, taken one cycle late so that the product is
registered. Detection runs from the first cycle after reset. It is not
inhibited after a configuration change or a wake-up.

4.4 Combiner
------------

The top counts the beams that are enabled in ``COMBINE.BEAMS`` and have
``det_out`` set, and sets ``det_comb`` to all four partitions at the next edge
when the count is at least max(``COMBINE.MIN``, 1).

4.5 Guard logic
---------------

A run of cycles with ``det_comb`` set, for samples s1 to s2, gives the blank
interval from s1 − PRE_eff to s2 + POST, in sample indices, where
PRE_eff = min(PRE, D − 8). ``det_comb`` at the partition port in cycle c refers
to the sample that the input stage held in cycle c − 4. A run's interval
ends at the largest s + POST reached during the run, and its end never moves
back, also when POST changes during the run.

Intervals are kept in a queue of four, in order and disjoint. A new run
joins every queued interval that ends at or after its own start less one.
The run's interval and those it joins become one interval, their union, held
in the entry of the first of them, and the entries behind it are freed.
When the queue is full and the run joins none, the run is merged into the
last interval, which then ends at the run's end. Blanking is thus only ever
extended, never lost. While the run goes on, it extends the end of its own
interval, never its start.

The queue is cleared by the reset and by a change of D. For a D applied at
the window start of cycle W, the queue is cleared together with the
``det_comb`` of cycle W + 1, which refers to a sample from before the change.
A run of ``det_comb`` that goes on starts a new interval from cycle W + 2,
which ends at the largest s + POST that the run reaches from then on.

4.6 Delay line
--------------

The delay line is an ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind a wrapper,
written on port A and read on port B in every cycle. A word holds V (bits 9 to
0), H (bits 19 to 10) and the valid bit (bit 20). The read register holds the
sample that the input stage held D cycles before. D ranges from 16 to 255, so
that the read and the write of a cycle never meet on one address.

After reset, and after a change of D, the read side treats every word as
invalid until D cycles have passed, the guard queue is cleared, and every
window that holds one of these cycles fails.

4.7 Read side and blank limit
-----------------------------

The read side drives ``out_v``, ``out_h``, ``out_valid`` and ``out_blank``.
A sample is blanked when its index lies in the interval at the head of the
queue. Its V and H are then output as 0 and ``out_blank`` is set, while
``out_valid`` stays as written. The head is removed once the read index passes
its end. Its entry is free from the edge at which the read side outputs the
head's last sample. A new run whose first ``det_comb`` is taken at the
partition port at the edge at which that sample enters the read register, or
later, is therefore queued in the freed entry, and an earlier one that finds
the queue full is merged (section 4.5).

The read side counts consecutive blanked cycles, valid or not. When the count
reaches BLANK_MAX (a value of 0 disables the limit), the next PAUSE samples
are passed unblanked, ``out_blank`` low, so that the tracker can follow a
changed background. The pause is counted in ``PAUSES`` and the count restarts
after it.

The count is loaded with BLANK_MAX in every cycle that is not blanked, so a
new value applies from the next blank. A value of 0 disables the limit at
once, and a blank that began under 0 pauses after 4096 blanked cycles, or
after the next multiple of 4096, once a value other than 0 applies. A refill
cycle of the delay line (section 4.6) is not blanked and restarts the count.
A pause under way goes on counting through the refill. It also holds
``busy`` (section 4.14), so the partition is never stopped in the middle of
a pause.

4.8 Background tracker
----------------------

The tracker keeps an exponential average of p over the valid, unblanked
samples at the read side:

    ACC ← ACC + p − (ACC >> ALPHA),    BG = ACC >> ALPHA

with ACC of 32 bits and ALPHA from 1 to 12. At V = H = −512 in every sample
(p = 2^19) and ALPHA 12, ACC settles at 2^31, so it needs the 32 bits, and BG
needs 20. The tracker takes the sample in the cycle after it leaves the read
side, together with that sample's own ``out_blank`` and ``out_valid``, so that
a blanked sample is never taken.

ACC is loaded with SEED << ALPHA in the start-up after the reset (section
4.14), and by an apply that changes SEED, at edge W + 2 after the window
start W that applies it, in place of that edge's update. An apply that
changes ALPHA alone reloads ACC with BG << ALPHA at the same edge, and SEED
applied together with a new ALPHA loads SEED shifted by the new ALPHA. The
tracker keeps its value across a clock-gated standby.

4.9 Windows
-----------

The top's ``win_start`` is high for one cycle every 256 cycles, with the
window's 2-bit tag ``win_tag``. If ``win_start`` is high at the partition port
in cycle c, the window holds the read-side samples output in cycles c + 2 to
c + 257. All beams therefore share one time base.

4.10 Moments and cross-correlations
-----------------------------------

For each window and polarization the partition sums x, x², x³ and x⁴ over the
read-side outputs (blanked samples are 0). N is the number of valid, unblanked
samples; N_valid counts the valid ones. The multipliers are exact. The table
below gives the widths, from a magnitude of x of at most 512 and 256 samples.

.. list-table:: Sum widths
   :header-rows: 1

   * - Sum
     - Bound
     - Bits
   * - Σx
     - 2^8 · 2^9 = 2^17
     - 18, signed
   * - Σx²
     - 2^8 · 2^18 = 2^26
     - 27, unsigned
   * - Σx³
     - 2^8 · 2^27 = 2^35
     - 36, signed
   * - Σx⁴
     - 2^8 · 2^36 = 2^44
     - 45, unsigned
   * - C_k
     - 2^8 · 2^18 = 2^26
     - 28, signed

The cross-correlator forms C_k = Σ V[n] · H[n − k] for k from −(L − 1)/2 to
(L − 1)/2, where L = ``NUM_LAGS`` and n runs over the window. H[n − k] is the
read-side H output k cycles before (or −k after) V[n], taken from the
neighbouring window where n − k lies outside the window. A blanked or invalid
sample is 0, so a product counts only when both samples are unblanked.

4.11 Window record
------------------

At the end of each window the sums are copied into holding registers, so that
the next window starts at once, and written into the record store as 16 words
of 64 bits. Each sum is sign-extended (or zero-extended) to 64 bits.

.. list-table:: Record words
   :header-rows: 1

   * - Index
     - Content
   * - 0
     - Header: windows (bits 63 to 48, 1 in a record), N_valid (bits 47 to
       24), N (bits 23 to 0)
   * - 1 to 4
     - ΣV, ΣV², ΣV³, ΣV⁴
   * - 5 to 8
     - ΣH, ΣH², ΣH³, ΣH⁴
   * - 9 to 8 + L
     - C_k for k from −(L − 1)/2 upwards
   * - 9 + L to 15
     - 0

A bank slot holds at most 65,535 windows, so the header fields cannot carry
into each other (65,535 · 256 < 2^24), and no sum overflows 64 bits
(2^44 · 2^16 = 2^60).

4.12 Kurtosis test
------------------

For each polarization, with S1 to S4 its sums,

    A = N·S2 − S1²
    B = N³·S4 − 4·N²·S1·S3 + 6·N·S1²·S2 − 3·S1⁴

The polarization passes when A ≥ max(A_MIN, 1) and
K_LO · A² ≤ 2^12 · B ≤ K_HI · A². The window passes when both polarizations
pass, N ≥ N_MIN, and the window is complete (section 4.13). B / A² is the
sample kurtosis, so K_LO and K_HI are kurtosis bounds in units of 2^−12
(3.0 is 12288). The comparison is exact and needs no division.

The operands need these widths: A < 2^35, A² < 2^70, −2^74 < B < 2^74, and the
products K · A² and 2^12 · B fit 87 bits. The test is sequential and finishes
both polarizations within 160 cycles of the window's end.

4.13 Record store and release
-----------------------------

The record store is an ``RM_IHPSG13_1P_64x64_c2_bm_bist`` behind a wrapper,
with four slots of 16 words, slot = window tag. A window is complete unless it
began before the partition's last resynchronization, which is the reset or a
wake-up (section 4.14), or holds a cycle of the delay line's refill (section
4.6). A change of D therefore fails only the windows that hold refill cycles.

The record of window w is released when windows w − 1, w and w + 1 all passed,
and dropped otherwise. Every window gets one decision, counted in
``RELEASED`` or ``DROPPED``. A window that fails its own test is dropped when
that test ends, and one that closes incomplete is dropped when it closes. Only
a window that passes waits, until the test of w + 1 ends or w + 1 closes
incomplete. The release ends within cycle 200 of window w + 2. The released
record is sent on the record bus as 16 words, one every two cycles at most,
each with the window's tag and its index.

When ``busy`` falls, every window before the one in progress has been
decided, because ``busy`` stays high while a window waits for its test, its
decision or its release. The window in progress closes incomplete at the next
window start that the partition takes, and is counted in ``DROPPED`` then.

4.14 Busy and resynchronization
-------------------------------

``busy`` is high while the partition holds work: a valid sample written in
the last 256 cycles, a queued blank interval, ``det_comb`` in the last 8
cycles, a window record not yet decided or released, a test in progress, a
blank-limit pause under way, or a refill of the delay line in progress.

``busy`` is also high from the reset until the start-up has ended, so that
every partition runs its start-up in the cycles right after the release of
the reset, as on a clock that never stops. The configuration registers load
the ``cfg_*`` inputs, the guard forms its offsets and run candidate from
them, the tracker loads SEED << ALPHA, and the delay line refills (section
4.6).

When ``busy`` falls, the partition marks the window in progress as
incomplete and takes its window phase and tag from the next ``win_start``.

5 Top units
===========

5.1 Time base
-------------

The time base counts cycles within a window, windows within a slot
(``SLOT_WINDOWS``, 8 to 255), and slots within an integration (16). It drives
``win_start`` first in cycle 2 (section 3.1) and every 256 cycles after. The
tag ``win_tag`` is the window number modulo 4. For each tag the top keeps the
bank (the integration's parity) and the slot of that window, so that a record
released later still lands in its own bank and slot.

A slot ends when its window count reaches the SLOT_WINDOWS in force during
the window that is ending, so a new value counts from the next window
boundary, and a lower value ends the slot there.

5.2 Bank swap and strobe
------------------------

Each beam has two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks. Integration i
uses bank i mod 2, 16 slots of 16 words, word address = slot · 16 + index.
At the window start two windows after the last window of an integration ends
(the start of window w + 3, where w is the last window), the bank of that
integration becomes the readout bank of every beam, the other bank becomes
active and its written bits are cleared, and ``int_strobe`` is high for that
one cycle. Every release of window w has landed by then (section 4.13).
After a sample reset, bank 0 is the readout bank until the first swap, and
integration 0 writes it too.

5.3 Read-modify-write engine
----------------------------

Each beam's engine adds each record word into its bank: it reads the word at
an even cycle of its own sequence and writes the sum five cycles after the
read, so that reads and writes alternate and one word every two cycles is
sustained. A slot whose written bit is clear is written with the record word
instead of the sum, and its written bit is set with the record's last word.
A read from the host of a slot whose written bit is clear returns 0. No
clearing pass is needed. The stages are given in the table below, with the
read in cycle 0.

.. list-table:: Engine stages
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Address and read enable at the bank
   * - 1
     - Bank access, read data registered at the macro
   * - 2
     - Bank select and written-bit gating registered as the addend, and the
       record word, bank and address registered beside it
   * - 3
     - Low 32 bits added, carry registered
   * - 4
     - High 32 bits added with the carry, from the registers of cycle 2
   * - 5
     - Sum written

The addend is registered before the adder, so that neither the bank select
nor the written bit sits in front of a carry chain. The registers of cycle 2
are read again in cycle 4, which is safe because the next word is read two
cycles later at the earliest and reaches them only at the end of cycle 4.
The write cycle and the alternation of reads and writes are the same as with
a select in front of the low adder, so the record schedule of sections 4.13
and 5.2 is unchanged. A word address never repeats within the five cycles
from its read to its write, because the words of one record have different
indexes and the records of one beam are released at least one window apart.
The written bit that the engine reads with a record's first word relies on
the same spacing, because the previous record's last word sets it.

Synthesis maps each 32-bit sum to a carry chain of about 33 gates (the top
is mapped by ABC for area against the clock period), so the adder is
budgeted as a chain. At the slow corner with the PDK's standard-cell Liberty
0.1.4, the chain took 5.78 ns and the bank select ahead of it 0.91 ns. From
the addend register the path is about 0.41 ns of clock to output, 5.78 ns of
chain and 0.35 ns of setup, which leaves about 0.6 ns of the 7.152 ns that
the cycle gives after uncertainty, where the path with the select in it
missed by 0.156 ns.

A host read of a word is granted in a cycle in which the engine leaves that
bank alone. The bank's read register holds the word in the second cycle after
the grant, and the engine registers it, after the written-bit gating, at the
end of that cycle. The word and its valid bit leave the engine from these
registers in the third cycle. The two words of a pair lie in one slot, and
the odd word takes the written bit sampled with the even word, so that a
swap between the two grants, which clears the old readout bank's bits, reads
the pair from one side of the swap. Both registers are reset by the sample
reset and are 0 in every cycle in which they do not carry a granted word, so
an engine that is not serving the host drives 0. The fetch unit asks one
engine at a time, so it takes the OR of the four grants, the four valid bits
and the four words, and no beam select follows the run across the bank
column. The read register is sampled at the end of the cycle in which it
holds the host's word, as the engine's own read data is, so an engine read
of the same bank in the cycle after the grant replaces it only afterwards.

5.4 AHB-Lite slave and crossings
--------------------------------

The slave on ``hclk`` holds the shadow configuration, the interrupt status and
enable, and the windows onto the four readout banks. It takes an address
phase when ``hsel``, ``htrans[1]`` and the bus's ``hready`` are high, as
AHB-Lite asks, whatever its own ``hreadyout``. A register read or write
takes one wait state. The read data is selected from the registered address,
because the port budget leaves half the ``hclk`` period after the address
phase and the readable registers lie along the whole east side of the die. A
bank window read that hits the kept high half, or the odd word after a fetch
of an even word, is answered without a wait state. A new fetch, a swap or a
sample reset that reaches the fabric drops both, and a fetch that a swap
reaches on its way answers its own transfer but is not kept, because it may
have read either bank.

The response registers reset to a ready OKAY. The slave leaves reset two
edges after the port, through the fabric reset's synchronizer. Edge 1 below
is the first ``hclk`` edge that samples ``hresetn`` high. An address phase
at edge 1 or 2 is caught by two flops without reset, ``refused`` and
``refused_last``, which read the synchronizer's second flop ahead of the
test bypass and refuse nothing in ``test_mode``, where the slave's own
reset follows the port. ``refused`` drives ``hreadyout`` low and ``hresp``
high in the next cycle, and ``refused_last`` holds ``hresp`` high in the
cycle after, which gives the two-cycle ERROR with no effect.

The ``hresetn`` port masks both flops in ``hreadyout`` and ``hresp``, so
that no part of a refusal outlives the assertion of the reset, and
``hreadyout`` is high and ``hresp`` low from the assertion on, after
power-up too. The flops need no reset, because each loads a defined value
at every edge. The master drives IDLE in reset, so both are low at the
release and the release never changes the response. The path from the port
to the two outputs, the only one from ``hresetn`` that does not pass a
register, therefore has no setup check in the SDC. Its fall reaches a
master that is itself in reset, and the testbench checks at every release
that the response stays a ready OKAY.

The synchronizers that bring the sample domain's state into the fabric
domain restart with the fabric reset and hold their true value from edge 4
on. A two-flop count, ``settle``, cleared by the fabric reset, keeps the
slave off them until edge 5. A register read taken at edge 3 therefore
takes a second wait state, and an access that needs the sample domain starts
its crossing, or ends with ERROR when that domain is in reset, from edge 5
at the earliest.

The crossings are listed below. Each is a four-phase request and acknowledge
that rests at 0.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - Direction
     - Data
   * - Apply
     - hclk to smp
     - Shadow configuration copied into staging; the staging values take
       effect at the next window start
   * - Snapshot
     - hclk to smp and back
     - Status counters of four beams copied at one edge
   * - Bank read
     - hclk to smp and back
     - One 64-bit word of a readout bank
   * - Swap event
     - smp to hclk
     - None

5.5 Root clock gates and standby
--------------------------------

Each partition's clock passes a root clock gate at the top, an
``sg13g2_slgcp_1`` behind a wrapper with ``test_mode`` on its test enable. The
gate is open in a cycle when the sample reset is asserted, the partition's
``busy`` is high, its west input register holds a valid sample or held one
in the cycle before, ``det_comb`` is high or was high in one of the last 4
cycles, or the cycle is one of W + 1 to W + 3 after a window start W at which
an applied configuration takes effect. The term for the cycle before lets the
partition write a lone valid sample into the delay line before its ``busy``
has risen, and the ``det_comb`` terms keep the gate open until a short
``det_comb`` has raised ``busy``. A first valid sample after standby is
captured by the input stage at the same edge as in steady state, because the
gate opens on the west input register. Every partition runs its start-up
right after the reset, because its ``busy`` is high until the start-up has
ended (section 4.14), so the start-up never depends on when the partition's
first edges come.

A configuration applied while a partition's clock is stopped reaches it in
cycles W + 1 to W + 3. The partition loads it one edge later than a running
partition does (section 4.1), and forms its guard offsets and run candidate
from it. A change of D takes effect there, with its refill, the clear of the
guard queue and the restart of the blank count, and the refill holds
``busy`` until it ends (section 4.14). A change of ALPHA or SEED loads ACC
there (section 4.8). Cycle W itself is not opened, so a stopped partition
does not take that window start.

The engines of the banks and the AHB register file have gates of their own.
The time base and the AHB address phase keep running.

6 Floorplan
===========

6.1 Sizes
---------

The partition outline is derived from the synthesized area as

    outline area = (cell area · 1.35 + SRAM area) / 0.53

where 1.35 allows for scan (about 13%) and for the clock tree and repairs
(about 20%), until a routed run measures it. Utilization is counted on the
final database as standard cells and macros over the core area, without fill.
The figures from the first synthesis are in section 8.

6.2 Placement
-------------

The partitions form one column of four rows at the west of the die,
``u_beam0`` at the north. In each partition the delay line and the record
store sit along the north edge with their pins facing south into the logic, in
the order of the pipeline. Plain channels of at most 40 µm separate the rows,
and the lowest row has one below it too, because each partition's test pins
lie on its south edge.

A west spine between the die edge and the partitions holds the input
registers, the sample reset synchronizer, the clock entry, the root clock
gates beside each partition's clock pin, and the combiner at mid-height. Each
release copy of the sample reset (section 2.3) is placed beside its loads. An
east spine carries the configuration broadcast, the time base and the readout
bus. East of it, each beam's two banks face each other across a channel of
140 µm at the height of that beam's row, with the engine in the channel. The
banks block Metal1 to Metal4, so no upright signal wire can cross them below
TopMetal1. The areas between the bank pairs, and north and south of the bank
column, are therefore kept free of cells, and every upright wire of the top
runs in the east spine or in the east region beyond the banks. The AHB-Lite
block sits at the north-east corner. The test ports lie on the south edge
below the east spine. Each partition's test pins are driven from a buffer in
the east spine at the height of the channel below it, so that each test net
runs along its own channel.

6.3 Partition port budgets
--------------------------

The partition is timed alone, with one set of port delays that holds at all
four positions. Every input drives only registers and every output is driven
by a register, so each path across the boundary runs from a register at one
level to a register at the other and is split at the pin. Both delays count
from the mean clock arrival at the partition's registers, to which the top
balances its own tree.

A boundary path has the period less the setup uncertainty,
7.352 − 0.2 = 7.152 ns. The shares in mode ``func`` are given in the table
below.

.. list-table:: Port budgets in mode func
   :header-rows: 1

   * - Ports
     - Max delay
     - Min delay
     - Top share
     - Partition share
   * - ``rst_n``
     - 2.5 ns
     - 0.0 ns
     - 2.5 ns
     - 4.652 ns
   * - Other inputs
     - 4.0 ns
     - 0.0 ns
     - 4.0 ns
     - 3.152 ns
   * - Outputs
     - 4.0 ns
     - 0.0 ns
     - 4.0 ns
     - 3.152 ns

The top's 4.0 ns covers the clock-to-output of its register (about 0.5 ns at
the slow corner), up to 1.5 mm of buffered wire along a spine or through a
row channel (about 1.3 ns), the combiner and gate logic on ``det_out`` and
``busy`` (about 0.6 ns) and 0.3 ns of residual skew. The root clock gate
samples ``busy`` on the ungated clock, ahead of the partition's tree, and the
remaining 1.3 ns absorb that. The partition's 3.152 ns covers a buffered run
from the pin to a register placed near it (up to about 1.1 mm, half the
partition's width, about 1.0 ns) and the setup time or the clock-to-output of
its register.

The reset leaves the beam's own release copy, placed in the west spine beside
the partition's ``rst_n`` pin, and passes only the test bypass at the top, so
its top share is 2.5 ns. Inside the partition it reaches about 3,000
registers through a tree of fanout 8, so the partition takes the larger
share.

The minimum delays are 0.0 ns on both sides. The partition holds every input
path against a change at the mean clock arrival plus the hold uncertainty of
0.05 ns. The top launches no earlier than that, because the clock-to-output
of its registers at the fast corner exceeds the residual skew. In mode
``shift`` the period is 40 ns and every port has a maximum delay of 10 ns and
a minimum of 0.0 ns, as at the top.

7 Power and test
================

Signals use Metal1 to Metal5 at both levels. A partition has Metal1 rails,
horizontal Metal5 straps and vertical TopMetal1 straps, with its supply pins on
TopMetal1. The top has TopMetal1 and TopMetal2, and crosses each bank's
vertical Metal4 supply pins with Metal5 straps. TopMetal2 lines wider than
5 µm keep 5 µm from any neighbour that runs beside them for over 50 µm. The
static drop of 3% per rail is shared as 1.5% in the partition and 1.5% at the
top.

All registers are scanned, except the first stage of each synchronizer, in
chains that never mix clocks: two in each partition, two in the sample domain
and one in the fabric domain of the top, 11 in all. The SRAMs' BIST inputs are
tied inactive, and A_DLY and B_DLY are tied to 1.

8 Sizes from synthesis
======================

The first synthesis with the flow's settings (flat, the area mapping script,
buffers from mapping left out of the count) gave the counts below. Each pair
of lags costs about 1,800 cells in a partition, so ``NUM_LAGS`` is set to 3,
the count that brings the total nearest the 82,000 cells of the estimate.
The figures are from runs ``beam-place-a``, ``beam-place-b`` and
``top-place-c`` (see runs/).

.. list-table:: Synthesized cells
   :header-rows: 1

   * - Level
     - ``NUM_LAGS``
     - Cells without buffers
     - Cell area (µm²)
   * - ``kpb_beam``
     - 5
     - 25,352
     - 351,244
   * - ``kpb_beam``
     - 3
     - 23,522
     - 326,510
   * - ``kpb_top``, own cells
     - 3
     - 14,183
     - 281,662
   * - Total, four partitions and the top
     - 3
     - 108,271
     -

The total is 32% above the estimate, because the exact moment and kurtosis
datapaths need more small cells than planned. The cell area of a partition
is 5% below the planned 342,000 µm².

The partition's core area follows from section 6.1 as
(326,510 · 1.35 + 146,756) / 0.53 = 1,108,575 µm². Its shape is chosen so
that the die comes out at 1.6:1 with room east of the banks: the die's height
is four partition heights plus 197.8 µm (four channels of 40 and two margins
of 18.9), its width is 1.6 times that, and the east region beyond the banks
takes what the partition (2,276.16), the spines (60 and 100), a bank
(784.48) and two margins of 20.16 leave, about 350 µm. The resulting
outlines are given below. They are estimates until a routed run measures the
final utilization. The partition keeps this outline when its cells change
after the RTL freeze, because the top's die is at its area limit.

.. list-table:: Outlines
   :header-rows: 1

   * - Outline
     - Width (µm)
     - Height (µm)
     - Area (mm²)
   * - Partition core
     - 2,256.00
     - 491.40
     - 1.109
   * - Partition die
     - 2,276.16
     - 514.08
     - 1.170
   * - Top die
     - 3,611.04
     - 2,256.66
     - 8.149

9 RTL freeze
============

The RTL is frozen at commit 8157cbe, the last RTL change (the AHB register
read's wait state, section 5.4). From then on an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit.
The frozen sizes are given in the table below, from the synthesis of that
RTL by the flow.

.. list-table:: Sizes at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - ``kpb_beam`` cells without buffers, cell area
     - 23,522, 326,510 µm²
   * - ``kpb_top`` own cells without buffers, cell area
     - 14,170, 281,760 µm²
   * - Cells in all, four partitions and the top
     - 108,258
   * - Partition core at 53%, section 6.1
     - 2,256.00 × 491.40 µm, 1.109 mm²
   * - Top die
     - 3,611.04 × 2,256.66 µm, 8.149 mm²


Two top RTL changes followed the freeze, each called for by the sign-off
timing report of run ``top-route-9``: the engine's host read register
(section 5.3) and the release copies of the sample reset (section 2.3). The
partition is unchanged. The top's sizes after them are given below, from
the flow's synthesis at commit 585f9f0. The outline is unchanged.

.. list-table:: Top sizes after the two changes
   :header-rows: 1

   * - Figure
     - Value
   * - ``kpb_top`` own cells without buffers, cell area
     - 14,362, 294,102 µm²
   * - ``kpb_top`` flops
     - 3,916
   * - Cells in all, four partitions and the top
     - 108,450

A third top change, at commit 1c098cc, registers the engine's addend ahead
of its adder and merges the engines' host words at the bank fetch by an OR
(section 5.3, sixth review). It was called for by flat timing of release
1.1 with the PDK's standard-cell Liberty 0.1.4, which missed setup by
0.156 ns in engine 0's adder and by 0.087 ns in the fetch's response
register. The partition is unchanged. The top's sizes after it are given
below, from the flow's synthesis of that commit. The outline is unchanged.

.. list-table:: Top sizes after the engine and fetch change
   :header-rows: 1

   * - Figure
     - Value
   * - ``kpb_top`` own cells without buffers, cell area
     - 15,406, 312,364 µm²
   * - ``kpb_top`` flops
     - 4,176
   * - Cells in all, four partitions and the top
     - 109,494

Both levels then changed to mend faults of blanking, start-up, SEED, the bank
fetch and the AHB slave's reset, each with a test that fails without the
change (*KPB verification*, section 1). In the partition these are the guard
queue (section 4.5), ``busy`` (sections 4.7 and 4.14) and the tracker's seed
load (section 4.8). At the top they are the slave's reset and address
phases (section 5.4), the bank fetch's kept word (section 5.4), the root
gates' apply term and the far copy's synchronizer (sections 5.5 and 2.3). The
partition keeps its outline (section 8). The sizes after these changes are
given below, from the flow's synthesis in run ``release-1.3``.

.. list-table:: Sizes after the blanking, start-up and reset changes
   :header-rows: 1

   * - Figure
     - Value
   * - ``kpb_beam`` cells without buffers, cell area
     - 23,824, 331,224 µm²
   * - ``kpb_beam`` flops
     - 2,809
   * - ``kpb_top`` own cells without buffers, cell area
     - 15,044, 312,278 µm²
   * - ``kpb_top`` flops
     - 4,184
   * - Cells in all, four partitions and the top
     - 110,340

A last top change, at commit 0dff73f, lets the ``hresetn`` port mask the AHB
slave's two refusal flops, so that a reset asserted during a refusal ends it
at once (section 5.4). The partition is unchanged. The top's sizes after it
are given below, from the flow's synthesis in run ``release-1.4``. The
outline is unchanged.

.. list-table:: Top sizes after the change of the slave's response in reset
   :header-rows: 1

   * - Figure
     - Value
   * - ``kpb_top`` own cells without buffers, cell area
     - 15,033, 312,151 µm²
   * - ``kpb_top`` flops
     - 4,184
   * - Cells in all, four partitions and the top
     - 110,329
