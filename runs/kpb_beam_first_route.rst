=========================================
kpb_beam first route and repair margins
=========================================

1 Design state
==============

The base placement (``PLACE_DENSITY_LB_ADDON`` 0.20) was taken through the
clock tree, global routing, detailed routing, fill and the final report
with a hold margin of 0.05 ns and no setup, capacitance or slew margin.
Detailed routing ended with no violation. The timing and layout checks of
sign-off were then run on that GDS and database, to find what the flow's
own reports do not show.

2 Findings
==========

Placement, antenna, grid, routing, macros, clocks, constraints, power and
IR drop passed. Two checks failed, with the items listed below.

.. list-table:: Failed items of the first route
   :header-rows: 1

   * - Check
     - Item
     - Worst
     - Limit
   * - slack
     - setup, func, slow
     - -0.205 ns (8 endpoints)
     - 0
   * - slack
     - hold, func, slow
     - -0.195 ns (9 endpoints)
     - 0
   * - slack
     - hold, func, fast
     - -0.086 ns (7 endpoints)
     - 0
   * - electrical
     - capacitance, slow
     - 422 fF (28 pins)
     - 300 fF
   * - electrical
     - slew, slow
     - 2.684 ns (6 pins)
     - 2.507 ns

2.1 Hold at the SRAM data inputs
--------------------------------

Every hold miss was at a data input of the two SRAMs::

  hold/func/slow_1p08V_125C: -0.19472 ns, stage_v[9]$_DFF_PN0_/Q to
    u_delay_line.u_sram.u_macro/A_DIN[9]; 9 of 5717 endpoints miss

At global routing the same path had 0.063 ns of slack. The SRAMs hang on a
tree of their own, balanced against the register tree with delay buffers.
After extraction the launching register's clock came 0.28 ns earlier than
estimated and the SRAM clock only 0.16 ns earlier, while the data path was
0.09 ns faster and the SRAM hold time 0.085 ns longer. The estimates are
therefore 0.30 ns optimistic for hold at these pins only. The flow now times
the SRAM clock pins (``A_CLK``, ``B_CLK``) with 0.40 ns of hold uncertainty
from the clock tree onwards. The data inputs have 6.7 ns of setup slack, so
the extra hold buffers cost nothing.

2.2 Load and slew on long nets
------------------------------

The worst loads were register outputs and input buffers on long nets
(``u_read_side.out_v[2]$_DFF_PN0_/Q`` 422 fF, ``input1059/X`` 407 fF) and
SRAM outputs against their 60 fF limit. The flow's own extraction read
380 fF on the first, and sign-off's slow corner adds 12% of wire
capacitance, so the estimate used by repair was up to 1.41 times short.
Repair now keeps 40% of the capacitance limit and 20% of the slew limit in
hand (``CAP_MARGIN``, ``SLEW_MARGIN``), at placement and at global routing.

2.3 Setup
---------

The worst setup path starts at ``delay[3]$_DFF_PN0_``, whose output drove
346 fF with a slew of 1.10 ns, and ends at ``u_read_side.out_v[0]``. It is
a consequence of the load above. The flow's final report gave +0.228 ns at
nominal extraction, against -0.205 ns at sign-off's slow corner. Setup is
now repaired to 0.10 ns after the clock tree and at global routing.

3 Changes for the next run
==========================

The changes below were made together, and the flow was run again from
synthesis, because the repair margins also act at placement.

.. list-table:: Settings before and after
   :header-rows: 1

   * - Setting
     - Before
     - After
   * - Hold uncertainty at SRAM clock pins (flow only)
     - 0.05 ns
     - 0.40 ns
   * - ``CAP_MARGIN``
     - 0
     - 40
   * - ``SLEW_MARGIN``
     - 0
     - 20
   * - ``SETUP_SLACK_MARGIN``
     - 0.0 ns
     - 0.10 ns
   * - Antenna diodes on input ports
     - none
     - 159

The antenna diodes were added in the same run. The abstract of the partition
carries no antenna gate area, so the parent's wire to an input pin is never
checked against the gates inside. Each input except the clock therefore
gets an ``sg13g2_antennanp`` beside its pin before global routing.

4 Not checked
=============

Only the timing and layout groups of sign-off were run on the first route.
DRC, LVS and the logic checks were not.
