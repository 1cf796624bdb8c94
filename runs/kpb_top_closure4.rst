==============================================
kpb_top closure, fourth pass: the ECO's clocks
==============================================

1 Design
========

Run ``top-route-12`` (``runs/kpb_top_closure3.rst``) left the top with
setup and hold met but the clocks and electrical checks failing, and flat
timing and the boundary skew failing. This record gives the causes, the
fixes of commits 754fcbd, 72887ce, 8109ef6 and c0c9fd7, the ECO variants
that were run, and the figures of runs ``top-route-13`` and
``top-route-13b``. Run ``top-route-13`` rebuilt the top from its clock tree
stage in the build folder of ``top-route-12``, whose partition, views and
placement it kept; ``top-route-13b`` is its routed database with the last
ECO.

2 Causes and fixes
==================

2.1 Clock balance on placement estimates
----------------------------------------

Both trees are balanced in the tree stage on placement estimates. On
sign-off's extraction of ``top-route-12`` the top's registers east of the
partitions arrived at 2.9 to 3.2 ns, 0.16 to 0.28 ns before the partitions'
registers on average, and the engines' record registers up to 0.55 ns
before. The west spine's input registers arrived at 3.4 to 3.7 ns, 0.549 ns
from the mean of the port registers. The fabric clock's branch to
``u_config`` ran round the banks and arrived 0.97 ns after its mean.

The ECO now runs in two parts (plan, section 2.4). Its clock part reads
sign-off's extraction of the routed database, plans a pad count for every
clock cell from the root down, and then inserts the pads beside the cells.
It splits the clock nets over the Liberty fanout limit in the same part,
and counts each split buffer in the plan. The repair part then works on
sign-off's extraction of the clock part's result.

The plan is made before any edit because the timer drops a net's extracted
wire once its pins change. A first trial on the routed database of
``top-route-12`` padded and measured in turn: one trunk read 0.16 ns
earlier after its first pad and took ten, 404 pads went in, and engine 1's
registers ended up to 0.8 ns late.

Padding alone left the west spine's own registers (``u_smp_reset``,
``u_combiner``, the input registers) up to 0.14 ns late, because they share
the west head's pads with the partitions and the row channels, and the
engines' record registers up to 0.3 ns before partition copies 1 and 2.
The clock part now takes the tree stage's pads out above a branch whose
latest sink is late and pads the cells below back up, and gives each
engine's gate its own copy's insertion as its target. Its result strayed
from the plan by up to 0.2 ns on some branches, so it runs a second time
on the extraction of the first.

2.2 Leaves across the west column
---------------------------------

The row channel trees grouped each trunk segment's registers in order
along the channel. A leaf of ``top-route-12`` took registers of the column
west of the banks 300 µm apart, with 333 ps of clock slew at typical. The
tree stage now halves each segment's registers along their wider spread
until a group holds 8. No leaf of ``top-route-13`` needed the clock part's
slew split, and the clock slew is 68 ps.

2.3 Repair on a timer without the new wires
-------------------------------------------

The first ECO of ``top-route-13`` reported +0.055 ns of setup where
sign-off then read −0.150 ns, in engine 0's adder (``read_written`` to
``low_sum``, about 7 ns of logic). Two effects were found. The repair
part's clock split changed clock nets after the balance, and the timer lost
their wires (fixed by the split in the clock part, review case G9). Setup
repair by buffering, cloning or pin swaps also changes nets' pins, so the
repair reads them without wire. With buffering off it still read +0.059 ns
after seven pin swaps (sign-off −0.161 ns). With sizing alone it read
−0.181 ns, and sign-off −0.175 ns.

The repair part now repairs setup by sizing alone. Each net that it
creates gets a wire load of 0.25 fF/µm over its pins' half-perimeter, and a
net that it buffers for length keeps its extracted wire load. An endpoint
that sizing leaves failing gets pads in front of its capture clock pin, as
far as the paths that the register launches allow. In ``top-route-13``
that is ``u_engine0.low_sum[25]`` with two pads (launch slack 6.1 ns).

2.4 One pin at its capacitance limit
------------------------------------

The ECO buffered only the nets over a limit on sign-off's extraction, and
its own antenna diodes then left ``u_engine1.host_data[21]`` at 300.5 fF
against 300. Nets within 5% of their driver's limit (the slow Liberty's
``max_capacitance``) are now buffered too.

2.5 Flat timing against sign-off
--------------------------------

Flat timing read the kit's standard-cell Liberty (revision 0.1.4), while
the flow and sign-off read the platform's copy (0.1.3). On ``top-route-12``
flat setup read −0.152 ns in engine 0's adder with the kit's files and
+0.034 ns with the platform's, equal to sign-off. Flat timing and the
budget report now read the platform's files.

3 ECO variants
==============

Each variant below was run on the routed database of ``top-route-13``
unless the row says otherwise, and judged by sign-off's timing, clocks and
electrical checks.

.. list-table:: ECO variants
   :header-rows: 1

   * - Variant
     - Result
   * - One part, padding and measuring in turn (routed database of
       ``top-route-12``)
     - 404 pads. Clocks and electrical pass. Setup −0.187 ns on
       ``hwdata`` into ``u_config``, hold −0.057 ns. Left out
   * - Two parts, planned pads, split in the repair part (routed database
       of ``top-route-12``)
     - Clocks and electrical pass. Setup −0.038 ns into a bank's
       ``A_MEN``, and one net with partial parasitics after the route.
       Left out
   * - Two parts, split in the repair part
     - Clocks pass, one pin at 300.5 fF, setup −0.150 ns (repair read
       +0.055 ns)
   * - Split planned in the clock part, near-limit nets buffered
     - Clocks and electrical pass, setup −0.194 ns (repair read
       +0.057 ns). Every other check of a whole run passes
   * - Setup repair without buffering, cloning and buffer removal
     - Setup −0.161 ns (repair read +0.059 ns)
   * - Setup repair by sizing alone
     - Setup −0.175 ns (repair read −0.181 ns)
   * - Sizing, wire loads on new nets, useful skew (``top-route-13``)
     - Setup +0.058 ns, hold +0.007 ns, every check but the record
       passes
   * - As the final, with the tree stage's pads taken out above a cell
       whose latest sink is late (2 above the west head, 18 in all), and
       each engine's gate padded to its own partition copy's insertion
     - Setup +0.052 ns, hold +0.093 ns, clocks and electrical pass. The
       west spine's pairs left the boundary skew, but engine 3's record
       registers ended at 3.04 ns and ``u_config``'s at 3.18 ns, earlier
       than planned, so 32 pairs lay beyond 0.3 ns (−0.336 to +0.325 ns)
       against 24
   * - As the one before, with a second clock pass on the extraction of
       the first (``top-route-13b``, final)
     - Setup +0.047 ns, hold +0.079 ns, every sign-off check passes, and
       the boundary skew passes at both corners

4 Results
=========

Run ``top-route-13`` is the routed database with the ECO of commit 8109ef6,
one clock pass. Its clock part planned 85 pads on the sample clock and 9
on the fabric clock, and split 21 clock nets with 58 buffers. On the
extraction of its result the sample clock's top registers spread from
3.324 to 3.862 ns (5% to 95%: 3.346 to 3.627 ns) against a target of
3.522 ns. The plan had put every padded branch at 3.442 ns or later, so
the fixed pad delay (0.151 ns) overstates the split buffers and some pads.

Run ``top-route-13b`` is the same routed database with the ECO of commit
c0c9fd7. The first clock pass took 18 of the tree stage's pads out (2
above the west head) and inserted 224, and the second, on the extraction
of the first, took one more out above the west head and inserted 95. The
repair part buffered 14 long nets, resized 11 cells and put 2 pads ahead of
``u_engine0.low_sum[25]``, and the ECO's route ended clean after two
antenna rounds. The first pass ran by ``make top-eco``; the second pass and
the repair part ran by a script with the Makefile's commands, under
variant names that were then renamed.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``top-route-12``
     - ``top-route-13``
     - ``top-route-13b``
   * - Sign-off verdict of the top
     - OPEN: clocks, electrical, record (28 checks pass)
     - PASS (31 checks), in the run after its figures were recorded
     - PASS (30 checks, ``lock`` not applicable in that checkout)
   * - Flat timing, setup / hold (both modes, both corners)
     - −0.152 / +0.033 ns (kit Liberty)
     - +0.058 / +0.069 ns
     - +0.047 / +0.079 ns
   * - Boundary skew, slow / fast corner
     - −0.550 to +0.454 / −0.241 to +0.211 ns, 551 pairs beyond 0.3 ns
     - −0.342 to +0.326 / −0.129 to +0.135 ns, 24 pairs beyond 0.3 ns
     - −0.232 to +0.213 / −0.127 to +0.160 ns, none beyond 0.3 ns
   * - Standby power
     - 14.31%
     - 14.09%
     - 14.30%
   * - Worst setup or recovery, slow corner
     - +0.034 ns
     - +0.058 ns
     - +0.047 ns
   * - Worst hold, every corner and mode
     - +0.060 ns
     - +0.007 ns
     - +0.079 ns
   * - Slew, capacitance, fanout over the limit
     - 0, 1, 0 pins
     - 0, 0, 0 pins
     - 0, 0, 0 pins
   * - Port-register skew, ``smp_clk`` / ``hclk``, slow corner
     - 0.549 / 0.969 ns
     - 0.379 / 0.382 ns
     - 0.106 / 0.378 ns
   * - Clock slew at typical
     - 333 ps
     - 68 ps
     - 68 ps
   * - Power, cell area, wire length
     - 227.8 mW, 535,970 µm², 3,664,800 µm
     - 227.2 mW, 536,180 µm², 3,595,800 µm
     - 227.8 mW, 538,780 µm², 3,597,200 µm

5 Open
======

* Nothing checks the second clock pass's result against its plan (case
  G2); sign-off's clocks check and the boundary skew judge it.
* The ECO reads the SDC before the parasitics, so its port delays refer
  to a register chosen on timing without wire (case G11).
* The second clock pass and the repair part of ``top-route-13b`` ran by a
  script, not by ``make top-eco``, and no clean ``make signoff`` has been
  run with the two passes.
