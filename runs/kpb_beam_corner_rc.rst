=================================================
kpb_beam setup correlation with sign-off corners
=================================================

1 Design state
==============

With the repair margins of the first route in place (capacitance 40%, slew
20%, setup 0.10 ns, SRAM hold uncertainty 0.40 ns), the partition was routed
again and the whole sign-off was run. Hold, electrical, DRC, LVS, routing,
antenna and IR drop passed. Setup at the slow corner still failed on three
endpoints in the kurtosis test::

  setup/func/slow_1p08V_125C: -0.18764 ns, u_record_store.u_kurtosis.pc[4]$_DFFE_PN0P_/Q
    to u_record_store.u_kurtosis.o_b[7]$_SDFF_PN0_/D; 3 of 5717 endpoints miss

2 Larger setup margin
=====================

The setup margin was raised to 0.30 ns and the partition routed once more in
a separate flow variant. Repair reached 0.163 ns at global routing, with
only one endpoint short of the margin, but sign-off still missed on the
same group of paths::

  setup/func/slow_1p08V_125C: -0.12562 ns, u_record_store.u_kurtosis.pc[1]$_DFFE_PN0P_/Q
    to u_record_store.u_kurtosis.o_a[15]$_SDFF_PN0_/D; 3 of 5717 endpoints miss

The same path was timed on the flow's own extraction, and the gap is listed
below. The path is a chain of small cells (``sg13g2_o21ai_1`` driving
101 fF, ``sg13g2_buf_1`` fan-out buffers driving 102 fF) whose delay follows
the wire load almost linearly.

.. list-table:: Path pc[1] to o_a[15] at the slow corner
   :header-rows: 1

   * - Analysis
     - Arrival
     - Slack
   * - Flow, nominal extraction
     - 8.065 ns
     - +0.268 ns
   * - Sign-off, extraction with capacitance x 1.12
     - 8.485 ns
     - -0.126 ns

3 Cause and fix
===============

Sign-off times the slow corner with the extracted capacitance times 1.12 and
the fast corner with 0.88, while the flow estimates one set of wire values
for both corners. A margin cannot follow a gap that grows with the wire
load of each path. The flow now scales the platform's layer and wire
capacitance per corner in the same way before repair after the clock tree
and at global routing. On the placed database the path above moved from
+0.539 ns to +0.172 ns with the scaling, a change of 0.37 ns, which matches
the gap to sign-off. The setup margin was lowered to 0.15 ns, to cover only
the difference between the estimates and extraction.

.. list-table:: Settings before and after
   :header-rows: 1

   * - Setting
     - Before
     - After
   * - Wire capacitance, slow / fast corner
     - x 1.00 / x 1.00
     - x 1.12 / x 0.88
   * - ``SETUP_SLACK_MARGIN``
     - 0.30 ns
     - 0.15 ns, then 0.35 ns (section 4)

4 Remaining shortfall
=====================

With the scaled corners and a margin of 0.15 ns, repair reached +0.084 ns at
global routing, and sign-off still missed on two endpoints of the same
decode::

  setup/func/slow_1p08V_125C: -0.09934 ns, u_record_store.u_kurtosis.pc[1]$_DFFE_PN0P_/Q
    to u_record_store.u_kurtosis.o_a[15]$_SDFF_PN0_/D; 2 of 5717 endpoints miss

The cells of the path were unchanged (``_25384_``, an ``sg13g2_o21ai_1``,
still drove 114 fF), because the estimates at the clock tree had put the
path 0.27 ns better than the nominal extraction after routing. This part of
the gap is the estimates' shortfall on long nets, which the corner scaling
does not cover. The setup margin was raised to 0.35 ns, to cover the
remaining 0.18 ns with room to spare.

.. list-table:: Sign-off setup at the slow corner
   :header-rows: 1

   * - Run
     - Corner scaling
     - Setup margin
     - Worst setup
     - Endpoints missing
   * - 1
     - no
     - 0.10 ns
     - -0.188 ns
     - 3
   * - 2
     - no
     - 0.30 ns
     - -0.126 ns
     - 3
   * - 3
     - yes
     - 0.15 ns
     - -0.099 ns
     - 2
   * - 4
     - yes
     - 0.35 ns
     - +0.340 ns
     - 0

5 Not checked
=============

The variant with the 0.30 ns margin was checked only for slack and
electrical rules, and was not streamed to GDS.
