Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, with concrete failing cases worked through step by step. The table keeps
each fault, its fix and the test or run that shows the fix. Rows S1 to S3 come
from a second reading of the plan. A row whose cover is still to run says so.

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
     - Run 02 (trial on the eight-macro plan): pocket density 72%. To be
       repeated on the new floorplan.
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
     - Rule check on the routed database (not yet run). Pin-access trial of
       one SRAM (not yet run).
   * - R5
     - A met4 strap pitch of 7 x 3.68 um put every strap of the second net on
       a reserved track.
     - high
     - Both nets midway between reserved tracks, pitch a multiple of 7.36 um.
     - Floorplan check in run 02 (no strap within 0.45 um of a reserved
       track). Not yet in CI, because layout waits for the new plan.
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
     - Floorplan check (orientations). Placed timing of the address path.
   * - R8
     - The 70 port-0 wires of each macro did not fit a 14 um strip.
     - medium
     - North and south strips sized by met3 track count, at least 30 um.
     - Global-route congestion of the strips (not yet run).
   * - R9
     - A lane loop did not fit the channel segment along its bank (75% of the
       segment in flops and arithmetic alone).
     - medium
     - Only the read capture and address register stay at the bank. The
       loop spreads along the channel and the back end sits in the centre.
     - Run 02 (trial): channels A and B at 71 to 79%, which is too dense to
       route on met1 to met4. Open for the new plan.
   * - R10
     - Three lanes need ten macros, which do not fit the floorplan, and 88
       cycles an event miss the goal of 64.
     - medium
     - Three lanes stay in the RTL for the size count only. A choice of
       three lanes at the first synthesis reopens the plan.
     - Run 01. Three lanes came nearer 40,000 cells, so the plan is open
       again and layout waits for it.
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
     - Scan stitching and the scan shift simulation (not yet built).
   * - S3
     - A good first-pass amplitude with a bin change can give a zero or
       negative second-pass amplitude, and the divider then reports a
       meaningless time as valid.
     - high
     - The second-pass amplitude is checked against the minimum as well, and
       the minimum register never holds 0.
     - Bench run ``test=corners`` (second amplitude below the minimum).
