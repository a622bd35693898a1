Lecce-PRU plan
==============

Lecce-PRU is the dual-gain saturation recovery and pulse reconstruction unit
of the calorimeter readout ASIC. It serves the chip's 32 cells. Records arrive
from the trigger buffer at 40 MHz, are queued in a derandomizer, and run
through a two-pass optimal filter on three lanes at 75 MHz. The block is built
in sky130hd as one flat level named ``lecce_pru`` with ten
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
     - Gives port 1 of one shape bank to every lane in a fixed rotation.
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
pass starts 12 cycles after its first. With three lanes, lanes 0 and 1 own 11
cells and lane 2 owns 10, so a 32-cell event takes 88 cycles (1.17 us) and the
sustained trigger rate is capped at 75 MHz / 88, about 852 kHz. The
requirement of 64 cycles (1 MHz) needs four lanes and is not met. This is the
known cost of the lane count chosen at the first synthesis (see Size), and it
stays listed as a miss. The link delivers 32 records in 800 ns, or 60 core
cycles, so the record queue absorbs bursts. Its 512 words hold 16 events,
against the requirement of about ten.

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

After the second pass each cell moves to the quality stage, which needs the
two shape words of its cell, gain and final bin (taps 0 and 1 from shape bank
0, taps 2 and 3 from shape bank 1), and to the time divider, which must finish
one quotient in the eight cycles that each cell occupies the lane. Each shape
port gives the macro's read port to the lanes in a fixed rotation of
``LANES`` cycles, and a lane reads both words of a cell, one from each bank,
in the cycle of the rotation that it owns. Each lane needs two words every
eight cycles, so the rotation has spare cycles and no lane waits for more
than one round. Dispatch sends a lane a record only while the lane's result
queue has room for that record's result, so a lane never stalls inside a
pass.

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
coefficients    6     ``a`` in 31:16, ``b`` in 15:0          {local cell 4, gain 1, bin 3, tap 2}
shape           2     shape of taps 2j+1 and 2j              {cell 5, gain 1, bin 3}, j selects the bank
=============== ===== ====================================== ==============================================

Each lane owns 11 or 10 cells, so its coefficient bank holds 704 or 640 words
in two macros. The low macro holds local cells 0 to 7 and the high macro local
cells 8 to 10. The shape banks are split by tap pair rather than by lane: bank
j holds the words of taps 2j and 2j+1 for all 32 cells, which is exactly 512
words, and serves every lane. The block therefore has ten macros, and every
macro holds words that a lane reads.

Port 1 (read only) serves the datapath and port 0 serves the register port or
the record writes. Both ports are clocked by ``clk_core``. The macro gives read
data about 0.4 to 0.55 ns after the falling edge (typical view only), so the
data is captured by flops beside the macro at the next rising edge, with about
6 ns of the half cycle left for the wire and setup after a 10% derate. A lane
captures both macros of its bank and selects the half in the next cycle, so
the selection is outside the half cycle.

The pins of each port are spread over three edges. In R0, port 1 has
``dout1``, ``clk1`` and ``addr1[1:0]`` on the top edge, ``addr1[6:2]`` on the
right side 320 to 349 um below the top edge, and ``addr1[8:7]`` on the bottom
edge. Port 0 has ``din0``, ``dout0``, ``wmask0`` and ``addr0[1:0]`` (70 pins)
on the bottom edge and the rest of its address and controls on the left side.
With the index order above, the tap bits land on the read edge and the bin
bits on the side pins.

Size
----

The instance count moves mostly with the number of lanes, and the plan
allowed three or four. ``LANES`` was set once, at the first synthesis, to the
value whose cell count came nearest 40,000 (run 01):

======== ============ =============== ========
LANES    Cells        Cell area       Macros
======== ============ =============== ========
4        58,311       0.530 mm2       8
3        46,137       0.432 mm2       10
======== ============ =============== ========

A recount after the lane was reworked gave 51,444 and 41,722 cells, which
leaves the choice unchanged. ``LANES`` is therefore 3.

Floorplan
---------

The starting utilization is the synthesised standard-cell area, with the scan
flops that replace the plain ones, over the core area less the macro area. At
45% the free area is 2.22 times the cell area. With about 0.48 mm2 of cells
the free area is about 1.06 mm2, and with the ten macros (2.85 mm2) the core is
about 3.9 mm2. The core is a 1.5:1 rectangle standing upright, about 1.61 mm
wide and 2.42 mm tall. Lying flat it would be 2.42 x 1.61 mm, where three
macros across (2.05 mm) leave only three rows, and ten macros need four. Upright,
two columns use 1,366 um of the width and leave about 247 um, and five rows use
2,083 um of the height and leave about 337 um.

::

    north strip: port-0 wiring of row 1
    [ coef 2 low, MX ]                 centre       [ coef 1 low, R180 ]    read edges down
    channel A: lane 2 loop (west)  |  lane back ends  |  lane 1 loop (east)
    [ coef 2 high, R0 ]                column       [ coef 1 high, MY ]     read edges up
    channel B: port-0 wiring of row 2, dispatch at the centre
    [ pocket ] [ derand low, R0 ]       gap         [ derand high, MY ]     read edges up
    channel B': record writes, port-0 wiring of row 4
    [ coef 0 low, MX ]                 centre       [ shape 0, R180 ]       read edges down
    channel C: lane 0 loop (west)  |  reg bridge  |  shape ports (east)
    [ coef 0 high, R0 ]                column       [ shape 1, MY ]         read edges up
    south strip: register port, clocks, scan, port-0 wiring of row 5
    east strip: output formatter and result registers

Each lane's two macros are stacked in one column with their read edges facing
the channel between them, and the right column is mirrored so that every
port-1 address side faces the centre column. The read capture flops and the
address register of each macro therefore sit where its read edge meets the
centre column, and the rest of the lane loop (operand registers, MAC, bin
select) spreads along the channel and into the centre column. The quality
stage, dividers and result queue of each lane sit in the centre column beside
its loop, lanes 1 and 2 in the north half and lane 0 in the south half. The
shape banks face channel C on the east side, where their two ports sit. Lane
0's loop shares the channel, and the shape words for lanes 1 and 2 travel up
the centre column through a register stage.

The derandomizer halves sit in the middle row with their read edges facing
channel B and their address sides facing a gap of about 60 um, where dispatch
reads them. Derandomizer low is moved about 145 um east, which leaves an input
pocket of about 160 x 417 um (67,000 um2) at the west end of the row beside
the trigger-link pins. The link register, the record FIFO and the gain select
(about 35,000 um2 with scan flops) fill about half of it. The record writes
leave the pocket into channel B' along the bottom edges of the derandomizer.

The spare width is shared as follows: a west strip of 14 um so that every
row gets a tap, an east strip of 30 um for the output formatter and the result
registers beside the result pins, and the centre column of about 200 um. The
spare height is shared as follows: north and south strips of 35 um, channels B
and B' of 62 um each, and channels A and C of about 70 um each. A strip or
channel that carries port-0 wiring is sized by horizontal track count. The
wiring of one macro's port-0 edge is about 77 wires at its busiest (the
shared write address and data and the read data of that bank), which needs
about 27 um on met1 and met3 together. Channels B and B' carry two such edges
or one edge and a read edge, so they are about twice as wide as the strips.
Every macro top edge sits 0.8 um above a multiple of 6.9 um, the offset at
which these SRAMs routed without overflow, and every macro gets a halo of six
sites and one row.

Pins follow the requirements: the trigger link on the west edge beside the
pocket, the results on the east edge beside channels B and B', and the
register port, clocks and scan on the south edge. Macros keep R0, MX, MY or
R180, never a quarter turn, because their pins are on met4. The channel mouths
where the centre column meets channels A to C carry soft blockages, so global
placement does not pack the crossings where the channels' wiring turns.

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
are fed by the chip's ring at their west and east ends. With ten SRAMs at
5 mW and an estimated 30 mW of cells, the block draws about 45 mA at 1.8 V, and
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
Event                                       at most 64 core cycles (requirement), 88 with three lanes
Core-domain skew                            at most 0.6 ns
=========================================== ================================
