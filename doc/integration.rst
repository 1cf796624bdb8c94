=================
KPB integration
=================

1 Design
========

KPB is a hard block of 3611.04 × 2256.66 µm in IHP SG13G2 that blanks
radio-frequency interference pulses in the V and H samples of four beams and
adds the moments of clean 256-sample windows into moment banks, which a host
reads over AHB-Lite. It is placed between the ADC capture block at its west
edge and the subband channelizer at its east edge. It takes one sample per
polarization per beam in every cycle of the 136 MHz sample clock and passes
the blanked samples east D + 4 cycles later. Four copies of the hardened
partition ``kpb_beam`` (``u_beam0`` at the north to ``u_beam3``) form a
column at the west of the die, and the eight moment banks with their
engines lie east of it. The function is specified in *KPB kurtosis and
pulse-blanking detector* and the ports and registers in *KPB interface*.

The figures in this document are those of release 1.0, commit 802fbd0,
from run ``top-route-11`` of both levels (*KPB runs*, section 1), unless a
figure names another run. The partition is signed off; the top is not.
The top's open items are in section 10.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has the two clocks below. They are asynchronous to each other,
and every path between them passes a synchronizer or a four-phase
handshake, so no phase relation is needed. The insertion delay is the mean
clock arrival at the registers of the top level, from sign-off of run
``top-route-11``. Every port budget of section 5 counts from this mean
arrival, so a neighbour that abuts the block must balance its own clock
tree to it.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Edge
     - Period, ``func``
     - Period, ``shift``
     - Setup / hold uncertainty
     - Insertion delay, slow / fast
   * - ``smp_clk``
     - west
     - 7.352 ns (136 MHz)
     - 40 ns
     - 0.2 / 0.05 ns
     - 4.782 / 2.006 ns
   * - ``hclk``
     - north
     - 20 ns (50 MHz)
     - 40 ns
     - 0.5 / 0.05 ns
     - 3.870 / 1.599 ns

2.2 Resets
----------

``smp_rst_n`` resets the sample domain and ``hresetn`` the fabric domain.
Their rules are given in the table below.

.. list-table:: Reset rules
   :header-rows: 1

   * - Rule
     - Value
   * - Polarity
     - Active low
   * - Assertion
     - Asynchronous, at any time
   * - Release
     - Asynchronous at the port, synchronized by two flops in its own
       domain. The sample reset then passes one more flop, replicated
       for each load region, so the sample domain leaves reset at the
       third edge that samples ``smp_rst_n`` high
   * - Minimum low time
     - 4 cycles of the slower clock, 80 ns in mode ``func``
   * - Order
     - Either reset can be asserted and released alone

A reset of one domain alone clears that domain only. While the sample
domain is in reset, the beam inputs are ignored, the east outputs are 0, and
every AHB access that needs the sample domain ends with an ERROR response.
After ``smp_rst_n`` is released, such accesses are served once the fabric's
copy of the sample reset is released, up to 82.1 ns later, from the fifth
``hclk`` cycle after the release. While
the fabric domain is in reset, the sample domain keeps its applied
configuration and keeps processing, and an apply, snapshot or bank read in
flight is lost.

While the fabric domain is in reset, and until the cycle after its
synchronized reset is released, ``hreadyout`` is low. The fabric must hold
``hready`` low to this slave from reset until ``hreadyout`` has first been
high, because an address phase taken earlier is lost.

3 Floorplan and abutment
========================

3.1 Edges
---------

The core is inset by 20.16 µm at the west and east edges and by 18.90 µm at
the south and north edges. The ports are placed on the edges given below.
Each beam's west and east ports lie at the height of its partition row, and
the west clock and reset at mid-height. The exact positions are in
section 9.

.. list-table:: Edges
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Pin layer
   * - West
     - ADC capture block
     - ``smp_clk``, ``smp_rst_n``, ``adc<b>_v``, ``adc<b>_h``,
       ``adc<b>_valid``
     - Metal3
   * - East
     - Subband channelizer
     - ``out<b>_v``, ``out<b>_h``, ``out<b>_valid``, ``out<b>_blank``
     - Metal3
   * - North, above the north-east corner
     - Fabric
     - ``hclk``, ``hresetn``, AHB-Lite, ``int_strobe``, ``irq``
     - Metal2
   * - South, below the east spine
     - Tester
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2

3.2 Layers and routing over the block
-------------------------------------

The block uses every metal layer, as the table below shows. The eight banks
block Metal1 to Metal4 over their whole area.

.. list-table:: Layer use
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - Cell pins and rails
   * - Metal2 to Metal5
     - alternating
     - Signals of both levels. Metal5 also carries the partition's straps
       (1.6 µm, pitch 45.36 µm) and the straps over the banks
   * - TopMetal1
     - vertical
     - Supply straps of both levels, 2.2 µm wide at a pitch of 75.6 µm,
       which are also the partition's supply pins
   * - TopMetal2
     - horizontal
     - The block's supply pins (section 4)

The integrator must not route over the block on Metal1 to TopMetal1. On
TopMetal2, an east-west wire can pass between two strap pairs, where
63.155 µm lie between the facing edges, if it keeps the kit's TopMetal2
spacing to the straps and, when it is wider than 5 µm, rule TM2.bR. Such a
wire is not in the block's extracted parasitics.

4 Power
=======

The block has one supply, VDD and VSS, at 1.2 V nominal (1.08 V at the slow
and 1.32 V at the fast corner). Its pins are 28 pairs of TopMetal2 straps,
4 µm wide, that run across the core from x = 20.16 µm to x = 3590.88 µm.
The VSS strap of pair k (k = 0 to 27) is centred at
y = 28.900 + 79.155 · k µm and its VDD strap 12 µm above it. The straps
end 20.16 µm inside the die edge, so the integrator's TopMetal2 must reach
over the margin to every strap end that it feeds.

The static drop of 3% per rail is shared as 1.5% in the partition and 1.5%
at the top. Each analysis holds the supply pins of its level at the ideal
supply, so the worst drop in a partition is the sum of the two levels. The
drops measured by sign-off are given below.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Budget
     - VDD
     - VSS
     - Run
   * - ``kpb_beam``, at its TopMetal1 pins
     - 1.5%
     - 0.108% (1.30 mV)
     - 0.105% (1.26 mV)
     - ``top-route-11`` (as ``beam-route-final``)
   * - ``kpb_top``, at its TopMetal2 pins
     - 1.5%
     - 0.177% (2.12 mV)
     - 0.310% (3.71 mV)
     - ``top-route-11``
   * - Both levels
     - 3%
     - 0.285%
     - 0.415%
     -

The drop of the integrator's grid up to the TopMetal2 pins is not in these
figures. Sign-off gives 224.4 mW for the testbench's workload at the
typical corner (about 187 mA) in run ``top-route-11``, with each partition
counted at the 48.23 mW of its own run and without glitch power.

5 Timing budgets
================

5.1 Top ports and partition boundary
------------------------------------

A port budget is the delay outside the block, counted from the mean clock
arrival of section 2.1. The minimum delay of every port is 0.0 ns. In mode
``func`` the test ports get a quarter of their clock's period, and the
resets are asynchronous inputs bounded by 7.352 ns from the port without
clock latency (their input delay counts from the ideal clock edge, not
from the mean arrival), with no hold check. Every port has a budget of
10 ns in mode ``shift``. For an input group the slack is that of the
endpoints whose worst path starts at one of the group's ports, from the
top's sign-off timing.

Each partition copy is hardened against one set of port budgets, which
split the 7.152 ns of a boundary path between the top and the partition
(*KPB kurtosis and pulse-blanking detector*, section 6.3). Its slack comes
from flat timing of the sign-off netlists and parasitics of both levels in
mode ``func``. The budget column gives the top's and the partition's share.
The ``det_out`` and ``det_comb`` rows form the detect loop and are left out
of the other output and input rows. Setup of ``rst_n`` is its recovery
check and hold its removal check. The scan rows are paths between the south
ports and the partition, which have a quarter of the period at the port and
no partition share.

Both tables below are written by ``make budgets`` and ``make budgets-doc``
from run ``top-route-11`` (the release build of release 1.0), and every
budget is met there.

.. include:: budgets.rst

5.2 Detect loop
---------------

The decision latency of 8 cycles holds only if the detect loop closes in one
cycle at each step. ``det_out`` leaves the register
``u_beam<b>/u_detector.det_out`` (edge k + 4 of the decision chain), the
combiner's register ``u_combiner.det_comb`` takes it at edge k + 5, and the
guard's input register ``u_beam<b>/u_guard.det_q`` takes ``det_comb`` at
edge k + 6. ``make budgets`` fails if a loop path starts or ends at any
other register. Both steps are single-cycle paths with at least +3.588 ns
of setup slack at the slow corner and +0.273 ns of hold slack at the fast
corner in run ``top-route-11``.

6 Standby power and latency
===========================

Standby power is measured against full load in a gate-level simulation of
both levels' sign-off netlists without delays, with the parasitics of both
levels, at the typical corner (1.20 V, 25 C) and a sample clock of
7.352 ns (``make standby-power``). Full load is the power testbench's
sustained workload, with all four beams valid in every cycle, noise, and a
pulse every 2048 cycles on one beam or on all. Standby has every
``adc<b>_valid`` low and the bus idle, and its window opens once every
partition clock has been stopped for 256 cycles. Each window is 4096
cycles. The standard-cell power of run ``top-route-11`` is given below.
The SRAM macros are not counted (33.508 mW at full load, 0.007 mW in
standby), and every driven net has the parasitics of its level, both
halves of each boundary net joined.

.. list-table:: Standby power, standard cells, typical corner
   :header-rows: 1

   * - Figure
     - Full load
     - Standby
   * - Internal
     - 141.865 mW
     - 18.057 mW
   * - Switching
     - 49.734 mW
     - 6.729 mW
   * - Leakage
     - 0.031 mW
     - 0.031 mW
   * - Total
     - 191.631 mW
     - 24.817 mW
   * - Clock tree share
     - 45.6%
     - 74.1%
   * - Standby against full load (at most 15%)
     -
     - 12.95%

The latencies of every beam were measured on the same netlists, without
delays, by the testbench's ``workload`` run at D = 255
(``make gate-latency``). The decision latency runs from a sample on the west
ports to the first blank that it causes at the read side, and the
west-to-east latency from the west ports to the east ports. The results of
run ``top-route-11`` are given below.

.. list-table:: Latency in cycles of smp_clk
   :header-rows: 1

   * - Beam
     - Decision latency (at most 10)
     - West to east at D = 255 (at most 260)
   * - 0
     - 8
     - 259
   * - 1
     - 8
     - 259
   * - 2
     - 8
     - 259
   * - 3
     - 8
     - 259

7 Test
======

All registers are scanned except the first stage of each synchronizer. The
11 chains never mix clocks and are listed below with their lengths in the
final netlists of run ``top-route-11`` (``make scan-shift``). The SRAMs are
on no chain, and their BIST inputs are tied inactive.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Flops
   * - 0, 1
     - ``smp_clk``
     - ``u_beam0``
     - 1402 each
   * - 2, 3
     - ``smp_clk``
     - ``u_beam1``
     - 1402 each
   * - 4, 5
     - ``smp_clk``
     - ``u_beam2``
     - 1402 each
   * - 6, 7
     - ``smp_clk``
     - ``u_beam3``
     - 1402 each
   * - 8
     - ``smp_clk``
     - Top, sample domain
     - 1622
   * - 9
     - ``smp_clk``
     - Top, sample domain
     - 1622
   * - 10
     - ``hclk``
     - Top, fabric domain
     - 659

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. For shift the tester
sets ``test_mode`` and ``scan_en`` high and runs both clocks at 25 MHz, at
any phase to each other. It holds ``smp_rst_n`` and ``hresetn`` high for the
whole of shift (*KPB interface*, section 6), because ``test_mode`` bypasses
the reset synchronizers and a reset pulse would clear the chains. A full
load or unload takes 1622 shift cycles. The scan ports have a budget of
10 ns of the 40 ns period (section 5.1). Only shift is timed. Capture, with
``scan_en`` low and ``test_mode`` high, is not a timed mode.

8 Hand-off views
================

``make views`` writes the hand-off views into ``build/views/``, with a
``SHA256SUMS`` file over them. They are listed below, where ``<level>`` is
``kpb_top`` or ``kpb_beam``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``<level>.gds``
     - The top's merges the partitions and the banks
   * - LEF abstract
     - ``<level>.lef``
     -
   * - Liberty
     - ``<level>_<corner>.lib``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - Verilog netlist
     - ``<level>.v``
     - Sign-off netlist
   * - SPEF
     - ``<level>_<corner>.spef``
     - Sign-off extraction of each corner
   * - SDC
     - ``<level>_<mode>.sdc``
     - Modes ``func`` and ``shift``
   * - Budget SDC
     - ``kpb_beam_budget.sdc``
     - Partition port budgets of section 5.1, counted from the ideal clock
       edge

9 Pin order
===========

The pins of every edge are listed below in order.

.. include:: pins.rst

10 Open items
=============

The items below are open in release 1.0 (run ``top-route-11``). They are
the rows of sign-off's pending list (``signoff/pending``), with the
figures of that run and of the project's own checks on its final
netlists. The cause of the first, the third and the boundary skew is the
same: the clock branches of the engines and part of the fabric clock run
round the bank column after routing, which the trees' balance on placement
estimates does not see.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Finding
   * - Sign-off slack
     - Setup −1.149 ns at 32 endpoints at the slow corner, in the engines'
       adders (``u_engine0.read_bank`` to ``u_engine0.low_sum[25]``);
       every hold, recovery and removal check passes
   * - Sign-off electrical
     - 4 pins over the slew limit at the slow corner (worst 5.352 ns) and
       8 over the capacitance limit (worst 355.8 fF against 300 fF)
   * - Sign-off clocks
     - Port-register skew 0.587 ns against 0.5 ns on ``smp_clk`` and
       0.981 ns against 0.6 ns on ``hclk`` at the slow corner (0.670 ns at
       typical); clock slew passes (89.7 ps)
   * - Sign-off routing and LVS
     - One Metal5 short between VDD and ``u_engine0.u_bank1.dout[57]`` at
       (2942.66, 1910.34) µm, left by the ECO's route
   * - Sign-off record
     - The top's figures differ from its recorded row; it is recorded
       again once it is signed off
   * - Flat timing
     - Setup −1.364 ns at 69 endpoints (the paths of the sign-off slack
       item), hold −0.310 ns at one endpoint at the slow corner and
       −0.114 ns at four at the fast corner; the boundary paths pass
       (+0.834 ns setup, +0.088 ns hold at slow)
   * - Boundary clock skew
     - Boundary register pairs lie −0.500 to +1.854 ns apart at the slow
       corner against the 0.3 ns of the partition budgets
