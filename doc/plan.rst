Lecce-PRU plan
==============

Lecce-PRU is the dual-gain saturation recovery and pulse reconstruction unit
of the calorimeter readout ASIC. It serves the chip's 32 cells. Records arrive
from the trigger buffer at 40 MHz, are queued in a derandomizer, and run
through a two-pass optimal filter on three lanes at 75 MHz. The block is built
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
   * - ``lane_phase``
     - core
     - Two-bit phase counter that sets the tap of every lane and the owner
       of every coefficient macro in each cycle.
   * - ``coef_port``
     - core
     - Gives port 1 of one coefficient macro to the lane that owns the cycle,
       or to the register bridge in the idle cycle, and captures the read data
       beside the macro. One per tap.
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
     - Register file, bank writes and shape reads on port 0, coefficient
       reads through ``coef_port``, counters.

The wrappers ``sram_512x32``, ``sram_bank``, ``clock_gate``, ``sync_2ff`` and
``reset_sync`` hold every kit macro, clock gate and synchroniser, so that the
units contain plain logic only.

Throughput
~~~~~~~~~~

A lane runs one tap per cycle, so a pass takes four cycles and a cell takes
eight. Passes run in a fixed rotation of six four-cycle slots, the first
passes of three cells followed by their second passes, so each cell's second
pass starts 12 cycles after its first. With three lanes, lanes 0 and 1 own 11
cells and lane 2 owns 10, so a 32-cell event takes 88 cycles (1.17 us). Three
lanes therefore cap the sustained trigger rate at 75 MHz / 88, about 852 kHz,
below the 1 MHz that four lanes would sustain in 64 cycles. The specification
sets the throughput goal for three lanes at 88 cycles, the cost of the lane
count chosen at the first synthesis (see Size). The link delivers 32 records in 800 ns, or 60 core
cycles, so the record queue absorbs bursts. Its 512 words hold 16 events,
against the requirement of about ten.

At a steady 1 MHz trigger rate each event leaves about 4.7 records behind, so
the queue fills after about 108 events and ``tb_ready`` then holds the link to
852 kHz. No record is lost or reordered, because the link waits.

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
3     Coefficient address {cell, gain, bin} from the lane's address register
      through the ``coef_port`` multiplexer to the pins of the tap-0 macro
4     SRAM read, captured at the next rising edge by the flops of ``coef_port``
5     4:1 pick of the tap's captured word into the lane's operand register
6     First multiply of the second pass
===== ===========================================================================

The bin width is a power of two, so bin select compares the shifted time sum
against odd multiples of the amplitude and no divider sits in the loop.

Lane stagger and coefficient reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four coefficient macros are split by tap: macro t holds tap t of every
cell, gain and bin, and every lane reads all four. The requirements plan one
coefficient bank per lane, which at three lanes needs two macros a bank and
ten macros in all, and that arrangement could not be routed (run 11). Split by
tap, the 2,048 words that three lanes read fill four macros exactly, and the
block keeps the eight macros that the requirements plan. The lanes run their passes
one cycle apart, so that in any cycle the three lanes read three different
macros. ``lane_phase`` holds a two-bit count p of the free-running core clock,
cleared by the core reset. Lane k computes the address of tap
``(p - k) mod 4`` in the cycle in which the count is p, and registers it. A
pass therefore starts only in a cycle where ``(p - k) mod 4 = 0``, and the
lane's frame position follows the count, not a counter of its own, because the
lane clock is gated while the lane is idle. One cycle later the address
register drives the ``coef_port`` of that tap, which passes it to the macro
pins through an AND-OR multiplexer of the three lanes and the register bridge. In a cycle in which the count is p, macro t
takes the address of lane ``(p - 1 - t) mod 4``, and takes none when that
value is 3:

======= ============= ============= ============= =============
Count p Macro 0       Macro 1       Macro 2       Macro 3
======= ============= ============= ============= =============
0       idle          lane 2        lane 1        lane 0
1       lane 0        idle          lane 2        lane 1
2       lane 1        lane 0        idle          lane 2
3       lane 2        lane 1        lane 0        idle
======= ============= ============= ============= =============

The multiplexer's select is decoded from the count one cycle ahead and
registered in the port, so only the multiplexer stands between the lane's
address register and the pins. Each lane registers a read flag with its
address, set in the cycle in which it computes the address of a pass it
runs, and the multiplexer passes that flag to ``csb1`` together with the
address. A macro is therefore read in the cycle after its owner lane asked for
it, also when the lane's next slot is empty, and is not read in its idle
cycle. The macro gives its data after the falling
edge, and flops in ``coef_port`` capture it at the next rising edge, while
the macro is already serving the next lane. In the following cycle each lane
picks the captured word of the tap in its operand stage through a 4:1
multiplexer into its operand register. A captured word is held for a whole
cycle before the next read of that macro replaces it, so each lane sees its
own word. The stages of the reload loop keep their cycles (see Reload loop).

The bin register stays in the lane, so the address of the second pass's tap 0
still comes straight from bin select, and only the multiplexer is added on
the way to the pins. A record that reaches an idle lane waits up to three
cycles for the lane's next tap-0 cycle. Under sustained input the lanes
never wait, so the event still takes 88 cycles.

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
than one round. Each of the three slots has its own divider,
because the second passes of a triple end four cycles apart. Dispatch sends a
lane a record only while the lane's result queue has room for that record's
result, so a lane never stalls inside a pass. The queue holds 8 results. With
at most 8 results owed, a cell's next record (11 records later in a whole
event) is never sent while its previous record still waits for its first
pass, so the settled bin that dispatch looks up is always the updated one.
A queue of 6 would already keep the lanes busy, and one of more than 10 would
break the settled-bin order.

The queue's head word leaves the lane through a one-hot AND-OR of its 8
entries, and the formatter registers the word that it picks. The head
select, that AND-OR and the wire across the block to the formatter, about
1 mm from a centre lane, share one cycle, which missed setup by 1.930 ns at
ss in run 32. A register of 64 flops after the AND-OR gave that wire a whole
cycle in run 34, but its 1% more cell area raised the first global route
after the trees from 28,753 to 32,710 overflow (run 33, T2 against T7), and
run 34 routed with twice the shorts of run 32. The register was therefore
taken out again, and the path stays listed with its slack.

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
coefficients    4     ``a`` in 31:16, ``b`` in 15:0          {cell 5, gain 1, bin 3}, macro t holds tap t
shape           2     shape of taps 2j+1 and 2j              {cell 5, gain 1, bin 3}, j selects the bank
=============== ===== ====================================== ==============================================

Each coefficient macro holds one tap of every cell, gain and bin, which is
exactly 512 words, so the 2,048 words that the lanes read fill four macros
with no word to spare and none missing. The shape banks are split by tap pair
in the same way: bank j holds the words of taps 2j and 2j+1 for all 32 cells
and serves every lane in a fixed rotation. The block has eight macros, and
every macro word is a word that a lane reads.

Port 1 (read only) serves the datapath and the register port's coefficient
reads. Port 0 serves the record writes and the register port's other accesses.
Both ports are clocked by ``clk_core``. The macro gives read
data about 0.4 to 0.55 ns after the falling edge (typical view only), so the
data is captured by flops beside the macro at the next rising edge. After the
10% derate and the 0.40 ns uncertainty, 5.66 ns of the half cycle are left for
the wire, the setup and the skew between the macro's clock pin and the
capture flop. A coefficient macro is read only when its owner lane's read
flag is set, so an empty slot reads nothing. The register bridge captures the
port-0 read data of each shape macro beside the macro in the same way and
selects the macro in the next cycle.

A register-port write must never meet a port-1 read of the same address at one
edge, since the macro then gives undefined data. The register bridge writes a
coefficient macro only in that macro's idle cycle, which the table above gives
as the cycle where the count equals the tap (p = t). The bridge decides one
cycle ahead from the count, so ``csb0`` and ``web0`` come straight from its
flops and no address compare sits in front of the pins. A write waits at most
three cycles, against an access of at most 8 ``clk_reg`` cycles (60 core
cycles). With four lanes no macro has an idle cycle, because lane l reads
macro t in the cycle where p = (t + l + 1) mod 4. Only the lane that owns a
cell reads that cell's words, so the bridge writes macro t in any cycle whose
reader is another lane than the cell's (cell mod 4, bits 5:4 of the bank
index), which is three cycles in four. A shape macro has no idle cycle,
because the shape port reads every cycle that a lane asks for. The shape port
decides its next port-1 address one cycle ahead, and the bridge compares it
with its write address in that cycle and registers the result, so a write to
the word that the shape port reads next is held back by one cycle. The cycle
after belongs to another lane in the shape port's rotation, and that lane
reads a word of one of its own cells, so the held write always goes in then. A
register-port read of a shape word on port 0 in the cycle in which a lane
reads it on port 1 is two reads and needs no hold. The port-0 address, data
and mask flops carry no reset, and ``csb0`` and ``web0`` are cleared by a
reset that is taken at a clock edge, so a core reset that falls close to an
edge never leaves a half-changed write on the pins. A wrapper assertion fails
any simulation in which a port-0 write and a port-1 read of one address meet
at one edge.

A register-port read of a coefficient word takes the macro's idle cycle on
port 1. The bridge decides it one cycle ahead in the same way and sends a
select and an address from its flops to the macro's ``coef_port``, which
passes them to ``csb1`` and ``addr1`` in the idle cycle as it passes a lane's
request in the other cycles. The select is blocked while ``web0`` is low, and
the address is passed only with the select, so that the arbitrary flop states
at power-up, which the first edge sees before the core reset has acted, cannot
make the bridge read the word that it writes. The word is captured beside the
macro as for a lane and is held in the cycle in which lane 3 would pick it,
two cycles after the idle cycle, and the bridge picks it in that cycle. Lane 2
picks its own word from the same flops one cycle earlier, so a bridge read
never delays or changes a lane read. With three lanes port 0 of a coefficient
macro is only written. Its ``dout0`` pins are left unconnected, because their
128 wires to the bridge crossed the most congested channel and their pin
access put met4 shapes on reserved tracks. With four lanes every port-1 cycle
has a reader, so a coefficient read goes through port 0 like a shape read: the
word is captured beside the macro and picked in the next cycle. Two reads of
one address at one edge need no hold.

While ``scan_en`` is high, both ports of every macro are held deselected in
the SRAM wrapper, so that shifting writes no random words into the banks and
the macros draw no access power during shift. Capture cycles, with
``scan_en`` low, reach the macros as in functional use.

The pins of each port are spread over three edges. In R0, port 1 has
``dout1``, ``clk1`` and ``addr1[1:0]`` on the top edge, ``addr1[6:2]`` on the
right side 320 to 349 um below the top edge, and ``addr1[8:7]`` on the bottom
edge. Port 0 has ``din0``, ``dout0``, ``wmask0`` and ``addr0[1:0]`` (70 pins)
on the bottom edge and the rest of its address and controls on the left side.
With the index order above, bin bits 1:0 land on the read edge, the third bin
bit, the gain and cell bits 2:0 on the side pins, and cell bits 4:3 on the
far edge. Every port-1 address bit changes from cycle to cycle, since the
macro serves another lane each cycle, so each far pin gets its own driver.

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

The macro column gives the banks of that time, one coefficient bank per lane.
A recount after the lane was reworked gave 51,444 and 41,722 cells, which
leaves the choice unchanged. ``LANES`` is therefore 3.

The first synthesis of the eight-macro RTL (commit 621d9ce) gave 41,404
cells and 424,552 um2 of standard cells, with eight macros. Two syntheses of
that commit in separate folders gave identical netlists. The RTL as frozen
(commit 007d543, which decodes the phase count once for all coefficient
ports) gives 41,350 cells and 424,680 um2 (run 19). The synthesis report
estimates 489,743 um2 with the scan flops that replace the plain ones, and the
floorplan, which swaps them in and measures the netlist, finds 495,299 um2.
The eight-macro RTL with four lanes gives 52,111 cells (``make count``, commit
621d9ce).

Floorplan
---------

The starting utilization is the synthesised standard-cell area, with the scan
flops that replace the plain ones, over the core area less the macro area. At
45% the free area is 2.22 times the cell area. The eight-macro netlist has
0.492 mm2 of cells once the floorplan has swapped in the scan flops, so the
free area is 1.09 mm2, and with the eight macros (2.276 mm2) the core is
3.37 mm2: a 1.5:1 rectangle lying flat, 2,253.08 x 1,496.00 um (aspect 1.506,
44.96%). The width is a multiple of the
3.68 um strap grid plus 0.92 um and the height a whole number of rows, and
the floorplan script searches both grids for the pair nearest 45.00% within
0.5% of the aspect. Three macros across take 2,049 um of the width and three
rows 1,250 um of the height, so the macros stand in three rows of three less
the centre:

::

    north strip 19.9 um: record writes, tap-0 reads
    [ derand low, R180 ]  gap 97   [ coef 0, R0 ]  gap 100  [ derand high, MX ]
    upper channel 80 um: derandomizer reads, dispatch, tap-1 and tap-2 reads
    [ pocket 161 um ] [ coef 1, R0 ]   centre 722 x 417 um   [ coef 2, R0 ]
    lower channel 115 um: port-0 wiring of five macros, register bridge, results
    [ shape 0, R180 ]  gap 20   [ coef 3, MX ]  gap 174   [ shape 1, MX ]
    south strip 31.5 um: south-row reads; south pins below the 174 um gap

The faces that follow from the orientations are:

=========== ====== ================ =================== ================ ===============
Macro       Orient Port-1 data edge Port-1 address side Port-0 data edge Port-0 side
=========== ====== ================ =================== ================ ===============
derand low  R180   upper channel    core edge           north strip      north gap, west
coef 0      R0     north strip      north gap, east     upper channel    north gap, west
derand high MX     upper channel    core edge           north strip      north gap, east
coef 1      R0     upper channel    centre              lower channel    pocket
coef 2      R0     upper channel    core edge           lower channel    centre
shape 0     R180   south strip      core edge           lower channel    20 um gap
coef 3      MX     south strip      174 um gap          lower channel    20 um gap
shape 1     MX     south strip      core edge           lower channel    174 um gap
=========== ====== ================ =================== ================ ===============

The macro positions come from the data flow:

* The trigger-link pins sit on the west edge beside a pocket of 161 x 417 um
  at the west end of the middle row, which holds the link register, the record
  FIFO and the gain pick (60% of its rows after placement). Coefficient macro
  1 is moved east to make room for it.
* Both derandomizer halves take the outer positions of the north row. The
  record writes run along the north strip, and dispatch reads both halves
  from the upper channel, next to the centre.
* The lanes fill the centre and spread into both channels. Coefficient macros
  1 and 2 face the upper channel with their read edges, so their
  ``coef_port`` capture flops sit between the macro and the lanes.
  Coefficient macros 0 and 3 face the north and south strips with their read
  edges, and their words come back to the lanes through the gaps beside them.
* The port-0 data edges of five macros that the register bridge serves
  (coefficient macros 1, 2 and 3 and both shape macros) face the lower
  channel, where the bridge sits. Coefficient macro 0's faces the upper
  channel, so its port-0 bus crosses the middle row. The first arrangement had
  the port-0 bus chained from macro to macro, and placement repair put its
  repeaters on straight lines that the global router then followed across the
  macros (run 15).
* The macros at the core edge turn their ten port-0 side pins toward a gap,
  and only the six port-1 side pins (``addr1[6:2]``, ``csb1``) face the
  sliver of about 3 um at the edge. MX and R180 differ only in that choice.
  Facing the edge, the port-0 side put 34 nets into the 3.2 um west of
  derandomizer low and added 6,600 to the overflow after the trees (run 17).
* The register port, clocks, resets and scan pins all sit below the 174 um
  gap of the south row, one wide opening rather than two narrow ones. The
  20 um gap between shape 0 and coefficient macro 3 has no rows.
* The result pins sit on the east edge beside the lower channel, next to the
  output formatter.

The strips and channels are sized from the nets that cross them (``make
row-crossings``, which counts the logical nets through every gap between
macros against its usable tracks). The strips carried no more than 50 nets in
the first arrangement while the channels were loaded to 80 to 104%, so the
strips were cut to 15.7 and 31.5 um and both channels widened to 101 um (run
15). The core of the RTL of run 22 is 2.72 um lower, and the top edges' 6.9 um
grid moves the north row down by one step, so the north strip is 19.9 um and
the upper channel 94 um there. The middle row then moved up by two steps of
the grid, to 80 um for the upper channel and 115 um for the lower, because the
lower channel held 7,001 of the overflow outside the macros after the trees
against 1,506 in the upper (run 32, see Routing budget). In a trial on run
32's netlist this took the first global route after the trees from 31,053 to
28,753 overflow (run 33). The placer filled the wider lower channel to the
same density, so the gain came from its tracks, not from fewer cells there. With the orientations above (run 17) the centre
carries 708 nets across the middle row, the wide south gap 212 against 371
usable tracks, and the lower channel peaks at 64%. Standard-cell density after
placement is 73% in the centre, 67% in the lower channel, 53% in the upper
channel and 60% in the pocket, and under 25% in the strips and the north gaps.

With the raised middle row and the registered result-queue head words, run
34's first global route after the trees overflowed by 33,318 and its
sign-off counted 64,875 shorts. The head words were then taken out again,
and run 35 overflowed by 29,550 with 25,287 shorts at sign-off, the best
route so far. The same netlist overflows by 2,332 on an outline 15% larger
and by 328 on one 25% larger (run 37), so the specification's outline is
too small for this netlist to route clean. This arrangement does not yet route: the global route overflows by 17,047
after placement and by 33,385 after the clock trees (run 17), and by 31,304
in the routing stage of run 22, with the trees and hold margin of run 20
(31,053 in runs 25 and 26, and 41,388 in run 25's ECO stage after the
repairs and diodes). The overflow
sits in the lower channel and at the south-west corner of the centre, where
the channels meet it, and spills over coefficient macros 3 and 1.

Routing budget
~~~~~~~~~~~~~~

``make routing-budget`` tables every region of the floorplan on the routing
stage's first global route after the trees. The usable track length of a
layer counts every track in the region, less the stretches within half a wire
width and one spacing of a supply shape, an obstruction (the reserved met4
tracks and the SRAMs) or a macro, less the global router's adjustment
(met1 0.45, met2 0.35, met3 and met4 0.10). The demand is the length of the
global route's guides along their layer, less one gcell for each guide,
which counts gcell edges as the router does. The overflow of each gcell in
the router's report is given to its region, and shared equally among the
nets that the report names there. Each net is classed as clock, macro bus
(it has an SRAM pin), register bridge, lane-local (all its cells in one
lane) or other, with "repaired" where it passes a repair buffer, and its
unit is the unit that most of its cells belong to. Cells without a unit in
their name take the unit of most of their neighbours. Run 32's figures
(track length, demand and routed wire in mm, on met1, met2, met3 and met4):

=============== ======== ====== ===== =============== =============== ======== ===============
Region          Rows um2 Placed Trees Usable tracks   Demand          Overflow Routed wire
=============== ======== ====== ===== =============== =============== ======== ===============
north strip       37,430   8.7%  7.1% 56/63/58/29     25/4/32/1             47 28/4/30/1
north gap west    38,130  14.0% 13.8% 50/57/53/26     7/31/3/6              16 7/35/3/3
north gap east    39,471  20.2% 19.3% 52/59/55/27     11/27/6/5              5 12/28/6/6
upper channel    199,330  54.0% 55.7% 260/298/275/138 156/142/184/28     1,506 186/149/176/25
pocket            65,913  59.0% 65.8% 82/94/88/43     28/58/33/23            0 38/64/32/23
centre           298,526  73.0% 76.8% 366/423/393/193 217/338/283/138    2,402 276/367/271/134
lower channel    213,338  68.8% 72.5% 279/320/294/147 176/202/253/73     7,001 261/255/231/72
south gap, wide   71,662  55.7% 60.5% 91/104/97/48    42/83/45/34          217 51/90/43/35
south strip       62,024  12.2% 12.4% 88/100/92/47    44/10/27/1            56 52/11/26/2
over the SRAMs         0                                                17,745
=============== ======== ====== ===== =============== =============== ======== ===============

The router's report names 20,000 gcells with 28,998 of the 31,304 overflow.
Three fifths of it lies over the SRAMs, where every layer that signals may
use is closed, so each of those gcells holds a net that the router could not
take round a macro through the channels: 909 nets, about 20 gcells each.
Of that overflow, nets of the register bridge carry 7,836 (the port-0 write
data to six macros in three rows, the shape read-back captures and the
register read multiplexer), nets with repair buffers 7,135 and macro buses
2,058. In the lower channel the bridge and its pedestal file carry 3,754 of
7,001, result queues and quality stages most of the rest. Clock nets carry
about 800 in all, so the trees add overflow mainly through the cells that
they and the hold repair add (1,973 tree cells of 40,649 um2 and 589 hold
buffers in run 32) rather than through their own wires.

The block holds 4.99 m of usable track in its regions and run 32 routed
3.05 m of signal wire there (3.24 m in all), so the outline can carry the
wire on average. It cannot carry it where it is placed: the centre and the
lower channel hold 61% of the wire on half of the rows, at 73 to 77% cell
density after the trees, while the strips and north gaps stay under 20% and
route about a quarter of their usable tracks. Demand must therefore fall in the lower
channel and over the SRAMs, by fewer nets that span macro rows and by lower
cell density there.

Every macro top edge lies 0.8 um above a multiple of 6.9 um, the offset at
which these SRAMs routed without overflow in an earlier trial. The macros'
met4 pins sit on a 0.68 um grid, off the 0.92 um met4 tracks, so the x
position of each macro decides how many pins fall within the keep-out of a
reserved track. The origin of an R0 or MX macro is placed 2.73 um past a
reserved track and that of an MY or R180 macro 2.25 um past one (modulo
3.68 um), which leaves the fewest pins to be reached from met3 inside the
footprint. Every macro gets a halo of six sites and one row. Macros keep R0,
MX, MY or R180, never a quarter turn, because their pins are on met4.

Manufacturability rules
-----------------------

The tightened technology setup is derived from the installed kit at build
time (``make tech``). It lists the padded masters (every full adder, every
mux4 and every cell with six or more signal pins, 93 masters, plus the tie
cell and ``and2_0``, which break npc.2 beside some cells), which get one site
of padding on each side before each legalisation.
It fixes the met4 track grid (x = 0.46 + 0.92 n um) and the reserved tracks
(n divisible by 4), which keep every met4 shape of the block 0.45 um or more
from their centre line outside the SRAM footprints. Non-leaf clock nets are
routed on met3 and met4 only. Run-time copies of the SRAM views drop the
0.04 ns slew limit of the address and mask pins from the Liberty file (the
constraints set the limit instead) and add an antenna gate area of
0.06 um2 to every input pin of the LEF, the copy that the sign-off
configuration names for the SRAM.

The floorplan closes met1 and met2 over every SRAM footprint. The macro's
own obstructions on these layers stop 0.62 um inside its outline, where its
layout has met1, and sign-off found 54,872 wires touching that met1 in run
32. The SRAM pins are on met3 and met4, and the grid reaches the macros on
met4 and met5, so neither needs the two layers.

Power grid
----------

Both supply nets have met4 straps centred midway between reserved tracks, at
x = 0.46 + 1.84 + 3.68 k um, with a pitch that is a multiple of 7.36 um. A
pitch that is an odd multiple of 3.68 um would put every strap of the second
net on a reserved track. Straps may be at most 2.78 um wide to keep 0.45 um
from both neighbouring centre lines. The straps are 1.6 um wide at a pitch of
58.88 um, because each strap's via stacks to the rails close met2 and met3
tracks that the congested logic between the macros needs (run 09, with ten
macros). The met5 straps run
across the block and are fed by the chip's ring at their west and east ends.
With eight SRAMs at 5 mW the block drew 122.1 mW on the sustained workload
in run 35, about 76 mA at 1.60 V, the supply of the slow corner, and the
limit of 2% is 32 mV per rail. The block's drop and the chip's drop up to
the block's pins add, so the block takes 0.5% (8 mV) of the limit and the
chip the rest. Run 35's grid dropped 6.63 mV.

Scan
----

Every flop is scanned in 8 chains whose lengths differ by at most one. In the
``shift`` mode the tester drives one clock on all three clock pins, so chains
may cross domains. A lock-up latch clocked by the launching domain is placed
at every change of clock domain along a chain, so that a chain tolerates
nearly half a shift period of skew between the clock pins. No chain ends on
the first stage of a synchroniser. ``scan_out`` is gated by ``scan_mode`` so
that it stays 0 in functional use. The chains are stitched after global
placement. The flops of each domain are ordered along a path through the
layout, the largest domain sits in the middle of the order, and the order is
cut into the 8 chains, so a chain changes domain at most once. A first stage
that would end a chain or stand at a domain change is swapped with a
neighbour. ``scan_en`` reaches the flops through its own buffer tree of 32
loads a leaf, because as a held input it gets no repair. Its clock-gate
enables and the ``scan_out`` ports get their buffers from the port buffering
and the repair after placement, which lifts the case analysis on the scan
controls for that step.

Clock trees
-----------

The tree of each clock starts from a strong buffer at its pin. While the
tree is built the SRAMs count as ordinary sinks, so their clock pins join the
flop clusters beside them instead of being balanced as macros behind long
buffer chains. The tree builder's own balancing is off, and the flow pads the
early subtrees with delay cells behind their clock gates, so the gates stay
near the root.

The gates come in two levels. A lane's gate sits on the core tree and stops
the whole lane when it is idle, and the lane's record, slot, bin-select,
divider, quality and result-queue gates sit behind it (46 per lane). The
other units' gates sit on the core tree. The tree builder gives every gated
net a tree of its own and balances none against its parent, so a nested gate
lands at the bottom of its parent's tree. The flow therefore takes each nested
gate off its leaf net and drives it from the parent gate's output through two
``clkbuf_16`` stages, one beside the parent and one for each group of up to
eight gates.

A padding chain that drives a group of sinks ends in a ``clkbuf_16``. The
``clkbuf_8`` of run 32 drove up to 18 flops at 360 ps of clock-pin slew at
the typical corner, against sign-off's 150 ps. A ``clkbuf_16`` reaches 150
ps at about 0.135 pF, but the builder stops its H-tree at 15 sinks a region,
so the core tree's last level reaches sparse clock gates across a quarter of
the core (up to 0.67 pF and 1.0 ns of slew at ss on the placement of run
35). After the hoist, the flow therefore splits the sinks of every clock net
above 0.10 pF into groups no wider than 150 um, each behind a ``clkbuf_16``
beside them, and leaves the tree cells on the parent net, whose routed trunk
stayed under the constraints' 0.75 ns at ss in trial C0 (0.635 ns). On run
35's placement this took 43 buffers and left no sink net above 0.12 pF (run
36).

The latency of the core tree follows from the stages that the latest sinks
of a lane pass at the slow corner. The builder needs four levels of
``clkbuf_16`` to reach the 219 sinks of the core tree across a 2.25 x 1.50 mm
core, and each stage takes 0.40 to 0.87 ns there with the load and wire that
the builder gives it. The table gives the stages of the latest sink on run
19's placement with the flow of run 20:

=================================================== ==============
Stage                                               Delay at ss
=================================================== ==============
Clock pin and port buffer (``clkbuf_16`` on met3)   0.58 ns
Core tree, four levels to the lane gate             2.48 ns
Lane clock gate (``sdlclkp_4``)                     0.39 ns
Two buffers to a nested gate                        1.34 ns
Nested gate                                         0.38 ns
Leaf tree, two levels                               0.85 ns
Total                                               6.01 ns
=================================================== ==============

The lane's own flops behind the lane gate see a four-level tree of 817 sinks
instead of the two nested stages, and arrive at 5.3 to 5.8 ns. Built this
way, the core sinks arrive between 2.48 and 6.01 ns before padding on run 19's
placement, against 6.46 ns with the nested gates at the bottom of their
parents' trees, and the padding takes 417 cells instead of 1,041 (run 20).
Latency below about 4.5 ns would need a core tree of two or three levels,
which the builder does not make at this size, and that remains open.

The skew limit of 0.6 ns leaves about 0.15 ns of window and 0.33 ns for the
trimming step of the padding, with the rest for the route. The flow therefore
pads only the early branches of ``clk_core`` up to 0.15 ns below its own
latest sink, not up to the latest sink of all three clocks. The SRAM clock
pins, which need no gate, land on the early side of that window. That gives
the read capture more time, and costs up to 0.48 ns on the full-cycle paths
into the macro pins (the lane address register through the ``coef_port``
multiplexer).

The port budgets count from the mean clock arrival at the block's registers
(see the integration notes), so the tree's latency does not come out of the
result link's 6.0 ns budget. It costs setup elsewhere: 5% OCV on the unshared
part of the tree, about 5.5 ns between two sinks at 6.0 ns, takes about
0.55 ns from every register-to-register path at the slow corner.

``clk_sample`` and ``clk_reg`` are padded to the same floor, with one chain
at the top of each tree. The lock-up latches protect the scan paths, but the
shift mode also times the functional crossings into the held D pins as paths
of one clock, and the sign-off port check holds the port registers of all
three trees within 1.2 ns of their mean in that mode. Left at 1 to 2 ns, the
two trees needed 1,625 hold buffers in shift mode against 380.

The trunk, from each clock pin to the last buffer ahead of the leaf flops, is
routed before any signal. The routing stage takes every other net's pins off
their nets, routes the trunk alone with met3 as the lowest layer, so that its
pins are reached by via stacks, and then routes the leaf nets and the
signals around the trunk's wires, which the detailed router keeps as the
trunk nets' routing (run 13). The stage reports how many trunk nets changed
since the trunk pass. A trunk net that keeps a violation is left to the
signal pass and counted by the rule check.

The repairs of the routing stage keep off the trunk: its nets and buffers
are marked untouchable, the clock-gate masters are barred from resizing, and
the cells that the tree fixed in place are fixed again before every
legalisation. In run 25 the antenna repair released a fixed clock gate, the
next legalisation moved it 6.6 um, and its two trunk nets were left open at
sign-off. A repair that changes the pins of a trunk net now stops the stage.

The ECO stage after routing works on the extracted parasitics of the routed
database and keeps the wires of the trunk nets that it does not change. It
first corrects the tree for its routed wires, which add 0.15 to 0.47 ns to a
sink's latency (5th to 95th percentile in run 25, against the placement
estimate of the tree stage) and more where a trunk or leaf wire detours:

- while a sink lies more than the skew limit less 0.15 ns above its clock's
  earliest sink, the padding cell on its path with the largest gain is
  taken out. A cell's gain is its delay less a penalty: what the cell above
  loses by taking over its output net (that cell's load slope from the slow
  Liberty times the net's capacitance) and what the cells below lose by
  seeing its input slew (0.45 ns per ns); a cell that drives sinks counts
  at least 0.15 ns. A cell is kept if its penalty exceeds 0.12 ns, or if a
  sink below it would come within 0.05 ns of the earliest one with the
  cell's whole delay and 0.07 ns more as the gain;
- then each sink that lies more than the same distance below the latest one
  gets ``clkbuf_4`` cells (0.25 ns each at ss) in front of the highest tree
  cell or gate above it whose sinks all stay 0.12 ns below the latest sink,
  other than a cell whose input net the trim has just merged.

The rules come from the measured latencies of runs 28 to 30. The first trim
counted a cell's own delay as its gain; run 28 measured 0.607 ns after the
ECO, since ``clock_pad_336`` had driven a 0.107 pF wire and the sinks below
it came down by about 0.3 ns instead of the estimated 0.593 ns. With the
penalty, run 29 measured 0.658 ns after a trim that it had estimated at
0.473 ns. Two padding cells taken out above 54 register-bridge flops gained
0.725 ns instead of 0.263 ns, because the delay cell above them took over a
net that the trunk pass then routed shorter than the two nets together; and
padding cells put in at 0.05 ns below the latest sink came out up to 0.16 ns
later than estimated, since a padding cell at the end of a long trunk net
takes its slow slew (the 36 cells added 0.076 to 0.311 ns, 0.248 ns on
average, where 0.22 ns was assumed). Hence the floor check with the whole
delay, the larger padding guard and the measured padding delay. Run 30 was
stopped after its trunk pass, when a latency check of that database (its
trunk extracted, the leaf nets as routed before the ECO) put six flops
under ``clock_pad_484`` 0.29 ns below their estimate, 0.589 ns of skew
against 0.475 ns estimated: that cell's penalty of 0.245 ns was the
uncertain part. Cells with penalties up to 0.104 ns had landed their sinks
within 0.08 ns of the estimate, and cells with 0.197 to 0.366 ns 0.10 to
0.29 ns early, hence the penalty limit. With the limit and a margin of
0.15 ns, run 31's trim took 16 cells out of run 29's routed database and put
109 in, for an estimate of 0.448 ns; the same check of its trunk pass gave
0.493 ns, and sign-off's extraction 0.502 ns. The shift-mode hold repair, which
times the trimmed trees before the trunk pass routes the changed trunk nets
again, left -0.206 ns on one path into the register bridge at ss: the trunk
pass routed a changed 14-load trunk net at 0.661 pF against 0.566 pF, and the
bridge's clock came 0.28 ns later than the repair saw. In shift mode one
clock enters at the three clock ports, so a path from a flop of one tree to
a flop of another shares no clock path below the ports, and such a change of
one tree does not cancel in the other, as it does on most paths within a
tree. After its usual repair, the shift-mode session therefore gives the
capture pins of the paths between trees that have less than 0.40 ns of hold
slack 0.30 ns more hold uncertainty, leaves the paths into those flops from
their own tree out of the check, and repairs hold again. On run 31's trimmed
database that took 187 capture pins and 232 hold buffers at 115 endpoints;
with the uncertainty on every path into those flops it took 430. In run 32,
from an empty build folder, it took 180 capture pins and 237 buffers, and
hold was met in both modes at every corner (worst +0.037 ns at ff, +0.154 ns
at ss), with core skew at 0.502 ns against the trim's estimate of 0.449 ns.
The trim comes first so that
both repairs see the trees as they will be routed. In run 26 it came after
the shift-mode hold repair and moved the register bridge's capture clock, so
a scan path that the repair had fixed missed hold again.

Hold in shift mode is then repaired in a session of its own, since the
functional repair does not time the scan paths. The functional session
places diodes on the antenna misses and repairs slew, capacitance, hold and
setup with the trunk held as in the routing stage. The session reads the
routed database's extraction, and a net that the repair makes has none, so
the timer sees its pin loads alone (EST-0027). In run 32 two ``clkbuf_1``
repeaters of the slew repair drove 2 fF there and 20 and 39 fF after the
route, and made the worst setup path (-1.930 ns at sign-off against
-0.219 ns in this session). The slew repair therefore leaves out the
buffers of drive 1 and 2, and the setup repair only resizes cells and swaps
pins. The hold repair's delay cells are still timed without their wire. Every unchanged cell is
locked while the new and resized cells are legalised. Where the logic is
dense, an upsized cell often finds no room nearby: in run 26 such cells
moved up to 476 um, onto the very paths that they were upsized for. A
resized cell that moves more than 20 um therefore goes back to its place
with its new master, and the legalisation runs again with its neighbours
unlocked: the cells within 10 um in its row and the rows above and below,
other than clock cells and cells on clock or untouchable nets. A resize
that still moves more than 20 um gets its old master, place and orientation
back and keeps them, and the repair runs again for other changes, for up to
three rounds. In run 27, without the neighbours, the rounds undid 284, 32
and 5 resizes and ended at -0.031 ns of setup on the repair's estimate,
against -1.051 ns before the repair, with 2,839 pins over the slew limit.
Most of the undone resizes were slew repairs, and the slew repair cannot
run again in the rounds, because it stops when it would buffer in front of
a load pin of a cell kept at its size (RSZ-3006). On run 26's routed
database with the new trim, freeing the neighbours kept 225 of the first
round's 292 resizes; 67 were undone in all instead of 339, the slew
estimate fell from 2,894 to 1,109 pins over the limit and setup on the
repair's estimate from -0.235 to +0.052 ns, for 4,702 changed nets instead
of 1,963.

Every net but the untouched trunk then loses its wires. The trunk nets that
the trim changed are routed alone on met3 and met4 as in the trunk pass,
every other net without wires is routed globally, and every net whose pins
did not change gets back the guides that the routing stage gave it. The
detailed router then routes every signal net again. Around the old wires,
the new cells under them left the router 221,323 violations after its first
round and 181,032 after its second, against 102,351 at the end of the
routing stage (a trial on run 25's database), so the stage does not route
incrementally. If the router stops on a pin without an access point
(DRT-1231, run 24), that pin's net loses its wires too and the router
starts again.

The diodes of the routing stage and of the functional session go on a
global route, and the detailed router's detours then leave other nets over
an antenna ratio. A last session therefore checks the detailed wires
(``check_antennas``), puts diodes on the nets over a ratio with a 30%
margin, with the trunk's pins held off as before, puts every cell that the
repair moved back in its place and legalises the diodes alone, routes the
nets that gained a diode globally while every other net keeps its guides,
and routes in detail again, in two rounds (``ECO_ANTENNA_ROUNDS``). On
the routing stage's database of run 39 the rounds took ``check_antennas``
from 278 nets to 84 and 51, with 1,676 and 698 diodes, and the GDS check
below from 145 islands to 39 and 34; the router's violations stayed near
20,800 and no trunk wire changed. What is left is mostly the trunk: its
nets run on met3 and met4 alone and get no diode, so a clock buffer's input
sees the met3 of its net before met4 joins the driver. The routing stage
also asks the antenna repair for layer jumpers on its last global route,
which would add no cell; in run 39 it found 611 nets over a ratio there
and inserted no jumper (590,233 guide boxes before and after).

``check_antennas`` sees a macro only through its LEF and a net only
through its own wires. The run-time SRAM LEF gives every input pin a gate
area, and the sign-off configuration names that copy, so both the flow and
sign-off count the nets into the SRAMs. The standard cells' LEF already
gives every gate pin an area; only the diode's and the decap's pins and
the body pins have none, and they are not gates. ``make antenna-gds`` then
checks the streamed GDS itself, with every cell's and SRAM's layout: it
extracts the layout one metal layer at a time, counts a diffusion only
from the layer that joins it, judges side and cut areas against the
technology LEF's rules, and names the design pin at each island over a
ratio. A short joins two nets' metal into one island there, which
``check_antennas`` never sees.

The guides matter for the trunk. The detailed router keeps a net's wires
when they lie on its guides. In run 26 the ECO stage's incremental global
route gave the trunk nets new guides (25,311 boxes against the trunk pass's
16,315), and the router routed 1,040 of them again on every layer, with
detours that broke setup, hold and the skew that the trim had estimated.
With the guides given back, run 27's ECO route ended with 116,688 violations
in the router's count against 110,527 after the routing stage, every trunk
net on met3 and met4, and a core skew of 0.602 ns at ss.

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
Event                                       at most 88 core cycles with three lanes (64 with four)
Core-domain skew                            at most 0.6 ns
=========================================== ================================
