=============
KPB interface
=============

1 Ports of kpb_top
==================

The block's ports are listed below by edge. Beam ``b`` is 0 to 3. Every
input is sampled and every output is driven by a register on the clock given,
except the clocks, the resets and the test ports.

.. list-table:: West ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``smp_clk``
     - in
     - 1
     -
     - Sample clock, 136 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - Sample domain reset, active low
   * - ``adc<b>_v``
     - in
     - 10
     - smp_clk
     - V sample, two's complement
   * - ``adc<b>_h``
     - in
     - 10
     - smp_clk
     - H sample, two's complement
   * - ``adc<b>_valid``
     - in
     - 1
     - smp_clk
     - Sample valid

.. list-table:: East ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``out<b>_v``
     - out
     - 10
     - smp_clk
     - Blanked V sample, 0 when blanked or invalid
   * - ``out<b>_h``
     - out
     - 10
     - smp_clk
     - Blanked H sample, 0 when blanked or invalid
   * - ``out<b>_valid``
     - out
     - 1
     - smp_clk
     - The sample was valid at the west edge
   * - ``out<b>_blank``
     - out
     - 1
     - smp_clk
     - The sample was blanked

.. list-table:: North ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric domain reset, active low
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``int_strobe``
     - out
     - 1
     - smp_clk
     - One-cycle pulse at each bank swap
   * - ``irq``
     - out
     - 1
     - hclk
     - Interrupt, level, active high

.. list-table:: South ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``test_mode``
     - in
     - 1
     - Opens clock gates and bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in[10:0]``
     - in
     - 11
     - Chain inputs: 2b and 2b + 1 for beam b, 8 and 9 sample domain, 10
       fabric domain
   * - ``scan_out[10:0]``
     - out
     - 11
     - Chain outputs, in the same order

2 Sample path behaviour
=======================

A sample on the west ports before edge k leaves the east ports after edge
k + D + 3, D + 4 cycles later, on every beam (see *KPB kurtosis and
pulse-blanking detector*, section 3). ``out<b>_valid`` repeats the valid bit,
``out<b>_blank`` marks a blanked sample, and V and H are 0 when either is set
or clear respectively.

Output gap after a change of D
   For D cycles after a new D takes effect at a window start, and after the
   sample reset is released, the east outputs are invalid (valid 0, V and H 0,
   blank 0). Samples that entered before the change are not output. No sample
   is output twice.

3 AHB-Lite behaviour
====================

The slave follows AHB-Lite. A transfer is taken in its address phase when
``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers get
a zero-wait OKAY and have no effect. Burst beats are taken as single
transfers, and ``hburst`` and ``hprot`` are ignored. A read of a register
takes one wait state, and so does a write. A write of ``APPLY`` or
``SNAPSHOT`` with bit 0 set waits (``hreadyout`` low) until the sample domain
has acknowledged it, and a bank read that fetches waits until the word has
crossed (section 4).

The rules for sizes and responses are given in the table below.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
   * - Read of any size at a mapped address
     - OKAY; ``hrdata`` holds the whole word, the master takes its lanes
   * - Write of 32 bits to a writable register
     - OKAY
   * - Write of 8 or 16 bits
     - ERROR, no effect
   * - Write to a read-only register or a bank window
     - ERROR, no effect
   * - Access to an unmapped address
     - ERROR, no effect
   * - Write of a value out of a register's range
     - ERROR, no effect
   * - Access that needs the sample domain while it is in reset
     - ERROR, no effect

An ERROR takes two cycles, ``hresp`` high in both and ``hreadyout`` low in
the first. An ERROR decided in the address phase starts in the first
data-phase cycle. These are an unmapped address, a write of 8 or 16 bits, a
write to a read-only register or a bank window, and a bank read while the
sample domain is in reset. An ERROR that depends on the write data follows
one wait state. These are a value out of range, and ``APPLY`` or
``SNAPSHOT`` with bit 0 set while the sample domain is in reset. A sample
reset that meets a waiting crossing ends the transfer with ERROR after its
wait states.

Reset
   ``hreadyout`` is high and ``hresp`` low while ``hresetn`` is low. They
   follow its assertion through logic alone, with no clock edge, also in
   the middle of a response and after power-up. As AHB-Lite asks of it, the
   master drives IDLE while ``hresetn`` is low, so that no transfer is
   pending at the release. The slave itself leaves reset two edges after
   the port, through the fabric domain's synchronizer. An address phase taken at either of
   those edges therefore meets the slave in reset and is refused with an
   ERROR response and no effect. Every later address phase is taken normally.
   In ``test_mode`` the slave's reset follows ``hresetn`` itself, so nothing
   is refused and the first transfer is taken normally.
   The response to the first transfer is given in the table below, where edge
   1 is the first ``hclk`` edge that samples ``hresetn`` high.

   .. list-table:: First transfer after hresetn
      :header-rows: 1

      * - Address phase
        - Response
        - Earliest next address phase
      * - Edge 1
        - ERROR, ``hreadyout`` low in the cycle after edge 1 and high in the
          cycle after edge 2
        - Edge 3
      * - Edge 2
        - ERROR, ``hreadyout`` low in the cycle after edge 2 and high in the
          cycle after edge 3
        - Edge 4
      * - Edge 3 or later
        - As for any transfer
        -

   The synchronizers that bring the state of the sample domain into the
   fabric domain restart with the fabric reset, and the slave acts on them
   again from edge 5. A register read with its address phase at edge 3
   therefore takes a second wait state, and an access that needs the sample
   domain starts its crossing at edge 5 at the earliest.

4 Registers
===========

Registers are 32 bits wide at word addresses. Unused bits read as 0 and are
ignored on writes. The configuration registers are shadows: a write changes
the shadow, a read returns the shadow, and the values take effect only after
an apply, at the next window start.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits and range
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B50_4201
     - Block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] readout bank, [1] apply in flight, [2] sample domain in reset,
       [3] snapshot in flight, see Status below
   * - 0x0008
     - ``APPLY``
     - WO, reads 0
     -
     - Write with bit 0 set starts an apply
   * - 0x000C
     - ``SNAPSHOT``
     - WO, reads 0
     -
     - Write with bit 0 set copies the status counters
   * - 0x0010
     - ``INT_STATUS``
     - RW1C
     - 0
     - [0] SWAP, [1] OVERRUN, [2] APPLIED
   * - 0x0014
     - ``INT_ENABLE``
     - RW
     - 0
     - [2:0], as ``INT_STATUS``
   * - 0x0020
     - ``DELAY``
     - RW
     - 250
     - [7:0] D, 16 to 255
   * - 0x0024
     - ``PRE``
     - RW
     - 64
     - [7:0] pre-guard, samples
   * - 0x0028
     - ``POST``
     - RW
     - 128
     - [7:0] post-guard, samples
   * - 0x002C
     - ``THRESH``
     - RW
     - 64
     - [7:0] threshold, units of 1/16
   * - 0x0030
     - ``ALPHA``
     - RW
     - 6
     - [3:0] tracker shift, 1 to 12
   * - 0x0034
     - ``SEED``
     - RW
     - 0x0400
     - [15:0] tracker seed
   * - 0x0038
     - ``BLANK_MAX``
     - RW
     - 1024
     - [11:0] longest blank before a pause, 0 disables
   * - 0x003C
     - ``PAUSE``
     - RW
     - 64
     - [7:0] pause length, samples
   * - 0x0040
     - ``K_LO``
     - RW
     - 8192
     - [15:0] lower kurtosis bound, units of 2^−12
   * - 0x0044
     - ``K_HI``
     - RW
     - 16384
     - [15:0] upper kurtosis bound, units of 2^−12
   * - 0x0048
     - ``A_MIN``
     - RW
     - 1
     - [15:0] least A; 0 counts as 1
   * - 0x004C
     - ``N_MIN``
     - RW
     - 128
     - [8:0] least unblanked samples, 0 to 256
   * - 0x0050
     - ``SLOT_WINDOWS``
     - RW
     - 8
     - [7:0] windows in a slot, 8 to 255
   * - 0x0054
     - ``COMBINE``
     - RW
     - 0x1F
     - [3:0] beams enabled, [6:4] least count, 0 counts as 1
   * - 0x0100 + 16·b
     - ``PAUSES<b>``
     - RO
     - 0
     - [15:0] blank pauses of beam b
   * - 0x0104 + 16·b
     - ``BLANKED<b>``
     - RO
     - 0
     - [23:0] blanked samples of beam b
   * - 0x0108 + 16·b
     - ``RELEASED<b>``
     - RO
     - 0
     - [15:0] records released by beam b
   * - 0x010C + 16·b
     - ``DROPPED<b>``
     - RO
     - 0
     - [15:0] records dropped by beam b
   * - 0x2000 to 0x3FFF
     - ``BANK``
     - RO
     -
     - Readout bank windows, see below

The counters of beam b wrap, and count from the sample reset. Their registers
show the values of the last snapshot.

Status
   ``STATUS[0]`` is the sample domain's readout bank (see *KPB kurtosis and
   pulse-blanking detector*, section 5.2), taken through a two-flop
   synchronizer on ``hclk``. It follows a swap within 3 ``hclk`` cycles, no
   later than ``INT_STATUS.SWAP`` is set, and reads 0 from 3 ``hclk`` cycles
   after ``smp_rst_n`` falls. After ``hresetn`` rises, a read of it, as of
   ``STATUS[2]``, is right from edge 3 on (section 3, Reset), because a read
   at edge 3 waits until edge 5. ``STATUS[1]`` and
   ``STATUS[3]`` are never read as 1, because a write of ``APPLY`` or
   ``SNAPSHOT`` holds the bus until the sample domain has acknowledged it
   (section 3).

Bank window
   Address bits [12:11] select the beam, [10:3] the word (slot · 16 + index)
   and [2] the half: 0 for bits 31 to 0, 1 for bits 63 to 32. A fetch reads
   the even and odd words of a pair from the readout bank together, so a read
   of the low half of an even word fetches both. The fetch keeps the high
   half of the word read, and both halves of the odd word when the word read
   is even. A read of a kept half is answered without a wait state until the
   next fetch, a swap or a sample reset reaches the fabric, and any other
   read fetches. A fetch that a swap reaches while it is in flight answers
   its own transfer but keeps nothing. A slot whose written bit is clear reads
   as 0.

Interrupt
   ``irq`` is high while ``INT_STATUS & INT_ENABLE`` is not 0. SWAP is set by
   each bank swap. OVERRUN is set by a swap that arrives while SWAP is still
   set. APPLIED is set when the sample domain acknowledges an apply.

5 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given
below. A shadow write or a second apply never meets an apply in flight,
because the write of ``APPLY`` holds the bus until the apply is acknowledged
(section 3).

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Status counter read while the counter moves
     - Returns the value of the last snapshot; the counter itself is never
       read across the crossing
   * - ``INT_STATUS`` clear in the cycle of a new event of the same bit
     - The new event wins; the bit stays set
   * - Bank read across a swap
     - The word is read from the bank that is the readout bank in the cycle
       that the sample domain takes the request; which side of the swap that
       is, is free. Software reads after SWAP and finishes before the next
   * - Access that needs the sample domain while it is in reset
     - ERROR, also for one in its wait states when the reset arrives
   * - First access after ``smp_rst_n`` is released
     - Served normally once the fabric's copy of the sample reset is
       released, up to 5 hclk cycles after the release; until then ERROR
   * - First access after ``hresetn`` is released
     - See Reset in section 3
   * - Apply in flight at ``hresetn``
     - Abandoned. The sample domain returns its side to idle and keeps the
       applied configuration. A copy that it had taken and held for three
       cycles before the reset reached it takes effect at the next window
       start. A copy still within those three cycles is discarded, together
       with any earlier copy still waiting for its window start
   * - Snapshot or bank read in flight at ``hresetn``
     - Abandoned. The sample domain returns its side to idle
   * - Apply in flight at ``smp_rst_n``
     - The transfer ends with ERROR; the shadows are kept

6 Test
======

All registers except the first stage of each synchronizer sit in 11 scan
chains, listed with the south ports in section 1. The tester drives the
controls below. ``test_mode`` opens every clock gate and bypasses both reset
synchronizers, so that a reset port reaches its registers directly.

.. list-table:: Test controls by phase
   :header-rows: 1

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - ``smp_rst_n``, ``hresetn``
     - Clocks
   * - Shift
     - 1
     - 1
     - 1, for the whole of shift
     - both at 25 MHz
   * - Capture
     - 1
     - 0
     - 1, or changed only while both clocks are stopped
     - one pulse each
   * - Function
     - 0
     - 0
     - as in section 3
     - as in section 1

The resets must stay inactive for the whole of shift, because in
``test_mode`` a reset pulse clears every register of its domain at once and
would destroy the chain contents. A pattern that tests the resets asserts
and releases them in capture only while both clocks are stopped, at least
10 ns from any clock edge, so that every register of a domain leaves reset
before the same edge. Shift timing therefore holds both reset ports at 1 and
times no reset path.
