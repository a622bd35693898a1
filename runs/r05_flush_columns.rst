Run 05: flush macro columns and scan chains, placed
====================================================

Run 04 showed logic shut in behind the macro columns and nets routed over the
macros. This run stands both columns flush with the core's sides, gives the
whole spare width to the centre column (251 um), limits the north and south
strips to 40%, and stitches the scan chains after global placement
(``make place``, commit ca695ed for the flow, RTL of commit a5926e2, 6 threads,
11 minutes).

.. image:: r05_placement.png
   :width: 400

Synthesis gave 41,542 cells and 426,762 um2; with scan flops the floorplan
measured 498,404 um2. The core is 1,623.80 x 2,434.40 um (height over width
1.499) at 45.00% starting utilization, and the floorplan check passes all 116
items, among them the macro phases, the flush slivers (3.19 and 3.27 um, too
narrow for a row of more than one site), no met4 strap near a reserved track
and 446 reserved tracks blocked outside the SRAMs.

Scan::

    scan_stitch: 10553 flops in 8 chains, 2 lock-up latches
    check_floorplan: ok   8 scan chains of lengths 1320 1319 1319 1319 1319 1319 1319 1319
    scan_shift: 8 of 8 chains pass

Timing at the slow corner with ideal clocks, OCV, uncertainty and the chains
in::

    worst slack max 1.31
    tns max 0.00

=================== ========== =================== ==========
Region              Density    Region              Density
=================== ========== =================== ==========
north strip         13.0%      pocket              58.7%
channel A           56.7%      derandomizer gap    59.7%
channel B           62.2%      centre, row 2       61.1%
channel B'          70.1%      centre, row 3       68.5%
channel C           62.4%      centre, row 4       70.0%
south strip         18.0%      centre, row 5       60.8%
=================== ========== =================== ==========

The static IR drop estimate at placement (slow Liberty at default activity,
5 mW for each SRAM, fed at the met5 strap ends on the west and east edges) is
3.95 mV on VPWR and 4.20 mV on VGND, 0.26% of 1.60 V. ``signoff run --early``
on the placed database passes lock, placement (taps), exceptions, constrained
and sdc in both modes.

Global route (10 rounds, adjustments as in run 03):

========================================= ==========
Placement                                 Overflow
========================================= ==========
run 03 floorplan (trial, run 03)          91,850
flush columns, no scan stitch (trial)     63,484
flush columns, same trial, 40 rounds      74,713
run 05 (flush columns, chains in)         77,028
========================================= ==========

.. image:: r05_congestion.png
   :width: 300

Flush columns took about a third off the overflow, and the chains, with their
``scan_en`` tree, put some of it back. Of the run's congested routing cells,
80% of the overflow still lies over macros, spread over the lane macros, with
the densest part where channel B' meets the centre column. More rounds of the
router did not help. A trial that held each lane's flops to its own channel by
placement regions stopped in global placement (GPL-0301, 281%), because the
placer keeps every cell without a region out of the regions and the logic
cells carry no hierarchy names. Detailed routing was not started: the design
is not routable as placed, and the next work is to cut the nets that span two
channels (lane back ends, register bus, result words).
