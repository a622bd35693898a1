Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, with concrete failing cases worked through step by step. The table keeps
each fault, its fix and the test or run that shows the fix. Rows S1 to S3 come
from a second reading of the plan. Rows T1 to T17 come from the review of the
plan for three lanes (ten macros, upright core, shape banks split by tap
pair). Row U1 comes from the routing runs rather than a review. Rows E1 to
E3 come from the review of the eight-macro proposal that U1 made, and rows V1
to V9 from the review of the eight-macro plan (coefficient macros by tap,
lanes one cycle apart), and rows W1 to W13 from the review of its floorplan,
power grid and clock trees. Rows X1 to X7 come from the review of two later
changes, the coefficient read-back on port 1 and the nested clock gates hung
from their parent gate. Rows F1 to F6 and H1 to H3 come from the review of
run 32, and rows Y1 to Y7 from the review of the changes that followed it
(the registered result queue head word, the raised middle row, the SRAM
obstructions on met1 and met2, the sink-driving padding buffer and the ECO
repair without new nets). Row Y8 comes from the trials of run 33 rather than
a review, and rows Z1 to Z6 from the review of the clock-net split of run 36
(trial C6) and of taking the head-word register out. A row whose cover is
still to run says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The high half of a record passed two more register stages than the
       low half but both were read with one pointer. On an empty queue a read
       right after the write returned a new low half with an old high half.
     - high
     - Both halves pass the same stages and are written in the same cycle.
       Dispatch sees a word only from the cycle after the write.
     - Bench run ``test=corners`` (isolated records and pairs after idle
       time).
   * - R2
     - The west edge strip (about 25 um) could not hold the link register
       and the 8-entry FIFO (955 flops and the read multiplexer).
     - high
     - An input pocket of about 180 um at the west end of the middle row,
       with derandomizer bank 0 moved east.
     - Run 05: the pocket, now at the west end of the north row, fills 58.7%
       of its rows.
   * - R3
     - A negative or zero first-pass amplitude made every bin comparison
       pass and stored bin 7, and a zero amplitude divided by zero.
     - high
     - A minimum-amplitude register. Below it the settled bin is kept, the
       divider is not started and the time is marked invalid.
     - Bench run ``test=corners`` (zero, negative and below-minimum
       amplitudes, times beyond the outer bins).
   * - R4
     - Exempting each SRAM halo from the reserved-track rule left at least
       208 pin access stubs on reserved met4 tracks.
     - high
     - Only the inside of an SRAM footprint is exempt. The shortfall against
       the requirement is stated in the README and the integration notes.
     - Pin-access trial (run 06): the fix does not work. The macro's met3
       obstruction begins 0.62 um inside its edge, so a pin on a reserved
       track cannot be reached from met3 inside the footprint, and the
       router's met4 stubs left 128 shapes within the keep-out of two macros'
       nets (scripts/reserved_track_shapes.tcl). Run 10, the first full
       route: the rule check finds 552 met4 shapes within 0.45 um of a
       reserved track outside the SRAMs. Open.
   * - R5
     - A met4 strap pitch of 7 x 3.68 um put every strap of the second net on
       a reserved track.
     - high
     - Both nets midway between reserved tracks, pitch a multiple of 7.36 um.
     - Floorplan check on every placed database in CI (make ci-flow): in run
       05, 15,853 met4 supply shapes and none within 0.45 um of a reserved
       track. Run 10 (pitch 58.88 um): the floorplan check passes, and the
       sign-off drop is 3.87 mV (0.215%) on VPWR and 3.74 mV on VGND.
   * - R6
     - Waiting for a third cell stranded the last two results of a lane
       until the next event, and issuing a pair back to back started a second
       pass before its bin reached the SRAM.
     - medium
     - A fixed rotation of four-cycle slots in which an empty first-pass slot
       stays empty.
     - Bench run ``test=corners`` (one isolated event, events with gaps,
       lanes with one or two cells).
   * - R7
     - The plan's pin map of SRAM port 1 was wrong, so the bin bits ran
       about 330 um down the side and two cell bits about 550 um.
     - medium
     - Corrected map, mirrored right column, address register at the corner
       of the read edge and the address side.
     - Floorplan check in CI (orientations and met4 phase of every macro).
       Placed timing of run 05 (+1.31 ns worst, no SRAM address path among
       the worst). Run 10 after the trees with estimated wires: setup +0.78
       ns. With the first-pass route extracted, the worst setup paths run
       from the lane result queues to the output formatter, not through an
       SRAM address.
   * - R8
     - The 70 port-0 wires of each macro did not fit a 14 um strip.
     - medium
     - North and south strips sized by met3 track count, at least 30 um.
     - Global route of run 05: the north and south strips hold 13% and 18% of
       their rows and show almost no overflow. Run 10: 4% and 10% of their
       rows, and of the overflow in the congestion report 68% lies over the
       macros, 22% in the channels, 10% in the centre column and 0.1% in the
       strips.
   * - R9
     - A lane loop did not fit the channel segment along its bank (75% of the
       segment in flops and arithmetic alone).
     - medium
     - Only the read capture and address register stay at the bank. The
       loop spreads along the channel and the back end sits in the centre.
     - Run 05: the loop channels B and C fill 62% of their rows and the
       centre column 61 to 70%, but global routing still overflows (77,028),
       most of it over the lane macros next to channel B' and the centre
       column. Run 09 traced it to the centre column: about 700 nets cross
       each macro row against about 500 vertical tracks. Run 10 routed a
       first pass with 99,233 overflow and 476,191 router violations. Open.
   * - R10
     - Three lanes need ten macros, which do not fit the floorplan, and 88
       cycles an event miss the goal of 64.
     - medium
     - Three lanes came nearer 40,000 cells at the first synthesis, so the
       plan was made again: an upright core with two columns of five macros,
       shape banks split by tap pair, and the 88-cycle event listed as a miss.
       The new plan was reviewed (rows T1 to T17).
     - Run 01 (counts). Run 03 (placement of the new floorplan).
   * - R11
     - A register-port write to a settled bin could meet the lane's update
       with no stated outcome.
     - medium
     - The register port wins in the same cycle. A write between a cell's
       first pass and the lane update is replaced by the update.
     - Bench run ``test=settled`` (a register write swept across the lane's
       update, every legal outcome seen).
   * - S1
     - A reset of one domain cleared crossing logic that fed running
       registers of another domain at an arbitrary point of their cycle, so a
       pointer step could land half done and replay stale records.
     - high
     - Reset assertion reaches every other domain through a two-stage
       synchroniser, and each side of a crossing clears its pointers only once
       the peer side holds. The minimum reset lengths include this round trip.
     - Bench runs ``test=reset_minimum`` (minimum lengths, alone and
       together, stepped across a record's crossing and a register access)
       and ``test=reset_traffic``.
   * - S2
     - Scan chains that cross the three clock trees meet hold only for zero
       skew between the clock ports. A late ``clk_core`` port makes a chain one
       bit short.
     - medium
     - A lock-up latch clocked by the launching domain at every change of
       domain along a chain.
     - Run 05: scan stitched by placement with a lock-up latch at each of the
       2 domain changes, and the scan shift simulation passes all 8 chains of
       the placed netlist (make scan-shift-place, in CI). Hold between the
       trees in shift mode is not yet checked, because no tree is built.
   * - S3
     - A good first-pass amplitude with a bin change can give a zero or
       negative second-pass amplitude, and the divider then reports a
       meaningless time as valid.
     - high
     - The second-pass amplitude is checked against the minimum as well, and
       the minimum register never holds 0.
     - Bench run ``test=corners`` (second amplitude below the minimum).
   * - T1
     - The derandomizer row left a gap of about 55 um between its halves, and
       at least 217 wires (shape words, records for lane 0, the register bus
       to the north macros) had to cross that row through it, against about
       147 met2 and met4 tracks.
     - high
     - The derandomizer takes the north row, so the centre column runs
       unbroken from channel A to the south strip and nothing crosses the
       gap.
     - Run 05: the gap fills 59.7% of its rows, and the global route shows
       overflow in the centre column around channel B', not at the gap.
   * - T2
     - Lanes 1 and 2 in the north half came to 58 to 82% of the region's free
       area, well above the 45% start.
     - high
     - The centre column is one continuous region that the three lanes share,
       and the placement reports the density of every strip, channel and
       column segment.
     - Density table of run 05 (13 to 70% by region, every lane region
       between 56 and 70%).
   * - T3
     - The three 64-bit result words had to cross the east column to an
       output formatter in the east strip, 132 wires against about 98 spare
       tracks.
     - medium
     - The lanes' result selection sits in the centre column, and one result
       bus reaches the east strip through channel B'.
     - Global route of run 05: the densest overflow lies where channel B'
       meets the centre column, so the result and register buses there remain
       a fault. Open.
   * - T4
     - Soft blockages at the channel mouths covered the corners where each
       macro's capture flops and address register must sit.
     - medium
     - No blockage at the mouths. Only the strips and channels that carry
       port-0 wiring get a 50% density limit.
     - Placed timing of run 05 (+1.31 ns, no capture or address path among
       the worst).
   * - T5
     - The south strip could not give the port-0 wires of row 5 enough met3
       tracks with the register-port cells beside them.
     - medium
     - The south strip is 45 um and its cells stay below the centre column.
     - Global route of run 05 (no overflow to speak of in the south strip).
   * - T6
     - At an arbitrary x position, 26 to 47 met4 pins of each macro fall
       within the keep-out of a reserved track and can only be reached by a
       via inside the pin.
     - medium
     - Macro origins at a fixed phase to the reserved tracks (2.73 um for R0
       and MX, 2.25 um for MY and R180, modulo 3.68 um). The floorplan check
       holds every macro to it.
     - Floorplan check in CI holds every macro to its phase. Run 06: at these
       phases 26 or 27 pins of each macro (265 in the block) still lie within
       a keep-out, and their stubs break the rule. Open.
   * - T7
     - The half-cycle budget for the SRAM read capture was stated as about 6
       ns, which ignored the uncertainty and the skew.
     - low
     - 5.66 ns after the derate and uncertainty, less the clock skew between
       the macro and its capture flops.
     - Placed timing of run 05 with ideal clocks. The skew part waits for the
       clock tree.
   * - T8
     - The 6.9 um rule for macro top edges keeps no fixed relation to the
       met3 tracks, so side pins of some rows sit off track.
     - low
     - No change. The rule came from routed SRAM rows on this kit, and the
       side pins are few.
     - Run 06: every met3 side pin of the two trial macros routed without a
       violation.
   * - T9
     - The IR limit was taken at 1.8 V and left no share for other levels.
     - low
     - 2% of 1.60 V (32 mV) per rail. The block is one flat level and takes
       the whole limit.
     - Static IR drop at sign-off (not yet run).
   * - T10
     - The result-queue depth was not stated, and above 10 entries a cell's
       next record could be dispatched with a settled bin that its previous
       record has not yet updated.
     - medium
     - The queue holds 8 results, and the plan derives the bound (at least 6
       for throughput, at most 10 for the settled-bin order).
     - Bench run ``test=workload`` (every result of 40 back-to-back events
       checked).
   * - T11
     - One divider per lane could not take the second passes of a triple,
       which end four cycles apart.
     - medium
     - Each slot has its own divider.
     - Bench run ``test=workload``.
   * - T12
     - The hold-back rule compared bank words, but a read and a write meet
       per macro. Both macros of a coefficient bank share the 9-bit address,
       and a port-1 read left enabled in an empty slot meets writes to its
       stale address.
     - medium
     - Only the addressed macro is read, an empty slot reads nothing, and the
       hold-back compares the macro address of the macro that reads.
     - Bench run ``test=registers`` checks every result while shape words
       change under the lanes. The bench cannot watch the macro pins, since a
       testbench may not reach inside the design, so a missed hold-back shows
       only as a wrong result. The kit's SRAM model prints a warning on such
       a collision, which no check turns into a failure.
   * - T13
     - A core reset asserted within the setup window of a bank write could
       leave ``csb0`` low with a half-cleared address and write a word that
       was never addressed.
     - medium
     - The port-0 address, data and mask flops carry no reset, and ``csb0``
       and ``web0`` take the reset at a clock edge.
     - Bench run ``test=bank_reset`` (rst_core_n stepped across a coefficient
       write, then the whole bank compared). A write that is being held back
       when the reset is asserted can still start between edges, because the
       reader's chip select is cleared at once and releases the hold-back.
       This remains a weakness.
   * - T14
     - The port-0 read path from a macro in the north strip to the register
       bridge in channel C had no capture point.
     - low
     - Each macro's port-0 read data is captured beside the macro, and the
       bank is selected in the next cycle.
     - Placed timing of run 05 (+1.31 ns worst).
   * - T15
     - The Gray read pointer can step every core cycle, and with 0.6 ns of
       skew two steps could be in flight at one sample edge under a 13.333 ns
       bound.
     - low
     - The core-to-sample crossing is bounded at 12 ns.
     - Early sign-off on the synthesised netlist and on the placed database
       (exceptions and constrained pass, with the scan inputs held to a 2 ns
       budget so that their crossing into a sample-domain chain head fits the
       bound), and placed timing of run 05.
   * - T16
     - The sustained rate at the required 1 MHz was not stated.
     - low
     - The plan gives the fill time at 1 MHz, the 852 kHz cap and about 790
       kHz for equal dead time with random triggers.
     - Bench run ``test=workload`` (records arrive at the link rate,
       ``tb_ready`` throttles, every result checked).
   * - T17
     - A register read of a settled bin or a counter in the cycle of its
       update had no stated outcome.
     - low
     - The specification gives the outcome (old or new value, free).
     - Bench run ``test=settled`` (reads at random points around a lane's
       update accept only the old or the new bin). Counters are not swept.
   * - U1
     - With ten macros in two flush columns, every macro row leaves 257.6 um
       of free width, about 550 vertical wires after the global router's
       adjustments. Run 10's placement needs 600, 577 and 677 logical nets
       across the middles of rows 2 to 4 (``make row-crossings``), and a
       placement that keeps each unit within its band needs more (762 to
       964), because the lanes, the dispatch, the register bridge and the
       output formatter are joined by wide buses. Global routing overflows
       by 70,000 to 111,000 in every trial.
     - high
     - Open. The next plan takes eight macros: each coefficient macro holds
       one tap of every cell (512 words), the lanes run one cycle apart so
       that they read different taps in every cycle, and the core lies flat
       with three columns of three macros less the middle one, which leaves
       887 um of free width across the middle row. That plan needs its own
       review.
     - Runs 09 and 11 (trials and the row count). Trial M of run 11 places
       the same logic in the eight-macro arrangement and halves the
       overflow (32,127). Routing stays listed in ``signoff/pending``.
   * - E1
     - The register map gave three coefficient banks of 1,024 words and said
       every bank address was mapped. Four tap macros hold exactly the 2,048
       words that the lanes read, so a write to lane 0, local cell 11 would
       give cell 33, which a 5-bit field stores as cell 1 of lane 1.
     - medium
     - The coefficients are mapped by tap, cell, gain and bin (0x0000 to
       0x07FF, tap in bits 10:9), so every address of the range is a stored
       word and 0x0800 to 0x0FFF is not mapped.
     - Bench run ``test=registers`` (every coefficient word written with a
       distinct value and read back, unmapped addresses beside each range).
   * - E2
     - With strips between every macro row the centre of the eight-macro
       core is 886.8 x 416.5 um and the gaps of the outer rows 101.9 x
       416.5 um. All logic there would fill them to 92%, and the west column
       leaves the input stage no pocket beside the trigger-link pins.
     - high
     - Partly fixed. The outer rows stand flush with the north and south
       edges and the strips were cut to 15.7 and 31.5 um, which gives each
       channel 101 um and the centre 722 x 417 um. Coefficient macro 1 moves
       east to leave a pocket of 161 x 417 um for the input stage at the
       west edge. After placement the centre is 74% full and the channels 53
       and 67%, but the global route still overflows (19,556 after placement).
     - Run 15 (density by region and global route of the trial placement).
       Routing stays listed in ``signoff/pending``.
   * - E3
     - About 273 nets (the south pins, the port-0 wiring of the bottom macros
       and their far port-1 address pins) must pass the bottom row's two gaps
       of about 100 um, about 400 tracks, before the cells there route their
       own nets.
     - high
     - Fixed as far as the count goes. Every south pin sits below one gap of
       174 um between coefficient macro 3 and shape 1, the 23 um gap has no
       rows, and every port-0 edge that the register bridge serves faces the
       lower channel, where the bridge sits. On the real netlist the wide gap
       carries 208 nets against 371 usable tracks.
     - Run 15 (``make row-crossings`` and the global route).
   * - V1
     - The clip threshold is applied by the gain pick ahead of the record
       queue, while the interface applied a clip write to records read from
       the queue. With 300 records queued, a write of 2000 leaves up to 512
       records picked against the old threshold.
     - medium
     - The interface gives the clip threshold a row of its own: it applies to
       records accepted on the link after the write, to within the link
       register, the FIFO and the gain pick (10 records).
     - Specification change. The bench writes the clip register only while
       no records arrive (``test=registers``). A write in mid-stream is not
       tested.
   * - V2
     - A settled-bin write between dispatch's lookup of the bin and the
       record's first pass was not covered. The lookup can be tens of cycles
       ahead, so a model that takes n1 at the first pass expects the written
       bin where the block uses the old one.
     - medium
     - n1 is the settled bin as it stood when dispatch sent the record, and
       the row for a register-port write now runs from dispatch to the lane's
       update: either value may serve as n1.
     - Bench run ``test=settled``.
   * - V3
     - The plan tied ``csb1`` to the owner lane's address stage in the pins
       cycle, when that stage already computes the next tap. A pass followed
       by an empty slot would never read its tap 3.
     - medium
     - Each lane registers a read flag with its address, and the
       ``coef_port`` multiplexer passes it to ``csb1`` with the address.
     - Bench runs ``test=corners`` (isolated records and pairs) and the
       workload.
   * - V4
     - A same-cycle compare of the write address with the port-1 address
       made ``csb0`` and ``web0`` combinational from lane registers that the
       core reset clears at once, so a reset near an edge could leave a
       half-done write, and the path crossed the die twice in one cycle.
     - medium
     - A coefficient macro is written only in its idle cycle (count equal to
       its tap), decided a cycle ahead. The shape port's next address is
       compared a cycle ahead and the result registered. ``csb0`` and
       ``web0`` come from flops.
     - Wrapper assertion (no write and read of one address at one edge) in
       every bench run, with a register write hammered during traffic on each
       coefficient macro.
   * - V5
     - Address 0x2063 lies inside the control range but has no register.
     - low
     - The map states that 0x2063 reads 0 and ignores writes.
     - Bench run ``test=registers``.
   * - V6
     - No row covered a shape word written while a record that needs it is
       processed.
     - low
     - The bank-write row covers shape words too: old or new, in an order that
       is free.
     - Specification change.
   * - V7
     - The settled-bin row did not say that a lane makes no update when
       A1 < M, so a lane that always wrote n2 = n1 would look compliant.
     - low
     - The row says that the written value stays when A1 < M.
     - Bench run ``test=settled``.
   * - V8
     - The plan gave a Poisson dead time of 1.6% at 790 kHz that a queueing
       model does not reproduce (about 0.8% lost for a queue of 16 events).
     - low
     - The figure is removed. The link waits rather than losing records.
     - Document change.
   * - V9
     - The plan did not say that it departs from the requirements' one
       coefficient bank per lane, and kept stale text from the ten-macro plan.
     - low
     - The plan gives the departure and its reason (run 11) and keeps one
       reload-loop table.
     - Document change.
   * - W1
     - With the core tree padded to within 0.48 ns of a 6.9 ns latest sink, a
       result register's clock arrives at 6.4 to 6.9 ns, and with the 5%
       derate and about 0.8 ns to the pin the result link misses its 6.93 ns
       window by 0.6 to 1.1 ns at ss.
     - high
     - Wrong. The constraints count every port budget from the mean clock
       arrival at the block's registers, as the integration notes say, so
       the latency of the tree does not come out of the result link's
       window. The result outputs keep +5.03 ns of setup slack at ss.
     - Sign-off slack of run 18 (``res_data[16]``, worst output).
   * - W2
     - The rule check exempts the SRAM footprints, whose own met4 pins and
       obstructions lie on reserved tracks, while the requirement allows no
       block shape on them. Only about 27 of the 613 reserved tracks avoid
       every macro row.
     - high
     - Already handled (row R4): the kit's SRAMs close every reserved track
       that crosses them, the README and the integration notes state the
       shortfall and list the tracks that run clear, and the block keeps its
       own shapes off the tracks outside the footprints.
     - Rule check of run 18 and the integration notes.
   * - W3
     - Five macros put their ten port-0 side pins toward the core edge, where
       3.4 to 6.8 um is left (34 nets in the 3.2 um west of derandomizer
       low).
     - medium
     - Fixed. MX and R180 differ only in the side that faces out, so the
       five macros at the core edge were turned to put their port-0 side
       into a gap (attempt 4). The overflow after the trees fell from 40,007
       to 33,385.
     - Run 17 (global route after placement and after the trees).
   * - W4
     - The plan said that every coefficient read edge faces the lanes and
       every bridge-served port-0 edge the lower channel. Coefficient macros
       0 and 3 read into the strips, and coefficient macro 0's port 0 faces
       the upper channel.
     - medium
     - The plan now tables the faces of every macro as placed. Turning the
       outer read edges inward (trial B2) made the overflow worse (45,527
       after the trees), because the south macros' port-0 buses could not
       pass the 20 um gap, so coefficient macros 0 and 3 keep their outer
       read edges.
     - Document change; run 17.
   * - W5
     - Run 15 served two arrangements, the crossing count read 81% where the
       route overflowed, and the overflow that the trees add was not
       explained.
     - medium
     - Run 15's record gives each trial its own row and keeps the real RTL's
       figure apart. The crossing count is a lower bound that counts nets
       through a gap, not the cells' own wiring there, and the split of the
       trees' overflow by net class is not done.
     - Run 15 and run 18 records.
   * - W6
     - The skew budget leaves 0.12 ns for the route while the padding is
       trimmed on estimated parasitics, and 5% OCV on about 6.35 ns of
       unshared tree costs about 0.64 ns of setup that no budget counted.
     - medium
     - The OCV term is in the plan's latency paragraph. Trimming on extracted
       parasitics is not done.
     - Skew on the routed, extracted database of run 18 (``make skew-
       final``).
   * - W7
     - The rows of the latency table summed to 3.5 to 4.4 ns, not 4.1 to 4.9,
       and left out the extra stages that each gate level adds.
     - low
     - The total is corrected and the text says what the table leaves out.
     - Document change.
   * - W8
     - The plan said that the SRAM clock pins' early arrival costs the read
       capture up to 0.5 ns, where it gives the capture more time and costs
       the full-cycle paths into the macro pins.
     - low
     - Reworded.
     - Document change.
   * - W9
     - The floorplan used 0.495 mm2 of cells while the Size section gave
       489,616 um2.
     - low
     - The plan gives both: the synthesis report's estimate and the
       floorplan's measurement after the scan flops are swapped in (495,171
       um2), which sets the core.
     - Floorplan report of every run.
   * - W10
     - The north strip (15.7 um, 23 met3 tracks) carries about 40 nets
       lengthwise at each north gap.
     - low
     - Open. Its width came from the first arrangement's count.
     - Run 17 (crossing count and global route).
   * - W11
     - The x offset of MY and R180 macros (2.25 um past a reserved track)
       does not mirror that of R0 and MX (2.73 um), which would give 2.33 um.
     - low
     - Open. The offsets came from a count of the LEF pins per orientation in
       run 06, which the floorplan script does not repeat.
     - Rule check of run 18 (reserved-track shapes).
   * - W12
     - The power grid section gave no drop figure and no met5 grid.
     - low
     - The static IR drop of each full run is in the README's targets table.
     - Sign-off ``ir`` of run 18.
   * - W13
     - The slew limit that replaces the SRAM Liberty's 0.04 ns in the
       constraints, and whether the via stacks at trunk pins count as trunk
       shapes, were not stated.
     - low
     - Already handled: the rule check counts wires, not the via stack at a
       cell pin (Manufacturability rules), and the constraints' limit of
       0.75 ns on every pin replaces the SRAM Liberty's 0.04 ns, which is
       the limit that sign-off applies at the SRAM pins (run 14b).
     - Rule check and sign-off ``electrical`` of run 18.
   * - X1
     - The coefficient words that the bridge reads back now come from the
       captured words beside the macros, whose read edges face the upper
       channel and the strips, so 96 nets cross the middle row toward the
       bridge where 32 did before.
     - medium
     - Open. The bridge's pick stage takes the captured words, which also
       run to every lane's operand multiplexer, and the placer decides where
       the pick sits. The dout0 wires that it replaces are gone. Run 22
       counts 841 nets across the middle row through the centre, against
       708 in run 17, while the routing stage's overflow fell from 39,209
       (run 19) to 31,304 with the tree and hold changes of run 20.
     - Row-crossing count and global route of run 22.
   * - X2
     - A core reset that falls just after a read is acknowledged could
       return 0 on ``rp_rdata`` with ``rp_ack`` high.
     - medium
     - Already handled: the bridge's read-data register carries no reset, so
       the word stays while the acknowledge crosses.
     - Bench runs ``reset_traffic`` and ``bank_reset``.
   * - X3
     - If ``web0`` stayed low after a write, every later coefficient read
       request would stay blocked and the access would never be acknowledged.
     - low
     - Already handled: ``web0`` is high in every cycle without a write.
     - Bench run ``registers`` (write and read-back of every bank).
   * - X4
     - At power-up, before the core reset acts, a lane read flag can meet a
       pending bridge write on one address.
     - low
     - Already handled: the wrapper assertion acts only while the core reset
       is released, and the macro contents are undefined at power-up anyway.
       The bridge's own read is blocked while ``web0`` is low.
     - Bench run ``reset_minimum`` from random start states.
   * - X5
     - With four lanes a coefficient write meets a lane read and a read
       returns a lane's word.
     - medium
     - Fixed: with four lanes a coefficient write waits for a cycle whose
       port-1 reader is another lane than the cell's, and a read takes
       port 0. Three lanes are unchanged.
     - ``make bench-lanes4``.
   * - X6
     - The latency table's rows did not follow from its own stage delay.
     - low
     - The table now gives the measured stages of the latest sink.
     - Tree trial of run 20.
   * - X7
     - A nested gate's clock now arrives about 1.1 ns before the flops that
       launch its enable, which takes that time from the enable path.
     - low
     - Open, judged by the sign-off gating checks.
     - Sign-off ``slack`` (gating) of run 22.
   * - F1
     - The centre and the lower channel end over the density that routes.
       Placement leaves them at 73% and 69% while the strips and north gaps
       stay under 25%, and the trees and repair add about 13 points.
     - high
     - Open. The routing budget tables every region, and four trials of
       different kinds (pedestal file in the north gaps, middle row raised,
       repair without the weakest buffers, a density cap on the lower
       channel) were carried to the global route after the trees. The raised
       row was taken (31,053 to 28,753), the rest failed.
     - Routing budget and trials of run 33, and run 34.
   * - F2
     - Wires cross the SRAM footprints: sign-off found 54,872 wires touching
       an SRAM's inner met1.
     - high
     - met1 and met2 obstructions now cover every footprint with its rim.
       Nearly all of the touches are wires of the congested route that the
       detailed router left over the macros, so they remain while the route
       overflows.
     - LVS at sign-off of run 34.
   * - F3
     - The ECO repair times the nets it makes without wires (EST-0027) and
       saw 2 fF on nets that had 20 and 39 fF after the route.
     - high
     - The ECO's slew repair leaves out buffers of drive 1 and 2, and its
       setup repair makes no nets. The hold repair's delay cells are still
       timed without wire (row Y4).
     - ECO stage and sign-off setup of run 34.
   * - F4
     - The ECO stage does the routing stage's work: it trims the trees open
       loop, adds a fixed hold margin between trees and routes every signal
       net again.
     - medium
     - Open. The ECO stage is unchanged in these respects, because the route
       it starts from is not clean.
     - Run 34's record.
   * - F5
     - The layout picture shows only macros and straps.
     - medium
     - ``make layout-picture`` colours the cells by unit and lays the routed
       wiring over them.
     - The picture of run 34 in the README.
   * - F6
     - The routing stage repeats only at one thread count (31,053 and
       31,304 overflow at 9 and 13 threads).
     - low
     - ``make signoff`` runs at a pinned count, and each record names it.
     - Runs 33 and 34 (4 and 11 threads).
   * - H1
     - ``write_abstract_lef -bloat_occupied_layers`` closes all of met4, so
       the 33 reserved tracks that the block keeps clear are closed to the
       chip's router.
     - high
     - The abstract's met4 obstruction is the block's own met4 merged with
       the SRAM footprints, and the LEF check holds every clear track open.
     - ``make check-views`` of run 34.
   * - H2
     - No view was checked.
     - medium
     - ``make check-views`` checks the GDS, the LEF, the Liberty models and
       the SPEF against the final database and the flat timing.
     - ``make check-views`` of run 34.
   * - H3
     - The README was a run diary and its picture showed no design.
     - low
     - The README is a hand-off page, and the account of the runs is in the
       runs folder.
     - README of release 1.0.
   * - Y1
     - The clkbuf_16 padding buffer cannot clear the clock-pin slew miss on
       its own. From the typical Liberty a clkbuf_16 reaches 150 ps at about
       0.135 pF, and the tree's own leaf buffers drive nets of 0.12 to
       0.22 pF (0.234 ns at 0.22 pF before any wire).
     - medium
     - The tree stage splits the sinks of every clock net above 0.10 pF
       into groups of at most 150 um behind a ``clkbuf_16`` each. On run
       35's placement no sink net stays above 0.12 pF (run 36).
     - Trials of run 36 on the placement estimate. On the routed +15%
       outline of run 37, 7 pins stay over (174.7 ps) on a leaf net that
       the route lengthened, so this row stays open.
   * - Y2
     - The plan justified the raised middle row by the lower channel, whose
       own overflow in fact rose (8,192 against 7,001) while the upper
       channel, the centre and the route over the SRAMs gained.
     - medium
     - The plan, the run record and the comment give the gain by region.
     - Routing budget of run 33.
   * - Y3
     - The trial's baseline was quoted as 31,304 and as 31,053, and run 33
       had no record.
     - low
     - One baseline, 31,053 (the unchanged flow at 4 threads), and the
       record of run 33.
     - Run 33's record.
   * - Y4
     - The hold repair in the ECO still inserts delay cells of 14.6 kOhm
       whose nets it times without wire, which at 18 to 37 fF leaves 0.26
       to 0.54 ns unseen.
     - low
     - Open, and the comment now says so.
     - Sign-off setup of run 34.
   * - Y5
     - Leaving out buffers of drive 1 and 2 does not bar delay cells of
       drive 1 from the slew repair.
     - low
     - The comment no longer claims drive 4 and more.
     - None beyond sign-off.
   * - Y6
     - The setup repair flags bar the one gate clone that run 32's ECO used
       in its second round, and do not touch run 32's cause, which was the
       slew repair.
     - low
     - Kept, because a clone drives a new net that the session cannot time.
       The slew repair is the part that changed for run 32's cause.
     - Sign-off setup of run 34.
   * - Y7
     - The floorplan's fit check did not count the raised middle row, so an
       outline that left the upper channel under 80 um could pass it.
     - low
     - The fit check adds the raise to the height it needs.
     - CI floorplan check.
   * - Y8
     - The registered result-queue head words added 1% of cell area, and
       with it the first global route after the trees rose from 28,753 to
       32,710 overflow (run 33, T2 against T7). Run 34 routed with 64,875
       shorts against run 32's 28,778 and missed setup by 8.541 ns at ss on
       detours in lane 2's quality stage.
     - high
     - The register was taken out, so the lanes and the formatter are run
       32's again. The lane-to-formatter path (1.930 ns short at ss in run
       32) is open again and listed with its slack.
     - Sign-off setup and routing of run 35.
   * - Z1
     - The split put 12 of its 84 buffers inside SRAM footprints, where the
       halves of a tree net straddled a macro. Legalisation moved them up to
       153 um after the first padding pass had timed them in place.
     - medium
     - A buffer whose centre falls inside a macro moves to the nearest side
       outside it, the halving of tree nets is gone, and the buffers are
       legalised before the padding.
     - Trial C7 of run 36.
   * - Z2
     - Span groups of one load each left the parent nets' wire as it was,
       and with the halving added a second stage: 400 more cells than C0
       with the hold repair (606 hold buffers against 329).
     - medium
     - Only the sinks of a net are grouped, and tree cells stay on the
       parent: 256 more cells than C0, 397 hold buffers.
     - Trial C7 of run 36.
   * - Z3
     - The 0.45 pF limit for tree nets rested on the placement estimate,
       which reads the trunk 1.6 times above its extraction. C0's routed
       trunk has no pin above 0.75 ns at ss.
     - low
     - The halving of tree nets was dropped.
     - Trial C7 of run 36. Sign-off ``electrical`` on a routed database is
       still to run.
   * - Z4
     - The split buffers were not held in place with the other tree cells.
       A later legalisation moved one under its routed trunk net, and the
       routing stage stopped on the changed trunk pins.
     - medium
     - ``clock_split_*`` joins the cells held in place after the padding.
     - Outline probe of run 37 routed through the routing stage.
   * - Z5
     - With the head-word register out, the pending row for slack still
       said that the lane-to-formatter paths start at a register.
     - medium
     - The row now gives the path and its slack from the latest run.
     - ``signoff/pending`` after run 35.
   * - Z6
     - The split was accepted at 2.9% more overflow as noise, while the
       head-word register was taken out for a similar share of cells.
     - low
     - The record counts every cell that the split adds, hold buffers
       included (256 with C7, about 0.7% of the cell area), against the
       register's 0.9% of cell area.
     - Run 36's record.
