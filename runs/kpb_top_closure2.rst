=============================================
kpb_top closure, second pass and release run
=============================================

1 Design
========

Run ``top-route-10`` (``runs/kpb_top_closure.rst``) left the top with
slack, electrical, clocks and record open, flat timing and the boundary
skew failing, and standby power at 17.09%. This record gives the causes
found on its reports, the fixes of commit 6d33c5a, the attempts that were
run and left out, and the figures of run ``top-route-11``. That run is
release 1.0: ``make signoff`` from a clean checkout of commit
6d33c5a with an empty build folder, every stage at ``NUM_CORES=8``, whose
ECO stage stopped with GRT-0703; after two changes to ``eco.tcl`` alone
(573f7b6, 802fbd0), ``make signoff`` was called again in the same build
folder and rebuilt only the ECO stage before both sign-off runs and every
own check (``runs/release_1.0/make_signoff_time.txt``).

2 Causes and fixes
==================

2.1 Recovery on the sample reset
--------------------------------

The worst recovery path of ``top-route-10`` started at 5.06 ns, not at 0:

::

    0.0000    5.0506 ^ u_engine0.u_bank1.rdata_q[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    0.0000    5.0506 ^ input external delay
    0.0104    5.0606 ^ smp_rst_n (in)
    ...
    0.0590    7.5344 ^ u_smp_reset.release_n[4]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    7.3520    7.3520   max_delay
   -0.4886    6.8634   library recovery time
   -0.6710   slack (VIOLATED)

The reset ports had their input delay against the mean register arrival,
whose reference pin adds the tree's insertion to the start of the path, so
the bound of 7.352 ns, written to hold without clock latency, left 2.3 ns
for the reset net across the die. Both reset ports now take their input
delay against the ideal clock edge, so the bound counts from the port.
A sign-off run of the checks ``sdc``, ``constrained``, ``exceptions`` and
``slack`` on the layout of ``top-route-10`` with this SDC passed ``sdc``,
``constrained`` and ``exceptions``, and no longer listed a recovery miss.

2.2 Electrical: repair on global-route parasitics
-------------------------------------------------

The flow skipped its repair after global routing in ``top-route-10``,
because the incremental route that ends each round ran 40 minutes without
an end. On global-route parasitics that layout had 263 slew and 153
capacitance misses before detailed routing. The stall came back once more
in this pass (over 5 minutes when stopped), while a test of the same steps
on ``top-route-10``'s tree finished in 94 s, so its cause is not known.

The tree stage now ends with its own global route, a repair of design
rules, setup (to zero) and hold (0.05 ns) on its parasitics, and
legalization (``flow/kpb_top/grt_repair.tcl``). The routing stage then
routes the repaired design from the start. Design rules are also repaired
again wherever rebuffer chains are removed, since those chains were the
repeaters of their nets (95 slew and 101 capacitance misses after the
removal at the tree stage).

2.3 Standby power: the pads
---------------------------

The padding of ``top-route-10`` used 571 buffers of the trunk's size
(``sg13g2_buf_16``), each driving only the next pad or one clock cell, and
the clock tree drew 27.9 of the 34.4 mW in standby. Pads are now
``sg13g2_buf_4``, about 0.13 ns each at the slow corner.

2.4 Fabric clock port skew
--------------------------

On placement estimates the fabric clock's registers spread from 2.17 to
3.65 ns, and its port registers over 1.6 ns, against 0.6 ns allowed around
their mean. The rework of the sample clock bypassed every delay chain of
the builder, the fabric clock's too, and its long-wire buffers land on some
fabric branches only. Only the sample clock's chains are now bypassed, and
the fabric clock's early branches are padded to its 97th percentile less
0.1 ns: 3.28 to 3.71 ns after legalization.

2.5 Hold at an output port
--------------------------

The ECO repaired ``out2_h[7]`` to +0.05 ns of hold on sign-off's
extraction, and sign-off read −0.073 ns after the ECO's own route. The ECO
now repairs hold with 0.10 ns of margin.

3 Attempts left out
===================

.. list-table:: Attempts left out
   :header-rows: 1

   * - Attempt
     - Result
   * - Engine registers moved into their own channel after global
       placement (785 registers), so that each engine's tree needs no
       upright wire across a bank
     - Judged at the tree stage's global route against the same flow
       without the move: wire length 4.56 against about 4.1 million µm;
       slack before repair −1.990 / −1.332 ns (setup / hold) against
       −1.723 / −0.906 ns; repair took 1,320 s against 310 s and left
       −0.351 / −0.727 ns against −0.306 / +0.051 ns. Left out
   * - The flow's own repair after global routing, with its incremental
       route
     - The incremental route after the design-rule repair (268 buffers)
       ran over 5 minutes and was stopped; see 2.2
   * - A second full global route in the same session after the repair
     - In a test on ``top-route-10``'s tree, slack read −2.536 ns and slews
       up to 5.25 ns after it, against −0.950 ns before the repair; the
       cause was not found, and the second route runs in the routing
       stage's own session instead
   * - Pads of each partition's and engine's branch behind its root gate,
       so that they stop with the gated clock in standby
     - Left out after the tree stage on a misreading of the flow's
       boundary report: its earliest "register" of each copy, about 2.2 ns
       before the partition's registers, is the root gate itself, and it
       is there with the pads on either side of the gate (2.146 to
       2.242 ns in ``top-route-11``, 1.857 to 2.168 ns with the pads
       behind). The change remains a candidate for standby power and has
       not been routed

4 The engine branches
=====================

Under global-route parasitics the engines' branches are still late, and
this is the main open cause of setup and hold misses at the top. The
database of run ``top-route-11`` after global routing (``5_1_grt.odb``),
routed again and timed on global-route parasitics in a session of its own,
gives these arrivals of the rising clock edge at the slow corner:

.. list-table:: Clock arrivals on global-route parasitics, ``top-route-11``
   :header-rows: 1

   * - Sinks
     - Arrival (ns)
   * - Top registers, 5% to 95%
     - 4.645 to 5.567 (all 4.459 to 6.199)
   * - West spine registers
     - 4.740 to 4.914
   * - Partition registers (pin plus view insertion)
     - 4.568 to 4.653
   * - Engine 0 / 1 / 2 / 3 registers, median
     - 5.219 / 4.774 / 5.462 / 5.526
   * - Engine 0 registers, all
     - 3.826 to 6.199
   * - Fabric clock registers
     - 3.163 to 3.779

On placement estimates the same tree had the top registers at 4.026 to
4.747 ns. The global-route report of the run shows where the engines lose
time, on wires that placement estimates see as short:

::

    0.17    2.62 ^ wire8927/X (sg13g2_buf_8)          0.42 pF
    0.66    3.28 ^ u_engine0.u_gate_engine.u_cell/CLK  slew 1.26 ns
    0.32    5.71 ^ wire8898/X (sg13g2_buf_4)          0.48 pF
    0.93    6.64 ^ wire8897/A (sg13g2_buf_16)          slew 1.83 ns

The trunk reaches each engine's root gate, and the engine's tree reaches
its registers in the spine and the east region, with upright wires that
cannot cross the banks on Metal2 or Metal4 and so run round the bank
column. In the same session, padding every early branch to 5.490 ns (the
97th percentile less 0.1 ns) on global-route parasitics took 126 pads and
brought the top registers to 5.415 to 5.597 ns (5% to 95%) and the
partitions to 5.396 to 5.452 ns, but engine 0 kept 3.826 to 6.199 ns and
engine 1 started at 4.365 ns, since padding cannot make a late branch
early. ``insert_buffer`` stopped with signal 8 while global-route
parasitics were in use, so the pads were inserted on placement estimates
and timed on global-route parasitics. A fix needs trunks to each engine's
gate along the row channels and the east spine, as the row channels
already have, engine trees that keep to their channel, and this padding on
global-route parasitics in the flow; none of them is in the flow yet.

5 Results
=========

The table below compares the two runs on sign-off's reports and the
project's own checks. Figures of ``top-route-11`` are from the release
build of section 1; its report excerpts are in ``runs/release_1.0/``.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``top-route-10``
     - ``top-route-11``
   * - Worst setup or recovery, slow corner
     - −0.671 ns (reset recovery), −0.594 ns (engine adders)
     - −1.149 ns (engine adders, ``u_engine0.read_bank`` to ``u_engine0.low_sum[25]``); recovery passes
   * - Endpoints missing setup or recovery
     - 7 recovery, 18 setup
     - 32 setup
   * - Worst hold, every corner
     - −0.073 ns at one output port (``out2_h[7]``)
     - +0.024 ns, every hold and removal check passes
   * - Slew and capacitance over the limit, slow corner
     - 83 and 36 pins
     - 4 and 8 pins
   * - Port-register skew, ``smp_clk`` / ``hclk``, slow corner
     - 0.611 / 2.078 ns
     - 0.587 / 0.981 ns
   * - Other sign-off checks of the top
     - 25 pass
     - 24 pass; routing and LVS fail on one Metal5 short that the ECO's route left
   * - Flat timing, setup / hold (both modes, both corners)
     - −0.833 / −0.066 ns
     - −1.364 / −0.310 ns; boundary paths +0.834 / +0.088 ns
   * - Boundary skew, slow corner
     - −0.725 to +1.798 ns
     - −0.500 to +1.854 ns
   * - Standby against full load
     - 17.09%, fails
     - 12.95% (24.8 of 191.6 mW), passes
   * - Decision and west-to-east latency, every beam
     - 8 and 259 cycles
     - 8 and 259 cycles
   * - Scan shift, TopMetal2 spacing
     - pass (chain order checked), pass
     - pass (chain order checked), pass

Closed by this pass: the reset recovery, every hold check of the top,
standby power, every partition boundary and port budget (``make budgets``)
and the boundary paths of flat timing. Electrical fell from 83 and 36 pins
to 4 and 8, and the fabric clock's port skew from 2.078 to 0.981 ns. The
worst setup is worse, −1.149 against −0.594 ns: the repair on global-route
parasitics saw the engines' late branches (section 4) and put hold delay on
nets that the engines' adders share, here a 1.24 ns delay cell on
``u_engine0.read_bank``'s fanout. The ECO's detailed route ended with one
violation left after 64 rounds, a Metal5 short between VDD and
``u_engine0.u_bank1.dout[57]`` at bank 1's pin edge, which sign-off's
routing and LVS checks report; the ECO does not yet fail on, or reroute,
a violation left by its route. The ECO's own report of its last route
(``eco_route_drc.rpt``) lists that net three times, each a short with VDD
on Metal5 at y = 1909.34 to 1911.34 µm, where the banks' Metal5 supply
straps run along bank 1's pin edge. A trial of the same ECO that cleared
that net's wires and routed it again whenever its route left a violation
ended three times with the same three shorts, at x = 2912.92, 2942.56 and
2985.88 µm, so a reroute alone does not mend it; the supply straps at that
pin edge, or the net's access to its pin, must change. The trial is not in
the flow.

The next steps, in order: trunks to each engine's gate along the row
channels and the east spine, and padding on global-route parasitics at the
end of the tree stage (section 4); the ECO to clear and reroute the nets of
any violation its route leaves, and to fail if one stays; the partitions'
pads behind their root gates for standby margin.

6 Not checked
=============

The single uninterrupted ``make signoff`` of the release commit was not
run: the first call stopped in the ECO stage, and the second call rebuilt
only that stage in the same build folder. The nets on the four slew pins
were not traced to the reason why the ECO's design-rule repair left them.
The flat hold miss of −0.310 ns (a removal check from
``u_smp_reset.release_n[6]`` to ``u_engine2.written[5]``), which sign-off's
timing of the top passes, was not reconciled with it. The padding on
global-route parasitics of section 4 was tried in a session of its own and
not routed.
