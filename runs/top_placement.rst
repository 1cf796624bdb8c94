==============
Top placement
==============

Run ``top-place-b``, on the new outline, ended detailed placement at
WNS −1.20 ns and TNS −17.37 ns. Two paths set it.

The worst ran from the port ``smp_rst_n`` through the test bypass of the
reset synchronizer into the enables of the root clock gates, which had just
gained a term that keeps them open during reset::

    smp_rst_n (in)                       1.53
    smp_rst_sync_n (net)                 2.29
    u_gate_control.beam_edge[1]/D        8.16
    -1.20   slack (VIOLATED)

In the flow's own mode ``test_mode`` is left free, so this path is timed
there, although sign-off's mode ``func`` holds the bypass off. The gates'
reset term now takes the synchronizer flop ahead of the bypass. In
``test_mode`` the gates are open anyway.

The second was the read-modify-write engine: the bank select, the gate of the
written bit and a 64-bit add in one cycle (``u_engine0.write_sum[63]`` at
−0.72 ns during repair). The add is now split into a low and a high half in
two cycles, and the write falls five cycles after the read instead of three,
still in the cycles that the engine's reads leave free. All eight testbench
runs pass after both changes.

.. list-table:: Top placement before and after
   :header-rows: 1

   * - Figure
     - ``top-place-b``
     - ``top-place-c``
   * - WNS, slow (ns)
     - −1.20
     - −0.17
   * - TNS, slow (ns)
     - −17.37
     - −0.22
   * - Cells without buffers
     - 13,735
     - 14,183

The remaining worst path runs from the combiner's ``det_comb`` to the
gates' edge flags (−0.17 ns). The clock tree, routing and hold repair of the
top were not run.
