Run 03: first placement of the ten-macro floorplan
===================================================

The plan for three lanes puts ten macros in two upright columns of five, with
the derandomizer and the input pocket in the north row. This run placed the
three-lane netlist on it (``make place``, 4 threads, 10 minutes). The RTL was
the shape-bank change in the working tree between commits 1df643e and c2d553d,
before the port-0 capture change was complete, so this netlist cannot be
rebuilt from one commit. Its figures decided the next two changes and are kept
for that reason.

.. image:: r03_placement.png
   :width: 400

Synthesis gave 41,114 cells and 420,701 um2 (490,109 um2 with scan flops). The
core came out 1,620.12 x 2,428.96 um at 44.97% starting utilization, with a
west strip of 18 um and an east strip of 33 um beside the macro columns.

Timing at the slow corner with ideal clocks, scan flops, clock gates, OCV and
uncertainty, chains not yet stitched::

    worst slack max 1.07
    tns max 0.00

The worst path ran from the register bridge's access address through the
register-file read multiplexer to ``read_data_q`` (+1.07 ns). The long paths of
the earlier trial, the result handshake (-3.94 ns) and the pedestal lookup
(-1.18 ns), were gone after commit 1df643e.

=================== ========== ==========
Region              Density    Note
=================== ========== ==========
north strip         29.2%      50% limit
channel A           35.3%      50% limit
channel B           71.0%      lanes 1, 2
channel B'          43.4%      50% limit
channel C           71.8%      lane 0
south strip         37.7%      50% limit
pocket              65.7%
derandomizer gap    60.7%
centre, rows 2 to 5 59 to 70%
west strip          75.6%
east strip          66.5%
=================== ========== ==========

A global route of a trial placement of the same floorplan, made from the
netlist of commit d8fe633 with its two surplus shape macros removed, ended
with 91,850 overflow (10 rounds of congestion repair, layer adjustments 0.45,
0.35, 0.1 and 0.1 on met1 to met4), most of it on met2 (118% of the derated capacity). About four fifths
of the congested routing cells lay over macros, on nets whose cells sit in two
channels on either side of a macro row. Run 04 follows that up.
