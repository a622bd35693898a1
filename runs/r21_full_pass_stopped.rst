Run 21: make signoff with the full routing pass, stopped
========================================================

A clean clone of commit 97490dd (the RTL of commit 0244eff, the flow of run
20's trials) ran ``make signoff THREADS=12 SIGNOFF_CORES=12`` with the full
routing pass and three detailed-routing rounds. Two earlier clean runs of
the same RTL had been stopped before routing, when the trials of run 20
showed the faults that commits 4d8b5d3 to 97490dd fix. All three syntheses
gave the same netlist (md5 28e2fb4a...), and the two placements that ran
on 12 threads gave identical DEF files.

Synthesis gave 41,315 cells and 422,207 um2 (492,051 um2 with the scan
flops). The core became 2,253.08 x 1,496.00 um (44.96%), 2.72 um lower than
in run 19, and the 6.9 um grid of the macro top edges moved the north row
down one step: north strip 19.9 um, upper channel 94.1 um. The scan chains
hold 1,283 or 1,284 flops.

=========================================== =============== ===============
Item                                        Run 19          Run 21
=========================================== =============== ===============
core sinks after padding, ss                6.037 to 6.434  5.653 to 6.055
padding cells                               1,041           574
hold buffers after the tree (func, shift)   2,086, 283      387, 202
setup WNS at ss after the tree repair       -1.093          +0.704
trunk nets                                  1,512           1,069
global-route overflow, routing stage        39,209          31,304
after repair on the global route            n/a             33,204
=========================================== =============== ===============

The repair on the global route resized 881 cells, inserted 287 buffers and
repaired hold at 250 endpoints, which left +0.430 ns of setup and +0.265 and
+0.008 ns of hold at ss and ff on global-route parasitics. The antenna repair
placed 3,386 diodes and 420 jumpers, and no trunk net changed.

The detailed router, in a session of its own on that database, reached 20%
of its first round after 13 minutes and printed 155,683 warnings of the
form::

    Warning: marker bloat 4x width but could not find two grids to add marker cost
      marker -- src: u_tb_receiver.entry_data\[253\]
        bbox = ( 111.91, 803.78 ) - ( 114.01, 803.92 ) on Layer met1

Run 19's first round took 19 minutes in all and printed none. At that rate
three rounds would have taken over three hours, so the run was stopped. The
markers lay on met1 inside placed cells (a scan flop of the record FIFO, a
clock buffer, an a21o), which points at guides that no longer matched the
cells and routes: after the antenna repair, the cells were legalised again
with their padding, and the jumpers exist only in the global route. Commit
74eaf95 routes the design globally once more after the diodes and their
legalisation, and places diodes alone.

What was not checked
--------------------

No detailed route, sign-off or own check ran on this build. The cause of
the warnings was not isolated between the moved cells and the jumpers.
