Run 22: make signoff with the coefficient read-back on port 1
=============================================================

A clean clone of commit 97490dd (the RTL of commit 0244eff, the trees and
hold margin of run 20) ran in an empty build folder::

    make signoff ROUTE_FIRST_PASS=1 THREADS=10 SIGNOFF_CORES=10

and took 86 minutes, beside the stopped run 23 in its first hour.
Synthesis and placement gave byte-identical files to run 21's on 12
threads (41,315 cells, 422,207 um2), and the trees came out as in run 21 (core sinks 5.653 to 6.055 ns at ss after
padding, 574 padding cells, 387 and 202 hold buffers). The routing stage
took 21 minutes: the trunk pass, a global route that overflowed by 31,304,
and one detailed-routing round of 15 minutes that left 32,337 violations in
the router's report and 0 unrouted nets. No trunk net changed.

Verdict
-------

::

    SIGNOFF FAIL lecce_pru (not signed off): 21 passed; failed: record; open: routing,
    antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults

``record`` failed only because the main figures moved by more than 2% from
run 19's ``runs/signoff.csv``, all for the better::

    fail cell_area_um2: 6.0484e+05, recorded as 6.2954e+05 (within 1.26e+04)
    fail power_mw: 120.75, recorded as 123.61 (within 2.47)
    fail setup_slack_ns: -1.1106, recorded as -3.1916 (within 0.267)
    fail wire_length_um: 3.079e+06, recorded as 3.2072e+06 (within 6.41e+04)

The file was then renewed on this run's database by
``signoff run signoff/lecce_pru.toml --only size,placement,routing,power,slack --record``.

Figures
-------

===== ====== ======= ============================================================
Mode  Corner Slack   Worst path
===== ====== ======= ============================================================
func  ss     -1.111  setup: lane 1 result queue ``head_select[3]`` to output
                     formatter ``pick_word_q[17]`` (16 endpoints, TNS -7.65)
func  ss     -0.018  hold: lane 2 quality ``residual_carry[6]`` to the register
                     bridge's ``bank_din_q[22]`` (scan data pin)
func  tt     +3.644  setup: ``res_ready`` to the output formatter's gate
func  tt     -0.114  hold: lane 2 ``shape_pending[0]`` to ``bank_din_q[11]``
                     (scan data pin, 4 endpoints)
func  ff     +4.787  setup: as at tt
func  ff     -0.100  hold: as at tt (12 endpoints)
shift ss     +7.434  recovery: ``rst_sample_n`` to the sample reset synchroniser
shift ss     -0.018  hold: as in func
shift tt     +10.048 recovery: as at ss
shift tt     -0.114  hold: as in func
shift ff     +11.193 recovery: as at ss
shift ff     -0.100  hold: as in func
===== ====== ======= ============================================================

The hold misses are scan paths between flops of lane 2 and the register
bridge that sit far apart, whose detoured wires the first pass left
unrepaired; the tree's repair had kept 0.05 ns of margin (run 20).

====================================== ===================== =====================
Item                                   Run 19                Run 22
====================================== ===================== =====================
global-route overflow, routing stage   39,209                31,304
router report violations               33,704                32,337
sign-off router violations             20,422                19,769
sign-off shorts                        33,438                25,406
DRC violations (deck)                  29,965                23,580
LVS shorts                             1,476                 1,445
SRAM inner-met1 touches                69,135                55,460
antenna nets                           763                   659
setup WNS at ss (func)                 -3.19 ns              -1.11 ns
hold WNS                               -0.069 ns (tt)        -0.114 ns (tt)
clock-pin slew at tt                   942 ps, 57 pins       327 ps, 63 pins
slew and capacitance pins over at ss   12,180 and 60         10,811 and 53
power on the workload                  123.6 mW              120.7 mW
IR drop                                6.81 mV               6.26 mV
cell area, final                       629,536 um2           604,843 um2
wire length                            3.207 m               3.079 m
core-domain skew at ss (own check)     0.876 ns              0.831 ns
reserved-track shapes (rule check)     377                   298
trunk segments off met3/met4           0 of 1,512 nets       0 of 1,069 nets
padded cells beside a neighbour        0 of 3,700            0 of 3,716
utilization, final                     57.21%                55.27%
idle power                             9.40%                 9.57%
====================================== ===================== =====================

.. image:: r22_congestion.png
   :width: 450

The skew fails on one capture flop of the register bridge whose leaf wire
the first pass detoured (6.564 ns against an earliest sink of 5.733 ns). The
scan shift simulation flushed all 8 chains (1,283 or 1,284 flops) with every
SRAM port deselected at each of the 3,940 shift edges, and the four-state
check found 0 unknown outputs in 1,200 checks. The crossing count
(``make row-crossings``) gives 841 nets across the middle row through the
centre, against 708 in run 17 (design review row X1).

Reserved tracks
---------------

With the coefficient macros' ``dout0`` pins unused, the rule check counts 298
met4 shapes on reserved tracks, against 377 in run 19. Every one is an access
stub of a connected SRAM pin that lies within the keep-out of a reserved
track (run 20). This is the second attempt on the eight macros; the first
chose the macro orientations and x offsets (runs 17 to 19), and the third,
a count over every x offset of the pins that are connected now, found no
offset with fewer such pins than the floorplan's (run 20).

What was not checked
--------------------

A first pass repairs nothing after routing and inserts no antenna diodes.
The full pass was not run to its end (runs 21 and 23).
