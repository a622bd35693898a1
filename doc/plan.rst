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

Size
----

The instance count moves mostly with the number of lanes, and the plan
allowed three or four. ``LANES`` was set once, at the first synthesis, to the
value whose cell count came nearest 40,000 (run 01):

======== ============ =============== ========
LANES    Cells        Cell area       Macros
======== ============ =============== ========
4        58,311       0.530 mm2       8
3        46,137       0.432 mm2       12
======== ============ =============== ========

A recount after the lane was reworked gave 51,444 and 41,722 cells, which
leaves the choice unchanged. ``LANES`` is therefore 3. Lanes 0 and 1 own 11 cells and lane 2 owns 10, so an
event takes 88 cycles and the trigger rate is capped near 850 kHz. Each
coefficient bank holds 704 used words and needs two macros. The shape banks
keep the pairing of lanes, so bank 0 (lanes 0 and 1) needs two macros and
bank 1 (lane 2) uses only the first of its two.

Floorplan
---------

The arrangement of three rows of three macros was planned for eight macros.
Twelve macros take 3.41 mm2. With 0.47 mm2 of cells and scan flops at 45%
starting utilization, the 1.5:1 core is about 2.59 x 1.73 mm. Four macros
across need 2.73 mm, and four rows need 1.67 mm and leave 60 um for two strips
and three channels that need at least 180 um. No arrangement in the plan's
style fits, and ten macros (with the shape banks split by cell) still need
four rows. The floorplan, the shape-bank arbitration and the throughput goal
are therefore planned and reviewed again before any layout, and no floorplan
is given here yet.

The rules that any floorplan keeps are fixed already. Pins follow the
requirements (trigger link on the west edge, results on the east, register
port, clocks and scan on the south). Macros keep R0, MX, MY or R180 because
their pins are on met4. The north and south strips carry the 70 port-0 wires
of each macro in their row on met3 and are sized by track count. Channels
between macros are at least 40 um and every strip at least 14 um, so that
every row gets taps.

Manufacturability rules
-----------------------

The tightened technology setup is derived from the installed kit at build
time (``make tech``). It lists the padded masters (every full adder, every
mux4 and every cell with six or more signal pins, 94 masters, plus the tie
cell), which get one site of padding on each side before each legalisation.
It fixes the met4 track grid (x = 0.46 + 0.92 n um) and the reserved tracks
(n divisible by 4), which keep every met4 shape of the block 0.45 um or more
from their centre line outside the SRAM footprints. Non-leaf clock nets are
routed on met3 and met4 only. Run-time copies of the SRAM views drop the
0.04 ns slew limit of the address and mask pins from the Liberty file (the
constraints set the limit instead) and add an antenna gate area to every
input pin of the LEF.

Power grid
----------

Both supply nets have met4 straps centred midway between reserved tracks, at
x = 0.46 + 1.84 + 3.68 k um, with a pitch that is a multiple of 7.36 um. A
pitch that is an odd multiple of 3.68 um would put every strap of the second
net on a reserved track. Straps may be at most 2.78 um wide to keep 0.45 um
from both neighbouring centre lines. The met5 straps run across the block and
are fed by the chip's ring at their west and east ends. With twelve SRAMs at
5 mW and an estimated 30 mW of cells, the block draws about 50 mA at 1.8 V, and
the limit of 2% is 36 mV per rail.

Scan
----

Every flop is scanned in 8 chains whose lengths differ by at most one. In the
``shift`` mode the tester drives one clock on all three clock pins, so chains
may cross domains. A lock-up latch clocked by the launching domain is placed
at every change of clock domain along a chain, so that a chain tolerates
nearly half a shift period of skew between the clock pins. No chain ends on
the first stage of a synchroniser. ``scan_out`` is gated by ``scan_mode`` so
that it stays 0 in functional use. Scan is stitched in the layout flow and is
not yet built.

Budgets
-------

=========================================== ================================
Item                                        Figure
=========================================== ================================
``clk_core`` period, setup uncertainty      13.333 ns, 0.40 ns (3%)
``clk_sample``, ``clk_reg``, shift clock    0.75, 3.0 and 1.2 ns setup uncertainty
Hold uncertainty                            0.05 ns on every clock
OCV                                         5% on cells and nets, 10% on the SRAMs
Longest bound on a crossing                 13.333 ns (one core period)
SRAM read                                   0.4 to 0.55 ns after the falling edge
Register-to-register logic after synthesis  at most about 9.5 ns, leaving room for wires, scan and OCV
Event                                       at most 64 core cycles (goal), 88 with three lanes
Core-domain skew                            at most 0.6 ns
=========================================== ================================
