Run 29: make signoff with the trim's handed-over load and the neighbour pass
============================================================================

A clean clone of commit 9d0b579 ran ``make signoff`` into an empty build
folder::

    make signoff THREADS=9 SIGNOFF_CORES=9 SIGNOFF_FLAGS=--record

Commits 4f2d547, 5b555f2 and 085319b, which change only the ECO stage and
the documents, were taken into the clone while the routing stage ran,
before the ECO stage started. When the routing stage had ended, the run was
stopped by hand in the ECO stage's first session (the slow extraction,
less than 15 seconds in) and ``make signoff`` was called again in the same folder
with ``THREADS=14 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` and nothing
else on the machine; make rebuilt the ECO stage from its start and
everything after it. Nothing stopped on an error.

What changed in the ECO stage
-----------------------------

- **The trim's gain** (commit 4f2d547). The trim counted a padding cell's
  own delay as the gain of taking it out. In run 28 ``clock_pad_336`` drove
  a 0.107 pF wire; the cell above took it over, the capture flops below came
  down by about 0.3 ns instead of the estimated 0.593 ns, and a padding cell
  put in higher up for earlier sinks raised them again, so core skew ended at
  0.607 ns against the trim's 0.476 ns. The gain now subtracts the cell
  above's load slope (from the slow Liberty) times the handed-over
  capacitance, and 0.45 ns per ns of the slew that the cells below then see.
- **The neighbour pass** (commit 5b555f2). A resize that the legalisation
  moves more than 20 um goes back to its place with its new master, and the
  legalisation runs again with the locked neighbours within 10 um in its row
  and the rows above and below set free, other than clock cells and cells on
  clock or untouchable nets. Only a resize that still moves that far is
  undone.

Trials before the run
---------------------

On run 26's routed database (which runs 27 and 28 share), in folders of
their own, with the trim, shift-mode and repair sessions of the ECO stage:

=========================================== ================= =================
Item                                        Before            After
=========================================== ================= =================
core skew predicted after the trim (1)      0.668 ns (run 28) 0.496 ns
resizes undone (three rounds)               339               67
slew estimate after the repair (pins over)  2,894             1,109
setup at ss on the repair's own estimate    -0.235 ns         +0.052 ns
nets touched                                1,963             4,702
=========================================== ================= =================

(1) Latency at each sink on the routed database's extraction, plus the
change of its latency between the routed and the trimmed database, both
with placement-estimated parasitics. For run 28's trim this gives 0.668 ns
where sign-off's extraction after the ECO measured 0.607 ns; the prediction
is 0.03 to 0.05 ns high for most sinks. The prediction is a one-off probe,
not part of the flow.

The trial's detailed route did not run: started outside make, the session
lacked the ``ROUTE_ROUNDS`` setting and stopped at once, and its cores went
to this run.

A second trial upsized the padding cells that drive sinks with more than
0.22 ns of slew at ss to ``clkbuf_16`` ahead of the trim, for the clock-pin
slew check. It found 11 ``clkbuf_8`` padding cells with 5 to 18 sinks each,
kept 8 of the upsizes after the legalisation, and raised the predicted skew
to 0.528 ns. The tree's own ``clkbuf_16`` buffers on leaf nets of 0.12 to
0.22 pF stay over the limit with it, so the check would still fail; the
change was not taken.

Routing stage
-------------

Synthesis gave the netlist of runs 21 to 26 (md5 28e2fb4a...), and the
placement and clock-tree databases were byte-identical to run 26's. The
routing stage's database was not: the routing helpers changed in commit
d19a32e, and whether that or something else made the difference was not
examined. Its global
route overflowed by 31,053, and by 38,606 after the diodes (run 26:
39,311). The detailed router's count after its three rounds was 148,270,
117,393 and 106,456 (run 26: 154,034, 117,223 and 110,527), with 20,766 in
its report, and 0 of 1,069 trunk nets changed since the trunk pass.

ECO stage
---------

============================================== ==================
Step                                           Result
============================================== ==================
clock trim                                     11 padding cells out, 36 ``clkbuf_4`` in, 57 nets changed
core skew on the trim's estimate               0.836 ns before, 0.473 ns after
shift-mode hold repair                         130 nets changed
diodes on the antenna misses                   for 299 nets (5,390 in all)
pins over the slew limit (its estimate)        5,438 before, 1,051 after
resizes tried again with their neighbours free 270 in the first round (2,540 neighbours), 7 in the second
resizes undone                                 57 (56, 1, 0 in the three rounds)
setup on the repair's own estimate             +0.078 ns after the last round
nets touched                                   4,679, 52 of them in the trunk
global route of the changed nets               overflow 41,513
nets given the routing stage's guides back     45,530 (594,023 guide boxes in all)
three detailed-routing rounds                  90 minutes on 14 threads, 20,774 in the report, 0 unrouted
trunk nets changed by the detailed route       6
antenna nets after the ECO                     129
============================================== ==================

The detailed router's count after its three rounds was 168,483, 142,509 and
125,377, against 163,080, 127,447 and 116,688 in run 27's ECO: the
neighbour pass moved more cells, and more nets were routed on fresh guides.

Verdict
-------

::

    SIGNOFF OPEN lecce_pru (not signed off): 21 passed; open: routing, antenna,
    drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

Every failing item lies under a row of ``signoff/pending``, so nothing
failed outright; grid and IR pass with the orientation fix. ``record``
wrote the run's figures to ``runs/signoff.csv``.

Figures
-------

===== ====== ======= ============================================================
Mode  Corner Slack   Worst path
===== ====== ======= ============================================================
func  ss     -0.932  setup: lane 0 ``u_result_queue.head_select[6]`` to
                     ``u_output_formatter.pick_word_q[52]`` (14 endpoints, TNS -6.19)
func  ss     +0.124  hold: register bridge ``bank_csb_q[0]`` to a lane 1 MAC scan pin
func  tt     +3.724  setup: ``res_ready`` to the output gate
func  tt     +0.073  hold: as at ss
func  ff     +4.820  setup: as at tt
func  ff     +0.017  hold: output formatter ``out_word_q[41]`` to ``pick_word_q[18]`` (scan pin)
shift ss     +7.258  setup (recovery)
shift ss     +0.025  hold: register port ``held_wdata_q[25]`` to the bridge
shift tt     +9.954  setup (recovery)
shift tt     +0.024  hold: as at ss
shift ff     +11.136 setup (recovery)
shift ff     +0.011  hold: test-beam receiver ``entry_q[61]`` to ``record_data_q[61]``
===== ====== ======= ============================================================

====================================== ===================== =====================
Item                                   Run 27                Run 29
====================================== ===================== =====================
router report violations               20,780                20,774
router count after the ECO's rounds    116,688               125,377
sign-off router violations             19,226                19,442
sign-off shorts                        23,955                26,370
DRC violations (deck)                  30,943                30,434
LVS shorts                             1,203                 1,163
SRAM inner-met1 touches                52,666                50,397
antenna nets                           129                   129
setup WNS at ss (func)                 -0.920 ns, 21 ends    -0.932 ns, 14 ends (TNS -6.19)
hold WNS                               +0.007 ns (ff)        +0.011 ns (ff, shift)
clock-pin slew at tt                   212.5 ps, 86 pins     228.7 ps, 60 pins
slew and capacitance pins over at ss   3,662 and 4           2,485 and 7
grid                                   292 cells cut off     pass
IR drop                                not measured          6.35 mV (0.353%)
power on the workload                  121.7 mW              121.9 mW
cell area, final                       631,064 um2           631,989 um2
wire length                            3.201 m               3.208 m
core-domain skew at ss (own check)     0.602 ns (0.266 ff)   0.658 ns
reserved-track shapes (rule check)     296                   303
trunk segments off met3/met4           0 of 1,072 nets       0 of 1,094 nets
padded cells beside a neighbour        0 of 3,708            0 of 3,707
utilization, final                     57.67%                57.75%
idle power                             9.57%                 9.63%
mutants caught                         29 of 30, 19 of 20    29 of 30, 19 of 20
====================================== ===================== =====================

.. image:: r29_layout.png
   :width: 450

.. image:: r29_congestion.png
   :width: 450

``make signoff`` ended with ``signoff: failed: rule-check skew-final``, the
two own checks that miss (303 reserved-track shapes, 0.658 ns of skew);
scan shift, four-state, utilization and idle power passed.

The congestion map is the routing stage's global route after the diodes.
The scan shift simulation flushed all 8 chains with every SRAM port
deselected at each of the 3,940 shift edges, and the four-state check found
0 unknown outputs in 1,200 checks.

Why the skew grew
-----------------

The trim estimated 0.473 ns, and the latency change between the routed and
the trimmed database, estimated on the placement, predicted 0.513 ns.
Sign-off's extraction measured 0.658 ns. The latest sinks (lane 1 result
queue) came out 0.048 ns above the prediction, as most sinks do after the
ECO's route. The earliest, 54 register-bridge write-data, address and macro
select flops under ``u_bank_gate``, came out 0.146 ns below it, at 5.799 ns.
Two padding cells on their path were taken out, ``clock_pad_343`` and
``clock_pad_38``, for an estimated gain of 0.263 ns. The measured gain from
the gate's clock input to the next tree buffer is 0.725 ns: the delay cell
``clock_pad_37`` (``clkdlybuf4s50_1``, 9.89 ns per pF) kept a net of
0.011 pF after the trunk pass, where the trim had added the 0.017 pF of the
removed cell's output net to its own 0.036 pF. A removed cell's nets are
routed again as one shorter net, so adding their capacitances overstates the
loss, and behind a delay cell the error is several tenths of a nanosecond.
Without those 54 flops the earliest sink is a dispatch output flop at
5.848 ns, which would still leave 0.608 ns.

What run 29 shows
-----------------

The neighbour pass kept most slew repairs: sign-off counts 2,485 pins over
the slew limit at ss against 3,662 in run 27, and the grid and IR checks
pass with the orientation fix. The ECO's route is somewhat worse (125,377
in the router's count against 116,688), because more cells moved. The
setup miss is the lane-to-formatter distance again, now from lane 0, on
fewer endpoints. The trim's capacitance model of a removed cell still misses
where a delay cell drives it, and the skew misses the 0.6 ns limit by
58 ps.

What was not checked
--------------------

The trim's model was checked against one routed database with a one-off
placement estimate, not against a route of the trimmed trees. The 6 trunk
nets that the ECO's detailed route changed were not compared wire by wire.
