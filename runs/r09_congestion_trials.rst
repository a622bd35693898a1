Run 09: congestion trials at placement
======================================

Run 08 left 99,903 overflow after the trees and 77,028 on run 05's
placement. This run reads why, and places the design eight more times with
one change each to judge the fixes at global routing (10 rounds, adjustments
as in run 05). Each trial is a full floorplan, power grid and placement of the
run 05 netlist (41,542 cells), 4 to 5 threads, about 15 minutes, with the flow
of commit 182a296 and the one change named.

Cause
-----

The global router's table shows that vertical routing is short, not
horizontal::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            162516        122455           75.35%             7 /  2 / 10613
    met2            182678        210593          115.28%             1 /  8 / 69126
    met3            201065        119768           59.57%             6 /  2 / 4189
    met4             79780         64728           81.13%             1 /  5 / 15975

The two macro columns close met1 to met4 across 1,366 of the 1,624 um of
width, so every net between two macro rows climbs through the 251 um centre
column. Counting the nets whose pins lie above and below the middle of each
macro row (buffer trees followed back to their drivers) gives 547, 765, 641,
628 and 296 nets from the south row to the north row. At the middle of row 4
the global route puts 876 met2 and met4 segments through the centre column,
whose capacity after the adjustments is about 510 tracks, and spills the
rest across the macros, where the capacity is zero. Of those segments 574
belong to nets with every pin inside the centre column: the lanes fill the
column at 60 to 70% density and stretch over two macro rows each, so their
own nets cross the cuts. Placement also puts cells on the far side of a
macro from their logic (lane 1 and 2 multipliers in channel A, output
formatter buffers in channel B), because the placer measures a net across
a macro by its straight length.

Trials
------

== ========================================================== ======== ======= ========
ID Change from run 05                                         Overflow Demand  WNS (ns)
== ========================================================== ======== ======= ========
05 none (run 05)                                              77,028   n/a     +1.31
A  lane 1 around channel B', shape banks in rows 2 and 5 east 78,030   483,980 +2.27
B  target density 0.70 instead of 0.60                        69,947   440,451 +2.12
C  as A, met4 strap pitch 58.88 instead of 29.44 um           71,451   489,070 +2.27
D  as B with density 0.85 and strap pitch 58.88 um            91,580   442,783 n/a
E  as C with density 0.85                                     70,925   441,095 n/a
F  density 0.95                                               none     none    none
G  centre column held to 45%, density 0.75, pitch 58.88 um    none     none    none
H  as C with density 0.70 and each lane held to its band      none     none    none
== ========================================================== ======== ======= ========

Trials F and G stopped in detailed placement (DPL-0036), and trial H in
global placement (GPL-0305). Moving lane 1 to its own channel (A) changed
nothing, because the lanes
still spread over two bands and every cut still carries their nets. A denser
target (B) shortened the wires by a tenth and took 9% off the overflow, and
the wider strap pitch (C) gave back 10,000 met2 and met4 resources, since
each strap's via stack to the rails closes met2 and met3 tracks. Denser still
(D, E, F) packed the channel ends, and a capped centre column (G) left no
room for legalisation. Placement regions per lane (H) were built by giving
each unnamed cell the lane of most of its neighbours, but the placer gives a
region the bin grid of its bounding box, which holds macros and other
regions, and it diverged.

Decision
--------

The flow takes the target density of B and the strap pitch of C (commit of
this record), which together remove about a sixth of the overflow. No trial
came near zero: with every unit in a column 251 um wide the cuts carry about
700 nets against about 500 tracks, so a routable design needs fewer nets
across the macro rows (each lane kept within one band, with placement
regions that the placer can honour, and a register bus that does not run to
every macro), not settings. The first full pass goes on with the congested
design, so that every later check gets a first figure.

What was not checked: detailed routing of any trial, timing of trials D to
H, and the IR drop at the wider strap pitch (measured in the full pass).
