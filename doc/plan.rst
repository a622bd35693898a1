Lecce-PRU plan
==============

Lecce-PRU is the dual-gain saturation recovery and pulse reconstruction unit
of the calorimeter readout ASIC. It serves the chip's 32 cells. Records arrive
from the trigger buffer at 40 MHz, are queued in a derandomizer, and run
through a two-pass optimal filter on four lanes at 75 MHz. The block is built
in sky130hd as one flat level named ``lecce_pru`` with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. What is seen at the ports is in
the Lecce-PRU interface document. This document gives the inside: units,
clocking, the lane schedule, memories, floorplan, power grid and budgets.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Clock
     - Function
   * - ``tb_receiver``
     - sample, core
     - Link register, 8-entry asynchronous record FIFO with Gray pointers,
       ``tb_ready``.
   * - ``gain_select``
     - core
     - Clipping flag, gain pick, 64-bit queue word.
   * - ``derandomizer``
     - core
     - Circular queue of 512 words in two SRAMs (bits 31:0 and 63:32),
       written on port 0 and read on port 1.
   * - ``dispatch``
     - core
     - Reads records in order, subtracts the pedestal, attaches the settled
       bin and sends cell c to lane ``c mod LANES``.
   * - ``filter_lane``
     - core
     - Slot scheduler, amplitude and time MAC, bin select, coefficient fetch,
       quality stage, time divider and result queue. One per lane.
   * - ``shape_port``
     - core
     - Gives port 1 of one shape bank to its two lanes on alternate cycles.
   * - ``output_formatter``
     - core
     - Round robin over the lane result queues, skid buffer, result link.
   * - ``reg_port``
     - reg
     - Register-port handshake, request toggle into the core.
   * - ``reg_bridge``
     - core
     - Register file, bank access on port 0, counters.

The wrappers ``sram_512x32``, ``sram_bank``, ``clock_gate``, ``sync_2ff`` and
``reset_sync`` hold every kit macro, clock gate and synchroniser, so that the
units contain plain logic only.

Throughput
~~~~~~~~~~

A lane runs one tap per cycle, so a pass takes four cycles and a cell takes
eight. Passes run in a fixed rotation of six four-cycle slots, the first
passes of three cells followed by their second passes, so each cell's second
pass starts 12 cycles after its first. Eight cells per lane take 64 cycles,
which is the event time. At the 1 MHz trigger rate an event may take 75
cycles, so the lanes keep 11 cycles (15%) in hand. The link itself delivers 32
records in 800 ns, or 60 core cycles, which is faster than the lanes, so the
record queue absorbs bursts. Its 512 words hold 16 events, against the
requirement of about ten.

Reload loop
~~~~~~~~~~~

The MAC has four stages: multiply, compression, carry-propagate add and
accumulate. A pass's last multiply is in its fourth cycle and its last
accumulate three cycles later, so a first pass's last accumulate comes six
cycles before the second pass's first multiply. The six cycles are used as
follows.

===== ===========================================================================
Cycle Work
===== ===========================================================================
1     Bin select, first half: odd multiples of SA1 and the shifted time sum U
2     Bin select, second half: 14 comparisons, offset, clamp, bin register
3     Coefficient address {cell, gain, bin, tap 0} from flops to the SRAM pins
4     SRAM read, captured at the next rising edge by flops beside the macro
5     Data to the operand register
6     First multiply of the second pass
===== ===========================================================================

The bin width is a power of two, so bin select compares the shifted time sum
against odd multiples of the amplitude and no divider sits in the loop.

Back end
~~~~~~~~

After the second pass each cell moves to the quality stage, which reads two
shape words through its ``shape_port`` and accumulates the squared residuals
one tap per cycle, and to the time divider, which must finish one quotient in
the eight cycles that each cell occupies the lane. Dispatch sends a lane a
record only while the lane's result queue has room for that record's result,
so a lane never stalls inside a pass.

Clocking and resets
-------------------

``clk_core`` (13.333 ns), ``clk_sample`` (25 ns) and ``clk_reg`` (100 ns) are
asynchronous. Records cross from the sample domain through the Gray-pointer
FIFO. Register accesses cross by a toggle handshake whose address and data are
held while the request stands. Every synchroniser is a two-flop ``sync_2ff``.

The record FIFO has 8 entries. The pointer round trip is two synchroniser
stages on each side plus one register each, about 3 ``clk_sample`` and 3
``clk_core`` cycles (115 ns, or 4.6 sample cycles), so the link runs at full
rate with room to spare.

Each reset is asserted asynchronously into its own domain and released by a
``reset_sync`` after two edges of its own clock. Into the peer domain of each
crossing it travels through a ``sync_2ff``. Each side of a crossing then holds
(no transfers) and returns its pointers or toggles to zero only once it sees
the peer holding as well, so a running register never samples a pointer in
the middle of a jump. The minimum reset lengths in the interface document are
set by this round trip:

* ``rst_sample_n`` reaches the core in 3 core cycles, and the core's hold
  returns in 3 sample cycles, 115 ns in all. The minimum is 8 sample cycles
  (200 ns).
* ``rst_core_n`` reaches the register domain in 3 ``clk_reg`` cycles (300 ns)
  and the answer returns in 3 core cycles (40 ns). The minimum is 8 ``clk_reg``
  cycles (800 ns).
* ``rst_reg_n`` takes the same round trip the other way. The minimum is 8
  ``clk_reg`` cycles.

Clock gates (``sky130_fd_sc_hd__sdlclkp_4``) sit near the root of each lane,
of each register group and of each FIFO entry, so that an idle block clocks
only its trunk and controllers. ``scan_en`` drives the test enable of every
gate, and ``scan_mode`` holds every internal reset inactive.

Memories
--------

=============== ===== ====================================== ==============================================
Bank            Count Word                                   Index
=============== ===== ====================================== ==============================================
derandomizer    2     queue word, bits 31:0 and 63:32        circular pointer
coefficients    4     ``a`` in 31:16, ``b`` in 15:0          {local cell 3, gain 1, bin 3, tap 2}
shape           2     shape of taps 2j+1 and 2j              {lane of pair 1, local cell 3, gain 1, bin 3, j 1}
=============== ===== ====================================== ==============================================

Port 1 (read only) serves the datapath and port 0 serves the register port or
the record writes. Both ports are clocked by ``clk_core``. The macro gives read
data about 0.4 to 0.55 ns after the falling edge (typical view only), so the
data is captured by flops beside the macro at the next rising edge, with about
6 ns of the half cycle left for the wire and setup after a 10% derate.

The pins of each port are spread over three edges. In R0, port 1 has
``dout1``, ``clk1`` and ``addr1[1:0]`` on the top edge, ``addr1[6:2]`` on the
right side 320 to 349 um below the top edge, and ``addr1[8:7]`` on the bottom
edge. With the index order above, the tap bits land on the read edge and the
bin bits on the side pins.
