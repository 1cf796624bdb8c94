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
     - ``hreadyout`` high in reset. An address phase at the two edges in
       which the synchronizer still holds the slave is caught by two flops
       without reset and refused with the two-cycle ERROR and no effect.
       The ``hresetn`` port masks them, so a reset asserted during the
       refusal ends it at once. The slave takes address phases on the bus's
       ``hready`` and asks nothing of the fabric
     - ``test=firstaccess``, first transfer at the first edge that samples
       ``hresetn`` high, with ``hready`` high outside this slave's data
       phases, and ``hresetn`` asserted again inside each cycle of such a
       refusal
   * - S4
     - The root clock gate closes before a sleeping partition has acted on a
       one-cycle ``det_comb``, so a stale blank appears at wake-up
     - major
     - The gate stays open for 4 cycles after ``det_comb`` falls. ``busy`` is
       high from the reset until the partition's start-up has ended, and the
       gate is also open in the three cycles after a window start that
       applies a configuration, so a partition's start-up and the values it
       takes never depend on when its first edges come
     - ``test=standby``, ``test=startup``

3 Third review
==============

Three changes made after the RTL freeze were read against the requirements,
the plan and the interface: the read-data register of the read-modify-write
engine, the release stage of the sample reset, and the rebuilt clock
distribution with its test protocol. The eight testbench runs pass on the
changed RTL. The read-data register and the release stage gave no failing
case. The clock figures below are estimates from the top's clock tree stage
on placement parasitics, which use one wire RC at both corners. The table
gives the fix that was taken for each case.

.. list-table:: Third review cases
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The tree is padded at the slow corner only, and its long H-tree wires
       scale less between corners than the partition's tree. The clock of
       ``u_engine3.rec_q_addr`` arrives 0.16 ns after the registers of
       ``u_beam3`` at the slow corner (3.755 against 3.598 ns) and 0.66 ns
       after them at the fast corner (2.428 against 1.770 ns). Hold on the
       partition outputs into the engines and the east output registers
       must absorb this, although section 6.3 assumes 0.3 ns
     - major
     - The wires that the bypassed delay chains leave are buffered every
       300 µm, so that every branch is mostly cell delay and scales like
       the partition's tree. Hold at the fast corner is repaired by the
       flow and the ECO, and the skew at both corners is measured by flat
       timing (plan section 2.4). Still open after routing: the engine
       branches arrive up to 0.79 ns after the partitions' registers at the
       fast corner and 1.8 ns at the slow one
     - ``make flat-timing`` (boundary skew and hold at the fast corner),
       the clock tree stage's boundary report at the fast corner
   * - T2
     - The padding target is the 97th percentile of the top sinks less the
       tolerance, and padding only adds delay, so 3% of the top sinks stay
       later than target plus tolerance. After padding the top sinks span
       3.338 to 3.772 ns against a target of 3.574 ns, and
       ``u_engine3.rec_q_addr``, which faces a partition, is 0.18 ns late.
       The first share of ±0.10 ns is not met, and the three shares add up
       to about 0.38 ns
     - minor
     - The target stays at the 97th percentile, so that a few late leaves
       do not delay the whole tree. The first share of the budget in plan
       section 2.4 is the spread measured after padding
     - ``make flat-timing`` (boundary skew at the slow corner)
   * - T3
     - The bank clocks are left early because an early SRAM clock is said
       only to help. It also shortens the setup of the bank inputs. The
       clock of ``u_engine0.u_bank0`` arrives 1.13 ns before that of
       ``u_engine0.rec_q_valid``, and the path from that register to
       ``A_MEN`` has 0.493 ns of slack at the slow corner, the least of any
       bank path. The read data out of the banks has 1.344 ns
     - minor
     - Plan section 2.4 states the trade. The bank input paths are timed
       by sign-off like any other, so the advance is bounded by their
       setup slack there
     - Sign-off timing (setup into the bank macros at the slow corner)
   * - T4
     - Mode ``shift`` now holds both resets at 1, which removes the only
       check of the reset ports in ``test_mode``. Flat timing of run
       ``top-route-9`` in that mode had removal of −0.422 ns from
       ``smp_rst_n`` at the sample reset synchronizer and −0.308 ns at
       ``u_gate_control.valid_last[2]`` at the fast corner. The capture
       row of interface section 6 lets the tester drive the resets without
       any timing, so a reset released at a capture edge can release part
       of a domain one edge before the rest
     - minor
     - Interface section 6 allows a reset to change in capture only while
       both clocks are stopped, at least 10 ns from any edge. A reset
       change then meets no clock edge, so mode ``shift`` keeps the reset
       ports at 1
     - Sign-off timing in mode ``shift`` (recovery and removal from the
       reset ports)
   * - T5
     - The integration notes still say that a sample-domain access is
       served up to 4 ``hclk`` cycles after ``smp_rst_n`` rises, and that
       the release passes two flops. The fabric's copy can be released
       82.1 ns after the port rises, in the fifth ``hclk`` cycle, so an
       access made as the notes allow ends with ERROR
     - minor
     - Integration notes section 2.2 give 82.1 ns, from the fifth ``hclk``
       cycle, and the release stage of the sample reset
     - ``test=resets`` for the behaviour. The text of the notes is not
       covered

4 Fourth review
===============

The east part of the sample clock tree was rebuilt on trunks that keep to
the free channels (plan section 2.4). The changed plan and its script were
read against the requirements before the tree was routed. The table gives
each case and the fix that was taken. Figures that need the routed tree
are in the run record of ``top-route-12``.

.. list-table:: Fourth review cases
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The feed along the middle row channel put three trunk buffers in
       the gap between bank pairs 1 and 2, which holds no cells. The
       legalizer moved one of them 217 µm into engine 1's gap, across a
       bank, so the feed of every east sink ran round the column again
     - major
     - The feed ends at a buffer in the west column, which drives the
       spine head across the bank column
     - Position of ``east_feed_bridge`` and the feed buffers after
       legalization, in the tree stage's log and database
   * - F2
     - The engine clock gates moved to the east column, up to 1.1 mm from
       the logic that drives their enables, and their clock arrives ahead
       of their registers. Only the root gates have an enable budget
     - medium
     - None in the plan. The gating checks are timed by sign-off like
       any other setup path and repaired by the flow
     - Sign-off timing (clock gating setup at the slow corner)
   * - F3
     - The feed, the spine and the ungated trunks toggle in standby, and
       the pads sit as high in the tree as they can, above the gates.
       Run ``top-route-11`` stood at 12.95% against 15%
     - medium
     - None. Standby power is measured on the routed top
     - ``make standby-power``
   * - F4
     - The 3% of top registers above the padding target, about 110, stay
       late, and padding cannot make them earlier
     - medium
     - The target rule is kept. The late tail is read from the tree
       stage's report and from the boundary skew
     - ``make flat-timing`` (boundary skew), sign-off clocks check
   * - F5
     - A gap trunk's head drives an unbuffered wire to the median of its
       registers, up to 870 µm for groups of west-column registers, and a
       branch with a larger share of wire drifts against the padded cells
       at the fast corner
     - medium
     - Ungated west-column registers join the row channel trees, which
       end beside them. Gated ones stay below their engine's gate, and
       the longest head wire left is about 860 µm (engine 0's registers
       of the west column, north of its banks)
     - ``make flat-timing`` (hold and boundary skew at the fast corner)
   * - F6
     - The bank branch now hangs off the engine gate's buffer in the east
       column, so the bank clocks can be earlier still against their
       engine registers, which costs setup on the bank inputs. The ECO's
       split of the builder's first engine buffer matched nothing any more
     - low
     - The ECO step was removed. The bank inputs stay timed by sign-off
       (case T3)
     - Sign-off timing (setup into the bank macros)
   * - F7
     - A gate's own gap is chosen by the registers inside the bank
       column only
     - low
     - None. The tree stage's log gives each gate's gap and register count
     - Tree stage log
   * - F8
     - The check that the feed's channel continues into a bank gap could
       never fail
     - low
     - The check now tests the channel's height against every bank row
     - Tree stage (stops with an error)
   * - F9
     - The plan did not mention the buffer behind each engine gate, and
       still gave the figures of ``top-route-11`` after the skew table
     - low
     - Plan section 2.4 updated
     - Reading of the plan
   * - F10
     - The west trunks took every sample-clock register west of the
       partitions' edge, gated or not, so an engine register placed there
       would have lost its clock gate
     - low
     - Registers behind a clock gate stay below their gate
     - Tree stage log (each engine gate keeps its 564 registers)

5 Fifth review
==============

After routing, both clock trees are padded once more in the clock part of
the ECO, on sign-off's extraction, and the ECO's repair part then works on
the extraction of that result (plan section 2.4). The changed plan and its
scripts were read against the requirements before the ECO was run on
``top-route-13``. The table gives each case and what was done about it.

.. list-table:: Fifth review cases
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Padding only adds delay. The west spine's own registers share the
       west head's pads with the partitions and row channels and stay
       later than the target
     - major
     - The clock part takes the tree stage's pads out above a branch
       whose latest sink is late, and pads the cells below back up. In
       ``top-route-13b`` two pads came out above the west head in the
       first pass and one in the second
     - Flat timing, boundary skew
   * - G2
     - Pad counts are planned with one fixed delay, and nothing compares
       the result with the plan
     - major
     - After its edits the clock part times every planned sink again, with
       each edited net's extracted wire capacitance set back as a load, and
       stops when a sink differs from its plan by more than 0.60 ns in the
       first pass or 0.30 ns in the second, which corrects the first. On
       the database of the engine change the first pass ended up to
       0.57 ns early and the second within 0.15 ns
     - ``make top-eco-selftest`` (a first pass planned on twice the pad
       delay is stopped, at −0.861 ns on hclk; a second pass planned so
       stays within 0.28 ns and passes), the clock part's ``ECO plan``
       lines, sign-off clocks check, flat timing's boundary skew
   * - G3
     - The target mixes derated pin arrivals with the view's underated
       insertion, about 0.08 ns
     - medium
     - The view's insertion is taken with the top's late cell derate of
       1.05 (1.614 ns becomes 1.695 ns), so both sides carry the derate.
       Each engine's gate takes its own copy's insertion as its target
     - The clock part's ``ECO view insertion`` line, flat timing's
       boundary skew
   * - G4
     - The fabric clock's target is set by its single latest register
     - medium
     - None. The port skew is within its 0.6 ns
     - Sign-off clocks check
   * - G5
     - Pads planned above a clock gate toggle in standby
     - medium
     - None. Standby power is measured on each run
     - ``make standby-power``
   * - G6
     - Pads above an engine gate delay its banks, which the plan does not
       count
     - medium
     - The plan names it. Setup into the banks is timed by sign-off
     - Sign-off timing
   * - G7
     - A leaf split adds a buffer stage after the plan
     - medium
     - None. No leaf needed a split on ``top-route-13``
     - Clock part log
   * - G8
     - High-slew leaves were searched after the pads, on nets whose
       extracted wire the timer no longer counts
     - medium
     - The leaves are found before any edit
     - Clock part log
   * - G9
     - The repair part split clock nets over the fanout limit after the
       trees were balanced, and its timer then read those clock paths
       without their wire: on ``top-route-13`` it reported +0.055 ns where
       sign-off read −0.150 ns in engine 0's adder
     - major
     - The clock part splits them, and its plan counts each split buffer
     - Sign-off timing of the ECO's result
   * - G10
     - Nothing bounds how far legalization moves a pad
     - medium
     - None
     - Sign-off clocks check
   * - G11
     - The ECO reads the SDC before the parasitics, so its port delays
       refer to a register chosen on timing without wire
     - medium
     - The ECO reads the extraction, then the SDC, then the extraction
       again, as sign-off does. Its one session holds both corners, so its
       reference register is the one nearest the mean at both, where
       sign-off chooses one for each corner
     - The ECO's ``ECO port delay reference`` lines, sign-off timing of
       the ports
   * - G12
     - The tree stage's leaf grouping halves by count and can still group
       registers that stand far apart
     - minor
     - None. Clock slew passes on ``top-route-13``
     - Sign-off clocks check

6 Sixth review
==============

The engine and the bank fetch were changed for setup at the slow corner with
the PDK's standard-cell Liberty 0.1.4, where engine 0's path from its bank
select through the written-bit gate and the low adder missed by 0.156 ns and
the fetch's path from its beam register to the response register missed by
0.087 ns (plan section 5.3). The changed section was read against the
requirements and the plan by a reviewer who had no part in it, before the
RTL was written. The table gives each case and what was done about it.

.. list-table:: Sixth review cases
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With only the addend registered in cycle 2, the adds in cycles 3 and
       4 read the record word after the next read has replaced it, so word k
       of a release is written as bank[k] + record[k+1]
     - medium
     - The record word, bank and address are registered beside the addend
       in cycle 2, and the plan's stage table says so
     - Sign-off testbench (every run checks the banks word by word against
       the model), engine unit test
   * - H2
     - A hand-written parallel-prefix adder does not survive synthesis: the
       top is mapped by ABC for area against the clock period, which gave
       about 32 gates in series for it, as for a plain sum
     - medium
     - The prefix adder is left out. The adder is budgeted as a carry chain
       from the addend register (plan section 5.3), about 0.6 ns to spare
       at the slow corner with Liberty 0.1.4
     - Kit-Liberty flat timing of the release run
   * - H3
     - A fetch taken in the cycle before a swap has its even word granted in
       the swap cycle and its odd word one cycle later, after the old readout
       bank's written bits are cleared, so the odd word returns 0, which is
       neither side of the swap. The fault was there before this change
     - medium
     - The odd word of a pair takes the written bit sampled with the even
       word
     - Engine unit test, pair read across a clear
   * - H4
     - The plan gave only the window spacing of releases as the reason why a
       word address never repeats between its read and its write, which
       does not cover the words of one record, and the RTL comment said six
       cycles
     - minor
     - Both reasons are given, and the comment says five cycles
     - Sign-off testbench, engine unit test
