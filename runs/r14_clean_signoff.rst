Run 14: make signoff from a clean checkout with the trunk routed first
======================================================================

As in run 12, each attempt clones the repository into an empty folder and
runs ``make signoff ROUTE_FIRST_PASS=1`` with a fixed thread count, so that
every result comes from committed files alone.

========= ================ ======== ==================================================
Attempt   Commit           Threads  Outcome
========= ================ ======== ==================================================
14a       2295796          12       stopped in detailed routing (see below)
14b       d464560          12       end to end in 104 minutes, SIGNOFF FAIL
========= ================ ======== ==================================================

14a: both routing passes in one session
---------------------------------------

14a ran the trunk pass and the signal pass in one OpenROAD session, as run
12c did. The signal pass's pin access found no planar access point at all
(0, where fresh sessions find 274 to 285), and its first detailed-routing
iteration had reached 10% after 6 minutes and no further after 25 more, on
12 threads. The same database routed in a fresh session on 3 threads reached
10% in 3.4 minutes. The router keeps settings of its first call, the trunk
pass's, within a session. Since commit d464560 the routing stage runs the
two passes in sessions of their own, and 14a was stopped.

14b: the landing flow
---------------------

The whole chain ran without a manual step. Stage times (wall clock, 12
threads):

================================================ ==========
Stage                                            Minutes
================================================ ==========
Technology setup and synthesis                   1.2
Floorplan and power grid                         0.2
Placement with scan                              5.3
Trees with repair in both modes                  4.2
Trunk pass                                       2.1
Signal pass (one detailed-routing iteration)     36.7
Final database and GDS                           1.0
Hand-off views                                   3.9
``signoff`` run                                  35.1
Own checks                                       14.8
================================================ ==========

The routing stage::

    route: 2094 trunk nets routed on met3 and met4, 0 left to the signal pass, after 1.8 min
    route: global routing overflow 127646 after 3.5 min
    route: 0 of 2094 trunk nets changed since the trunk pass
    route: FIRST PASS left 42450 routing violations and 0 unrouted nets

The sign-off verdict::

    SIGNOFF FAIL lecce_pru (not signed off): 20 passed; failed: record; open:
    routing, antenna, drc, lvs, slack, clocks, electrical, goals; not
    applicable: lock, frozen, rebuilt, levels, faults
    signoff: failed: signoff rule-check skew-final

The record check failed, as in run 12a, because setup slack, cell area and
wire length moved from run 12a's ``runs/signoff.csv`` by more than it
allows. A second ``signoff run --record`` on 14b's database (10 cores, 32
minutes) wrote ``runs/signoff.csv`` anew and gave::

    SIGNOFF OPEN lecce_pru (not signed off): 20 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical, goals; not applicable:
    lock, frozen, rebuilt, levels, faults, record

so every failing check is one that ``signoff/pending`` lists. Main figures
from the command's report:

============================ ==================================================
Figure                       14b (run 12a for comparison)
============================ ==================================================
Setup, func, ss              -12.287 ns, 58 of 21,809 endpoints, 181 ns in all
                             (-1.806 ns, 15 endpoints)
Hold                         -0.021 ns at ff and -0.009 ns at tt in both modes,
                             met at ss (-0.230 ns at ss, -0.13 at ff)
Router violations, shorts    30,046 and 106,730 (29,222 and 74,627)
DRC (deck)                   86,351 (76,024)
LVS                          1,230 shorts, 276,859 wires touching an SRAM's
                             inner met1 (1,335 and 257,916)
Antenna                      722 nets (685)
Clock-pin slew               781 ps at tt at 111 of 10,555 pins (383 ps, 58)
Electrical                   17,030 pins over the slew limit at ss (20,095)
Power, IR drop               143.1 mW; 3.96 mV (0.220%) on VGND, 3.93 mV
                             (0.218%) on VPWR (142.4 mW, 3.84 mV)
Cell area, wire length       655,980 um2 and 3.795 m (640,310 um2, 3.558 m)
============================ ==================================================

The worst setup path runs in lane 2's quality unit, from ``stage_tap[1]``
to ``quality[14]``: one-drive cells pull detoured wires (a ``nand2_1`` into
237 fF with a 3.76 ns slew, a ``clkinv_1`` into 153 fF), because the first
pass repairs nothing after routing. On global-route parasitics the same
route gave -5.27 ns at ss and hold of -0.76 ns (ss) and -0.42 ns (ff)
before the sign-off extraction. The worst hold path is a scan path in lane
0's result queue (``quality_field[3]`` of entry 2 to entry 0).

Own checks:

============================ ==================================================
Check                        14b
============================ ==================================================
Rule check                   0 trunk segments off met3/met4 in 2,094 trunk
                             nets; 0 of 3,461 padded cells with a neighbour
                             within one site; 600 met4 shapes within 0.45 um
                             of a reserved track outside the SRAMs (FAIL)
Scan shift                   8 of 8 chains pass on the final netlist
Four-state                   0 of 1,200 checks unknown
Skew                         0.985 ns at ss on extracted parasitics (FAIL)
Utilization                  45.00% starting, 59.23% final
Idle power                   9.14% (4.83 mW idle against 52.88 mW on the workload)
============================ ==================================================

The two attempts do not repeat each other before routing: their
synthesised netlists differ in 114 lines (the names of buffered nets in lane
0's bin selection), and every later stage differs with them (2,087 trunk nets
in 14a against 2,094 in 14b). A second ``make synth`` in 14a's folder gave
yet another netlist (112 lines from its first), so the difference does not
come from the folder's path. Synthesis does not repeat exactly from run to
run; the cause was not traced.

This is the first finished database whose trunk stays on met3 and met4:
the trunk pass's wires came through the signal pass unchanged, and the
rule check counts 0 segments off those layers.

The layout and the global route's congestion (20,000 listed routing cells,
43,717 of the overflow):

.. image:: r14_layout.png
   :width: 300

.. image:: r14_congestion.png
   :width: 300

Read from the picture, the overflow gathers in the east column's channels
around the two shape-bank macros, which sit in the fourth and fifth rows
from the north and whose words every lane reads (between the third and
fourth rows and between the fourth and fifth), and along the centre column
from the second to the fourth row. The north row with the derandomizer is nearly free.
