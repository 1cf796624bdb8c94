==========================================
Top route 14: engine and fetch change
==========================================

1 Cause
=======

Flat timing of release 1.1 with the PDK's standard-cell Liberty 0.1.4
(``make flat-timing-kit-lib``) missed setup at the slow corner in two
places. Engine 0's path from its bank-select register through the select,
the written-bit gate and the 32-bit low adder to ``low_sum`` took 7.1 ns
over 40 cells, and it met on the platform's Liberty 0.1.3 only through two
useful-skew delay cells ahead of its capture clock pin. The bank fetch's
path from ``beam_q`` through its beam select and capture enable to
``response`` ran through two chains of ``buf_1`` fanout buffers. The RTL
change of commit 1c098cc registers the addend ahead of the adder in the
engine's former hold stage and has each engine drive 0 unless it carries a
granted word, so that the fetch takes the OR of the four engines (plan,
section 5.3, sixth review).

The table below gives both paths before and after, at the slow corner in
mode ``func``, from flat timing of the sign-off netlists and extraction
(``FLAT_ENDPOINTS``, ``scripts/path_table.py``). Stages count the cells
from the launch register to the capture pin, and the path is the delay
from the launch clock pin. Before is release 1.1, after is run
``top-route-14f``, whose ECO is that of the release 1.2 commit.

.. list-table:: Engine adder and bank fetch paths
   :header-rows: 1

   * - Path
     - Liberty
     - Launch
     - Stages
     - Path (ns)
     - Slack (ns)
   * - Adder, release 1.1
     - 0.1.3
     - ``u_engine0.read_bank``
     - 40
     - 6.919
     - +0.047
   * - Adder, release 1.1
     - 0.1.4
     - ``u_engine0.read_bank``
     - 40
     - 7.098
     - −0.156
   * - Adder, ``top-route-14f``
     - 0.1.3
     - ``u_engine0.record_word[0]``
     - 36
     - 5.852
     - +0.791
   * - Adder, ``top-route-14f``
     - 0.1.4
     - ``u_engine0.record_word[0]``
     - 36
     - 6.087
     - +0.536
   * - Fetch, release 1.1
     - 0.1.3
     - ``u_bank_fetch.beam_q[0]``
     - 18
     - 6.528
     - +0.054
   * - Fetch, release 1.1
     - 0.1.4
     - ``u_bank_fetch.beam_q[0]``
     - 18
     - 6.638
     - −0.087
   * - Fetch, ``top-route-14f``
     - 0.1.3
     - ``u_engine3.host_data_valid``
     - 10
     - 5.236
     - +1.272
   * - Fetch, ``top-route-14f``
     - 0.1.4
     - ``u_engine3.host_data_valid``
     - 10
     - 5.307
     - +1.163

The adder itself is still a carry chain of about 33 gates, as the sixth
review found (case H2). Its capture register is ``low_sum[30]`` and no
longer ``low_sum[25]``. No useful-skew pad is used.

2 Stages judged before routing
==============================

The change was judged at placement and at global route with both
revisions (``make stage-timing``, the top with the partition's timing view
and estimated wires, slow corner). The table gives the worst setup slack
of the sample clock's engine paths and of the whole top, against the same
stages of release 1.1.

.. list-table:: Setup before routing
   :header-rows: 1

   * - Stage
     - Release 1.1, 0.1.3 / 0.1.4
     - Engine change, 0.1.3 / 0.1.4
   * - Placement, ``low_sum`` (ideal clocks)
     - not read / −0.25 ns
     - not read / +0.90 ns
   * - Global route, ``low_sum``
     - −0.56 / −0.76 ns
     - +0.50 / +0.23 ns
   * - Global route, whole top
     - −0.693 / −0.884 ns
     - −0.038 / −0.214 ns

At global route the worst paths of both builds run from the AHB input
``hwdata`` into ``u_config``'s shadow registers, which the ECO's sizing
repairs. The first global route of the new placement stopped with
GRT-0116 on one cell of the routing grid in the east spine (Metal4,
capacity 22 and usage 23), and passed with Metal4's adjustment at 0.10.

3 ECO
=====

The ECO ran in seven variants on the same routed database. Each row gives
what changed and what the checks read.

.. list-table:: ECO variants on the routed database of top-route-14
   :header-rows: 1

   * - Run
     - ECO
     - Result
   * - ``top-route-14a``
     - Plan check at 0.30 ns in both clock passes
     - Stopped in the first pass: smp_clk −0.363 ns, engine 2 −0.361 ns,
       hclk −0.549 ns from the plan
   * - ``top-route-14b``
     - Plan check at 0.60 ns in the first pass and 0.30 ns in the second,
       repair on Liberty 0.1.3
     - Sign-off clocks failed: hclk port skew 1.043 ns at
       ``u_config.shadow_combine[1]``, which hung beside three padded
       branches. Setup +0.033 ns; with Liberty 0.1.4 −0.079 ns at engine
       1's addend enable (``buf_1`` fanout with 0.8 ns slews)
   * - ``top-route-14c``
     - Pads at a single register's clock pin
     - Stopped at legalization with STA-0341: ``get_cells`` on the list of
       database names missed escaped brackets
   * - ``top-route-14d``
     - Repair on Liberty 0.1.4 at both corners
     - Clocks pass. Setup −0.114 ns from ``hwdata[4]``
   * - ``top-route-14e``
     - Repair on Liberty 0.1.4 at the slow corner only
     - Setup −0.098 ns from ``hwdata[5]``
   * - ``top-route-14f``
     - Hold buffers keep 0.25 ns of setup (the release 1.2 commit)
     - The same −0.098 ns: the 0.77 ns hold delay cell behind
       ``hwdata[5]`` comes from the clock tree stage. With Liberty 0.1.4,
       −0.242 ns at 14 endpoints from ``hwdata``
   * - ``top-route-14g``
     - Sizing reads the fabric clock with 0.80 ns of setup uncertainty
       (commit a367404, after the release commit)
     - Sign-off's slack and clocks checks pass: setup +0.157 ns, hold
       +0.101 ns, port skew 0.389 ns, clock slew 65 ps. Flat timing
       passes on both revisions: setup +0.157 / +0.034 ns, hold +0.089 /
       +0.037 ns at fast, boundary skew −0.226 to +0.207 ns

The ECO's timer read ``hwdata[5]`` to ``u_config.shadow_a_min[8]`` at
+0.069 ns after its sizing in ``top-route-14f``, where sign-off read
−0.098 ns. Reading the extraction again after the sizing changed nothing
(the timer still read +0.069 ns), so the loss comes from the ECO's own
legalization and route of the resized cells (0.31 ns on this path), and
``top-route-14g`` sizes the fabric clock's paths for it.

The clock part's pads and checks on this database were as follows. The
repair part's log reads ``ECO setup misses after sizing: 0`` and
``ECO useful skew pads: 0`` in every variant.

.. list-table:: Clock part
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Pads inserted, of them at a single clock pin
     - 318, 4
     - 101, 0
   * - Tree-stage pads taken out
     - 5
     - 1
   * - Worst sink against its plan
     - −0.565 ns (hclk)
     - −0.151 ns (hclk)
   * - Partition view insertion, derated
     - 1.614 ns, 1.695 ns
     - 1.614 ns, 1.695 ns

4 Next paths
============

With Liberty 0.1.4 on ``top-route-14g`` the worst setup paths are
``haddr[3]`` into the AHB slave (+0.034 ns), engine 1's bank select into its
addend register (+0.040 ns) and ``hwdata[4]`` into ``u_config``
(+0.072 ns). The adder and the fetch follow at +0.536 and +1.163 ns.

5 Not checked
=============

``top-route-14a`` to ``14g`` are dev builds: the routed database came from
the flow in pieces, and the ECO variants ``14e`` to ``14g`` ran by script
on 4 or 8 threads. On ``14g`` only sign-off's parasitics, slack and clocks
checks and both flat timings ran. Its DRC, LVS, antenna, power, standby,
latency and scan were not run, and no clean ``make signoff`` of its commit
was made. The ECO's repair part mixes the two Liberty revisions, which
differ in the timing arcs of ``a21o`` (B1), ``mux2`` (S) and ``mux4``
(S0, S1): the timer warns (STA-1111) and may leave those arcs untimed at
one corner in the ECO, while sign-off reads one revision throughout.
