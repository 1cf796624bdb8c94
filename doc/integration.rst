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

The figures in this document are those of release 1.5 (commit e095fff), from
run ``release-1.5`` of both levels, unless a figure names another run. That
run is one ``make signoff`` of the release commit in a clean checkout (*KPB
runs*, section 1). The partition's database is that of run
``top-route-18``, byte for byte, and only its timing views were written
again. The top was built on it in the same checkout, at a commit with the
same top inputs, and ``make signoff`` found both levels up to date. Both
levels give SIGNOFF PASS, with and without ``--release``. Flat timing of
both levels passes with the flow platform's Liberty 0.1.3 and with the
PDK's 0.1.4, at a setup slack of +0.304 ns and +0.178 ns at the slow
corner. Release 1.5 is therefore signed off at both levels. Section 10
lists what remains.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has the two clocks below. They are asynchronous to each other,
and every path between them passes a synchronizer or a four-phase
handshake. No phase relation is needed. The insertion delay is the mean
clock arrival at the registers of the top level, from sign-off of run
``release-1.5``. The port budgets of section 5 count from the arrival of
the register nearest this mean, and a neighbour that abuts the block must
balance its clock tree to it. At the slow corner every port register of
``smp_clk`` is clocked within 0.132 ns of the mean, and every one of
``hclk`` within 0.339 ns. The uncertainty below is that of mode ``func``.
In mode ``shift`` the setup uncertainty is 0.5 ns on both clocks. Sign-off
applies an on-chip variation of 5% to every cell and net delay.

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
     - 3.393 / 1.488 ns
   * - ``hclk``
     - north
     - 20 ns (50 MHz)
     - 40 ns
     - 0.5 / 0.05 ns
     - 3.290 / 1.412 ns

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
       for each load region. The sample domain leaves reset at the
       third edge that samples ``smp_rst_n`` high
   * - Minimum low time
     - 4 cycles of the slower clock, 80 ns in mode ``func``
   * - Order
     - Either reset can be asserted and released alone

A reset of one domain alone clears that domain only. While the sample
domain is in reset, the beam inputs are ignored, the east outputs are 0, and
every AHB access that needs the sample domain ends with an ERROR response.
After ``smp_rst_n`` is released, such accesses are served once the fabric's
copy of the sample reset is released. That copy is released within five
``hclk`` cycles of the port's rise, at most 82.1 ns later. For D cycles
after the sample reset is released the east outputs are invalid, with
valid, blank, V and H all 0 (*KPB interface*, section 2). While the fabric
domain is in reset, the sample domain keeps its applied configuration and
keeps processing. An apply, snapshot, bank read or swap event in flight is
abandoned, and the sample domain returns its side to idle (*KPB interface*,
section 5).

The slave takes an address phase on the bus's ``hready``, as AHB-Lite
asks, and the bus needs no special handling at the release. ``hreadyout``
is high and ``hresp`` low while ``hresetn`` is low. Both follow its
assertion through logic, with no clock edge, and the master drives IDLE
then, as a master in reset does. This path from ``hresetn`` to the two
outputs has no setup check, because the master is in reset when the port
falls and the release never changes the response. A transfer whose address phase falls at
one of the first two ``hclk`` edges that sample ``hresetn`` high is refused
with the two-cycle ERROR response and has no effect. Later transfers are
taken normally, except that a register read at the third edge takes a
second wait state and an access that needs the sample domain starts its
crossing at the fifth edge at the earliest (*KPB interface*, section 3).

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

``int_strobe`` leaves the north edge with the fabric's ports, but it is a
one-cycle pulse of ``smp_clk`` at each bank swap. The fabric must take it
in the ``smp_clk`` domain or through a pulse synchronizer of its own.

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
63.155 µm lie between the facing edges, if it keeps the PDK's TopMetal2
spacing to the straps and, when it is wider than 5 µm, rule TM2.bR. Such a
wire is not in the block's extracted parasitics. The supply wires that
join the strap ends over the margin of section 4 are the only other
TopMetal2 over the block.

3.3 Antenna protection
----------------------

From commit 5ab2de5 on, each gate behind an input port has an antenna
diode (``sg13g2_antennanp``) placed beside it. So has each gate on a net to
an SRAM or partition pin, and each SRAM or partition input pin that logic
drives. A tied input has its tie cell beside it instead. The diffusion
area that the top's LEF gives an input pin (``ANTENNADIFFAREA``) is
therefore that of these diodes, and its gate area (``ANTENNAGATEAREA``)
that of the gates behind them. ``make antenna-strict`` checks both GDS
files with the SRAMs and partitions in them, and counts a driver or diode
only from the metal level that joins it to the gate. The layout of
release 1.5 passes it at both levels. The layout of release 1.4 fails it at
the top, on 26 cells, 24 of them on nets into a partition input, with
ratios up to 2208.8 against 200 (run ``antenna-base``). The integrator's
wire to the pins is not in that check.

4 Power
=======

The block has one supply, VDD and VSS, at 1.2 V nominal (1.08 V at the slow
and 1.32 V at the fast corner). Its pins are 28 pairs of TopMetal2 straps,
4 µm wide, that run across the core from x = 20.16 µm to x = 3590.88 µm.
The VSS strap of pair k (k = 0 to 27) is centred at
y = 28.900 + 79.155 · k µm and its VDD strap 12 µm above it. The straps
end 20.16 µm inside the die edge. The integrator's TopMetal2 must reach over
that margin to every strap end that it feeds, at the west end, the east end
or both.

The static drop of 3% per rail is shared as 1.5% in the partition and 1.5%
at the top. Each analysis holds the supply pins of its level at the ideal
supply, and the worst drop in a partition is the sum of the two levels.
At the top, each TopMetal2 strap is held at the ideal supply along its
whole length. The drop along the straps from the points where the
integrator feeds them is therefore not in these figures and belongs to the
integrator's share. The drops measured by sign-off are given below.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Budget
     - VDD
     - VSS
     - Run
   * - ``kpb_beam``, at its TopMetal1 pins
     - 1.5%
     - 0.109% (1.31 mV)
     - 0.099% (1.19 mV)
     - ``release-1.5``
   * - ``kpb_top``, at its TopMetal2 pins
     - 1.5%
     - 0.209% (2.51 mV)
     - 0.275% (3.31 mV)
     - ``release-1.5``
   * - Both levels
     - 3%
     - 0.318%
     - 0.375%
     -

The drop of the integrator's grid up to the TopMetal2 pins is not in these
figures. Sign-off gives 229.3 mW for the testbench's workload at the
typical corner (about 191 mA) in run ``release-1.5``, with each partition
counted at the 48.35 mW of its own run and without glitch power.

5 Timing budgets
================

5.1 Top ports and partition boundary
------------------------------------

A port budget is the delay outside the block, counted from the clock
arrival of section 2.1. The minimum delay of every port is 0.0 ns. In mode
``func`` the scan ports get a quarter of their clock's period. The resets
are asynchronous inputs and have no port budget. Sign-off bounds the path
from each reset port to its synchronizer by 7.352 ns without clock
latency, with no hold check. The path from ``hresetn`` to ``hreadyout`` and
``hresp`` has neither check (section 2.2). In mode ``shift`` the scan ports and the
functional ports have a budget of 10 ns, and ``test_mode``, ``scan_en`` and
both resets are held constant and not timed. In mode ``func``,
``test_mode`` and ``scan_en`` are held at 0. For an input group the slack
is that of the endpoints whose worst path starts at one of the group's
ports, from the top's sign-off timing.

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
from run ``release-1.5``. Every budget is met there.

.. include:: budgets.rst

5.2 Detect loop
---------------

The decision latency of 8 cycles holds only if the detect loop closes in one
cycle at each step. ``det_out`` leaves the register
``u_beam<b>/u_detector.det_out`` (edge k + 4 of the decision chain), the
combiner's register ``u_combiner.det_comb`` takes it at edge k + 5, and the
guard's input register ``u_beam<b>/u_guard.det_q`` takes ``det_comb`` at
edge k + 6. ``make budgets`` fails if a loop path starts or ends at any
other register. Both steps are single-cycle paths with at least +3.686 ns
of setup slack at the slow corner and +0.479 ns of hold slack at the fast
corner in run ``release-1.5``.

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
cycles. The standard-cell power of run ``release-1.5`` is given below.
The SRAM macros are not counted. They draw 33.508 mW at full load and
0.007 mW in standby. Every driven net has the parasitics of its level, and
the two halves of each net that crosses a partition pin are joined, except
the ``test_mode`` net of each partition (four nets).

.. list-table:: Standby power, standard cells, typical corner
   :header-rows: 1

   * - Figure
     - Full load
     - Standby
   * - Internal
     - 144.633 mW
     - 20.140 mW
   * - Switching
     - 51.683 mW
     - 8.431 mW
   * - Leakage
     - 0.032 mW
     - 0.032 mW
   * - Total
     - 196.348 mW
     - 28.603 mW
   * - Clock tree share
     - 46.5%
     - 77.4%
   * - Standby against full load (at most 15%)
     -
     - 14.57%

The latencies of every beam were measured on the same netlists, without
delays, by the testbench's ``workload`` run at D = 255
(``make gate-latency``). The decision latency runs from a sample on the west
ports to the first blank that it causes at the read side, and the
west-to-east latency from the west ports to the east ports. The results of
run ``release-1.5`` are given below.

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
final netlists of run ``release-1.5`` (``make scan-shift``). The SRAMs are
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
     - 1405, 1404
   * - 2, 3
     - ``smp_clk``
     - ``u_beam1``
     - 1405, 1404
   * - 4, 5
     - ``smp_clk``
     - ``u_beam2``
     - 1405, 1404
   * - 6, 7
     - ``smp_clk``
     - ``u_beam3``
     - 1405, 1404
   * - 8
     - ``smp_clk``
     - Top, sample domain
     - 1754
   * - 9
     - ``smp_clk``
     - Top, sample domain
     - 1754
   * - 10
     - ``hclk``
     - Top, fabric domain
     - 663

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. For shift the tester
sets ``test_mode`` and ``scan_en`` high and runs both clocks at 25 MHz, at
any phase to each other. It holds ``smp_rst_n`` and ``hresetn`` high for the
whole of shift (*KPB interface*, section 6), because ``test_mode`` bypasses
the reset synchronizers and a reset pulse would clear the chains. A full
load or unload takes 1754 shift cycles. The scan ports have a budget of
10 ns of the 40 ns period (section 5.1).

Capture has ``scan_en`` low and ``test_mode`` high, with one pulse on each
clock. A pattern that tests the resets changes them only while both clocks
are stopped, at least 10 ns from any clock edge. Capture is not a timed
mode. In function, ``test_mode`` and ``scan_en`` must be held at 0.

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

The Liberty models are written from the routed database with sign-off's
extraction, one corner per session, with propagated clocks and without a
driving cell on the clock ports. Each input pin of a model, the clock
included, carries a ``max_transition``: the least limit of the cells that
the input drives inside its level, which is the standard cells' 2.5074 ns
at every corner in the routed views. The top's repair and sign-off check
the slew at the partition pins against it, and the integrator's wire to
the top's inputs must keep within it. ``make views-check`` compares the top's
LEF pins with its netlist ports, and the setup, hold and clock-to-output
of seven port paths in the slow, typical and fast models with flat timing
of the same paths. On the views of run ``release-1.5`` every pin matches,
and every model figure of the slow, typical and fast models lies within
0.003 ns of flat timing, against a tolerance of 0.050 ns.

9 Pin order
===========

The pins of every edge are listed below in order, from the final databases
of run ``release-1.5``. The order is the same as in release 1.4.

.. include:: pins.rst

10 Open items
=============

``signoff/pending`` lists no open item for release 1.5. Both levels give
SIGNOFF PASS in run ``release-1.5``, and flat timing, scan shift, four-state
reset, standby power, latency, TopMetal2 and strict antenna checks pass on
the same build.

With the slew limit of the partition's views (section 8), sign-off finds 16
partition input pins of release 1.4's layout over 2.507 ns at the slow
corner, worst ``u_beam3/cfg_thresh[6]`` at 2.980 ns (run
``views-limit-14``). Release 1.4's sign-off did not check them. Release 1.5
has none: its worst partition pin is ``u_beam1/cfg_seed[15]`` at 2.398 ns,
with a margin of 0.109 ns (run ``top-route-19``).

The table below gives the margins that the integrator should know and what
sign-off did not check.

.. list-table:: Margins and unchecked items
   :header-rows: 1

   * - Item
     - Finding
   * - Antenna ratios inside the macros
     - Sign-off's ``check_antennas`` sees no wire inside an SRAM or a
       partition. ``make antenna-strict`` finds release 1.4's top over the
       limit (section 3.3), and release 1.5 clean
   * - Standard-cell Liberty revision
     - Sign-off and the flow read the platform's revision 0.1.3, and ``make
       signoff`` also times the design with the PDK's 0.1.4
       (``make flat-timing-kit-lib``). With 0.1.4, setup at the slow corner
       meets at +0.178 ns, on the path from ``u_engine2.rec_q_valid`` into
       a bank macro, and hold at the fast corner at +0.042 ns. No
       useful-skew pad is used
   * - Standby power
     - 14.57% against 15% (section 6), with 77.4% of the standby power in
       the clock tree
   * - DRC and LVS of the top
     - The partitions and the bank SRAMs are black boxes. Each partition
       passes DRC and LVS in its own sign-off run. Metal density was not
       checked at either level. The release runs of both levels left out
       the PDK's extra DRC rules, which sign-off skips in a release of over
       10,000 cells. The sign-off runs of ``make signoff`` ran them
   * - Equivalence
     - Checked with ``scan_en`` at 0 only, and the scan outputs are not
       compared. ``make scan-shift`` simulates shift on the final netlists
   * - Extraction
     - The PDK's extraction rules are nominal only. Sign-off takes their
       capacitance times 1.12 at the slow corner and 0.88 at the fast
