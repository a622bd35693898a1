Run 32: make signoff from an empty build folder with the shift-mode margin between clock trees
==============================================================================================

Run 32 is a run of the whole flow from a clean clone into an empty build
folder. The clone of commit b342c2d ran::

    make route THREADS=13

Beside it ran trial sessions of the ECO stage's shift-mode step on two
threads (below) and, during the routing stage's detailed route, a CI trial
on three cores for 15 minutes.

While the routing stage ran, commit eb4ccd0 was pulled into the clone. It
changes only the ECO stage's script, which is no input of the stages up to
routing. After the routing stage the same folder ran::

    make signoff THREADS=14 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record

Beside it ran only single-threaded timing reports during sign-off.

Make found every stage up to routing built and unchanged by content. It
built the ECO stage, the final database, the hand-off views, sign-off and
the own checks. Nothing stopped on an error. The flow took 2 hours 24
minutes from synthesis to the end of the ECO stage: 14 minutes up to the
clock trees, 69 minutes for the routing stage (52 minutes of detailed
routing on 13 threads) and 61 minutes for the ECO stage on 14 threads
(47 minutes of detailed routing). The final database, the hand-off views,
sign-off and the own checks took 39 minutes more.

What changed in the ECO stage
-----------------------------

Commit eb4ccd0 repairs shift-mode hold on the paths between clock trees to
a larger margin. In shift mode one clock enters at the three clock ports,
so a path from a flop of one tree to a flop of another shares no clock path
below the ports. The shift-mode repair times the trimmed trees on the
routed database's parasitics, and the trunk pass then routes every changed
trunk net again: in run 31 that made the register bridge's capture clock
0.279 ns later than the repair had seen, and the path from the register
port missed hold by 0.206 ns at ss. After its usual repair, the shift-mode
session now gives the capture pins of the paths between trees with less
than 0.40 ns of hold slack 0.30 ns more hold uncertainty (0.35 ns in all),
takes the paths into those flops from their own tree out of the hold check
meanwhile, and repairs hold again. The margin is taken off before the
session times the result.

A trial of that session on run 31's trimmed database gave 187 capture pins
and 232 more hold buffers at 115 endpoints. With the uncertainty on every
path into those flops, as first tried, it gave 430 hold buffers at 317
endpoints, since the paths into those flops from their own tree, scan
paths among them, then needed the margin too. The trial went on through the
functional repair, the trunk pass and the global route of the changed nets
without error (overflow 42,295 against 41,845 in run 31).

Repeatability
-------------

The netlist (md5 28e2fb4a...), the placement, the tree database and the
functional repair's database of the clock-tree stage are byte-identical to
run 29's. The clock-tree stage's last database (after the shift-mode
repair) differs in its bytes although its slack report is the same, and
the routing stage differs from run 29's: overflow 31,304 against 31,053
and a router count of 154,727, 118,485 and 108,367 after its three rounds
against 148,270, 117,393 and 106,456. Run 29 ran those stages on 9
threads, run 32 on 13; the cause was not examined further.

Routing stage
-------------

================================================ ===========================
Item                                             Run 32
================================================ ===========================
global-route overflow                            31,304
overflow after the repair and the diodes         39,365
router report violations                         20,762
trunk nets left to the signal pass               0
trunk nets changed by the signal pass            0
setup and hold at ss on global-route parasitics  +0.384 ns, +0.108 ns
hold at ff on global-route parasitics            -0.080 ns (TNS -0.080 ns)
================================================ ===========================

ECO stage
---------

============================================== ==================
Step                                           Result
============================================== ==================
clock trim                                     13 padding cells out, 123 ``clkbuf_4`` in, 172 nets changed
core skew on the trim's estimate               0.905 ns before, 0.756 ns after the cells out, 0.449 ns after the padding
shift-mode hold repair                         39 endpoints, 39 buffers
shift-mode repair between clock trees          180 capture pins, 116 endpoints, 237 buffers; 550 nets changed in the session
diodes on the antenna misses                   for 273 nets (5,482 in all)
pins over the slew limit (its estimate)        5,570 before, 1,008 after
resizes undone                                 48
setup on the repair's own estimate             +0.057 ns after the last round
nets touched                                   5,531, 170 of them in the trunk
trunk pass                                     170 new trunk nets routed on met3 and met4, 29 untouched ones changed
global route of the changed nets               overflow 43,882
three detailed-routing rounds                  47 minutes on 14 threads, 20,917 in the report, 0 unrouted
trunk nets changed by the detailed route       29
antenna nets after the ECO                     146
============================================== ==================

The detailed router's count after its three rounds was 182,060, 149,547
and 138,712, against 176,375, 144,788 and 131,959 in run 31.

Verdict
-------

::

    SIGNOFF OPEN lecce_pru (not signed off): 21 passed; open: routing, antenna,
    drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

Every failing item lies under a row of ``signoff/pending``. ``record``
wrote the run's figures to ``runs/signoff.csv``. The slack check fails on
setup alone: hold is met in both modes at every corner.

Figures
-------

===== ====== ======= ============================================================
Mode  Corner Slack   Worst path
===== ====== ======= ============================================================
func  ss     -1.930  setup: lane 2 ``u_result_queue.head_select[3]`` to
                     ``u_output_formatter.pick_word_q[10]`` (21 endpoints, TNS -13.68)
func  ss     +0.154  hold: dispatch ``g_out[1].out_bin_q[2]`` to lane 1 ``g_record[1].entry_bin[2]``
func  tt     +3.752  setup: ``res_ready`` to the output gate
func  tt     +0.069  hold: register bridge ``access_wdata_q[21]`` to ``bank_din_q[21]``
func  ff     +4.875  setup: as at tt
func  ff     +0.037  hold: lane 2 ``u_quality.shape_next[59]`` to lane 1 ``u_quality.shape_words[59]``
shift ss     +7.239  setup (recovery): ``rst_sample_n`` to the sample-domain reset synchroniser
shift ss     +0.154  hold: as in func at ss
shift tt     +9.944  setup (recovery): as at ss
shift tt     +0.069  hold: as in func at tt
shift ff     +11.128 setup (recovery): as at ss
shift ff     +0.037  hold: as in func at ff
===== ====== ======= ============================================================

====================================== ===================== =====================
Item                                   Run 31                Run 32
====================================== ===================== =====================
router report violations (ECO)         20,952                20,917
router count after the ECO's rounds    131,959               138,712
sign-off router violations             19,584                19,007
sign-off shorts                        27,160                28,778
DRC violations (deck)                  30,314                33,934
LVS shorts                             1,154                 1,221
SRAM inner-met1 touches                52,929                54,872
antenna nets                           127                   146
setup WNS at ss (func)                 -1.244 ns, 17 ends    -1.930 ns, 21 ends (TNS -13.68)
hold WNS, functional                   +0.011 ns (ff)        +0.037 ns (ff)
hold WNS, shift                        -0.206 ns (ss)        +0.037 ns (ff), +0.154 ns at ss
clock-pin slew at tt                   351.8 ps, 64 pins     360.0 ps, 88 pins
slew and capacitance pins over at ss   2,542 and 8           2,690 and 7
grid                                   pass                  pass
IR drop                                6.36 mV (0.353%)      6.37 mV (0.354%)
power on the workload                  122.1 mW              122.2 mW
cell area, final                       632,633 um2           635,652 um2
wire length                            3.214 m               3.241 m
core-domain skew at ss (own check)     0.502 ns (0.274 ff)   0.502 ns (0.257 ff)
reserved-track shapes (rule check)     296                   300
trunk segments off met3/met4           0 of 1,162 nets       0 of 1,179 nets
padded cells beside a neighbour        0 of 3,707            0 of 3,708
utilization, final                     57.81%                58.09%
idle power                             9.82%                 9.79%
mutants caught                         29 of 30, 19 of 20    29 of 30, 19 of 20
coverage                               99.88%, 99.65%        99.88%, 99.65%
====================================== ===================== =====================

.. image:: r32_layout.png
   :width: 450

.. image:: r32_congestion.png
   :width: 450

The congestion map is the ECO stage's global route of the changed nets.

``make signoff`` ended with ``signoff: failed: rule-check``, the one own
check that misses (300 reserved-track shapes); scan shift (8 of 8 chains,
every SRAM port deselected at each of 3,940 shift edges), four-state (0 of
1,200 checks unknown), skew (0.502 ns), utilization (44.96% starting,
58.09% final) and idle power (9.79%) passed.

Skew
----

The own check measures the ``clk_core`` sinks from 6.015 to 6.517 ns at ss:
the earliest is the register bridge's ``g_capture[0].capture_q[12]``, the
latest the dispatch's ``stage_samples_q[34]``, 0.502 ns apart, against the
trim's estimate of 0.449 ns. At ff the skew is 0.257 ns.

What run 32 shows
-----------------

With the margin between clock trees, shift-mode hold is met at every
corner; run 31 missed it by 0.206 ns at ss. Skew stays within the limit.
Setup at ss is 0.69 ns worse than run 31's. Run 31's worst path, lane 0's
``head_select[6]`` to ``pick_word_q[52]``, has -1.097 ns here, and the
second-worst, from the same flop to ``pick_word_q[53]``, -1.229 ns. The
worst, from lane 2's ``head_select[3]`` to ``pick_word_q[10]``, had
+0.484 ns in run 31. In both runs it runs through a chain of 14 ``clkbuf_1``
repeaters (``wire19867`` to ``wire19880``) that the placement stage's
design repair put in. In run 32 the ECO's functional repair put two more
``clkbuf_1`` repeaters on it (``wire25944`` behind the first ``a222oi_1``
gate and ``wire25934`` behind the second). A timing report of the repair's
database with the routed database's extraction, in a session of its own,
gives the path -0.219 ns: the new repeaters' nets have no parasitics there
(OpenROAD warns EST-0027, no estimated parasitics) and show 2 fF, against
20 and 39 fF at sign-off, and the two gates' output slews grow from 0.98
and 0.85 ns to 1.22 and 1.32 ns. The repair itself had ended at +0.057 ns
on its own estimate.

What was not checked
--------------------

The trial of the new shift-mode session on run 31's database was not
carried through the detailed route and sign-off. The 0.30 ns margin was
sized on run 31 alone. The cause of the routing stage's difference against
run 29 was not examined beyond the thread count, nor why the functional
repair ended at +0.057 ns of setup on its own estimate while a fresh
session on its database gives the worst path -0.219 ns.

The landing commit after eb4ccd0 changes one comment of the ECO stage's
script (the trial's endpoint counts) and the documents; a build folder of
run 32 would rebuild the ECO stage from it by content.
