Run 27: the ECO stage rebuilt on run 26's routed database
==========================================================

Run 27 took run 26's build folder up to and including the routing stage,
copied into a clone of this repository, and ran the rebuilt ECO stage and
everything after it there::

    make eco THREADS=12
    make signoff THREADS=14 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record

The stamps of every stage up to routing matched, so make rebuilt none of
them. Run 26 was itself a clean clone into an empty build folder, and its
synthesis, placement and clock-tree databases were byte-identical to run
25's. The ECO stage ran with the flow of commit 2928db7 and sign-off with
the bench of commit 196fbe0; the ECO stage's script is the same at both.
The ECO stage was started four times. The first was stopped by hand after a
minute to run on fewer threads, the second stopped on GRT-0232 in the
antenna repair (commit db68d12), and the third was stopped by hand in its
detailed route to take in the undoing of far-moved resizes (commits 9a02fae
and 2928db7). The fourth ran through.

What changed in the ECO stage
-----------------------------

Run 26's ECO routed 1,040 of the routing stage's 1,069 trunk nets again on
every layer, although it had not changed them. The cause is the guides. The routing stage's trunk
nets keep the guides of the trunk pass (16,315 boxes on li1 to met4 in run
26), and the detailed router keeps wires that lie on a net's guides. The
ECO's incremental global route gave them new ones (25,311 boxes) and the
router rerouted them. The stage now:

- trims the clock trees first, in a session of its own, so that the shift
  and functional repairs see the trees as they will be routed;
- records every net's guides before its repairs and gives them back to
  every net whose pins did not change;
- routes the trunk nets that the trim changed alone on met3 and met4, with
  the pins of every other net taken off, as the routing stage's trunk pass
  does;
- routes only the changed nets on fresh guides;
- puts a resized cell that the legalisation moved more than 20 um back at
  its old place with its old master, and repairs again around it, for up
  to three rounds. With every unchanged cell locked, upsized register-bridge
  and lane cells had moved up to 476 um.

ECO stage
---------

============================================== ==================
Step                                           Result
============================================== ==================
clock trim                                     14 padding cells out, 17 ``clkbuf_4`` in, 37 nets changed
core skew on the trim's estimate               0.834 ns before, 0.476 ns after
shift-mode slack after the trim                -0.062 and -0.014 ns hold (ss, ff)
shift-mode hold repair                         66 nets changed, +0.130 and +0.050 ns on its estimate
functional slack after both                    -1.051 ns setup (ss, TNS -7.72), +0.050 ns hold (ff)
diodes on the antenna misses                   1,743 for 314 nets (5,530 in all)
repair, round 1                                +0.068 ns setup on its estimate
legalisation, round 1                          284 resizes undone, -0.289 ns
repair and legalisation, round 2               +0.062 ns, then 32 undone, -0.148 ns
repair and legalisation, round 3               +0.054 ns, then 5 undone, -0.031 ns
pins over the slew limit (its estimate)        5,556 before, 2,839 after
nets touched                                   2,337, 32 of them in the trunk
trunk pass                                     32 of 32 on met3 and met4, 9 untouched trunk nets changed
global route of the changed nets               overflow 40,496
nets given the routing stage's guides back     47,862 (590,833 guide boxes in all)
three detailed-routing rounds                  87 minutes on 12 threads, 20,780 in the report, 0 unrouted
trunk nets that differ from the trunk pass     9 (the ECO's trunk pass had changed 9)
antenna nets after the ECO                     129
============================================== ==================

The detailed router's count after its three rounds was 163,080, 127,447
and 116,688, against 154,034, 117,223 and 110,527 in the routing stage and
224,967, 183,273 and 172,202 in run 26's ECO.

Verdict
-------

::

    SIGNOFF FAIL lecce_pru (not signed off): 19 passed; failed: grid, ir; open: routing,
    antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults, record

``grid`` failed on 292 VPWR and 291 VGND pins cut off the rails, and ``ir``
could not run because neither rail was in one piece. The cause is the
undoing of resizes: the cells were put back at their old places with the
orientation of the row that the legalisation had moved them to, and a cell
in a row of the other parity has its rails swapped. A one-off script that
compares each cell's orientation with its row's found 147 such cells on the
ECO's final database. Commit c860977 restores the orientation too. On the
ECO's repaired database of the next trial (the same inputs with that fix)
the script found 0, and the stage touched 1,903 nets instead of 2,337,
because the undone cells no longer count as changed. Run 28 is that trial
carried through a partial sign-off. ``record`` wrote
the run's figures to ``runs/signoff.csv``.

Figures
-------

===== ====== ======= ============================================================
Mode  Corner Slack   Worst path
===== ====== ======= ============================================================
func  ss     -0.920  setup: lane 1 ``u_result_queue.head_select[3]`` to
                     ``u_output_formatter.pick_word_q[54]`` (21 endpoints, TNS -8.67)
func  ss     +0.101  hold: register bridge ``bank_csb_q[0]`` to a lane 1 MAC scan pin
func  tt     +3.804  setup: ``res_ready`` to the output gate
func  tt     +0.063  hold: as at ss
func  ff     +4.878  setup: as at tt
func  ff     +0.007  hold: register bridge ``bank_din_q[20]`` to ``access_wdata_q[23]`` (scan pin)
shift ss     +7.325  setup (recovery)
shift ss     +0.071  hold: register port ``held_addr_q[5]`` to the bridge
shift tt     +9.989  setup (recovery)
shift tt     +0.051  hold: as at ss
shift ff     +11.157 setup (recovery)
shift ff     +0.007  hold: as in func
===== ====== ======= ============================================================

The worst setup path crosses from lane 1 to the output formatter through a
chain of 19 wire buffers, about 7 ns of its 12.8 ns, so it is set by the
distance across the centre, not by the route's detours.

====================================== ===================== =====================
Item                                   Run 26                Run 27
====================================== ===================== =====================
router report violations               21,229                20,780
router count after the ECO's rounds    172,202               116,688
sign-off router violations             19,593                19,226
sign-off shorts                        43,370                23,955
DRC violations (deck)                  37,961                30,943
LVS shorts                             1,175                 1,203
SRAM inner-met1 touches                70,298                52,666
antenna nets                           146                   129
setup WNS at ss (func)                 -10.54 ns             -0.920 ns
hold WNS                               -0.585 ns (ss)        +0.007 ns (ff)
clock-pin slew at tt                   2,672 ps, 136 pins    212.5 ps, 86 pins
slew and capacitance pins over at ss   4,272 and 52          3,662 and 4
grid                                   pass                  292 cells cut off
power on the workload                  122.7 mW              121.7 mW
IR drop                                6.41 mV (0.356%)      not measured
cell area, final                       632,641 um2           631,064 um2
wire length                            3.416 m               3.201 m
core-domain skew at ss (own check)     2.761 ns              0.602 ns (0.266 ns ff)
reserved-track shapes (rule check)     300                   296
trunk segments off met3/met4           5,293, in 1,067       0 of 1,072 nets
padded cells beside a neighbour        0 of 3,708            0 of 3,708
utilization, final                     57.81%                57.67%
idle power                             9.71%                 9.57%
mutants caught                         28 of 30, 19 of 20    29 of 30, 19 of 20
====================================== ===================== =====================

.. image:: r27_congestion.png
   :width: 450

The congestion map is the routing stage's global route after the diodes,
which run 27 shares with run 26. The scan shift simulation flushed all 8
chains with every SRAM port deselected at each of the 3,940 shift edges, and
the four-state check found 0 unknown outputs in 1,200 checks.

What run 27 shows
-----------------

With the routing stage's guides given back, the ECO's route is close to the
routing stage's own (116,688 in the router's count against 110,527), no
trunk segment leaves met3 and met4, hold is met everywhere for the first
time, and the skew comes within 2 ps of the limit. Two faults remain in the
stage. The undone resizes came back with the wrong orientation (fixed, not
yet run through a full pass). They were mostly slew repairs, so slew is
worse than the repair intended: a second slew repair in the rounds stopped
with RSZ-3006, since it would buffer in front of a load pin of a cell kept
at its size, and was taken out again (commit 3d42e3d). The setup miss is
the lane-to-formatter distance.

What was not checked
--------------------

The orientation script is a one-off probe and is not part of the flow. The
9 trunk nets that the ECO's trunk pass changed were not compared wire by
wire with the routing stage's.
