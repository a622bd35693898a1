Run 31: the ECO stage with the penalty limit and sign-off on run 29's route
===========================================================================

Run 31 ran the ECO stage of commit 79c8f06 and everything after it on run
29's routed database. A clone of that commit took run 29's build folder up
to the routing stage (synthesis, floorplan, grid, placement, clock trees,
routing and the technology files) and ran::

    make signoff THREADS=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

Make found the inputs of every stage up to routing unchanged by content and
rebuilt the ECO stage, the final database, the hand-off views, sign-off and
the own checks. Nothing stopped on an error. Besides it, a CI trial on three
cores ran during the first 16 minutes of the detailed route, and
single-threaded probe and picture sessions ran beside the detailed route
and sign-off. Run 31 is therefore not a run from an empty build folder:
its routing stage is run 29's, from a clean checkout of 9d0b579, whose
stages up to routing have the same inputs as 79c8f06.

What changed in the ECO stage
-----------------------------

Commit a62809b (run 30's record gives the measurements behind it):

- the trim's floor check counts a removed cell's whole delay and 0.07 ns
  more as its gain;
- padding keeps 0.12 ns below the latest sink (was 0.05 ns) and counts
  0.25 ns a cell (was 0.22 ns);
- no padding goes in front of a cell whose input net the trim merged;
- the trim writes each sink's estimate to ``build/eco/clock_estimate.txt``.

Commit 79c8f06:

- a padding cell whose penalty exceeds 0.12 ns is kept; a cell that drives
  sinks counts at least 0.15 ns and is therefore always kept;
- the margin under the skew limit grows from 0.12 to 0.15 ns.

ECO stage
---------

============================================== ==================
Step                                           Result
============================================== ==================
clock trim                                     16 padding cells out, 109 ``clkbuf_4`` in, 161 nets changed
core skew on the trim's estimate               0.836 ns before, 0.733 ns after the cells out, 0.448 ns after the padding
shift-mode hold repair                         49 endpoints, 57 buffers, 108 nets changed
diodes on the antenna misses                   for 296 nets (5,392 in all)
pins over the slew limit (its estimate)        5,438 before, 1,052 after
resizes undone                                 59 (58, 1, 0 in the three rounds)
setup on the repair's own estimate             +0.092 ns after the last round
nets touched                                   4,858, 159 of them in the trunk
trunk pass                                     159 new trunk nets routed on met3 and met4, 17 untouched ones changed
global route of the changed nets               overflow 41,845
three detailed-routing rounds                  117 minutes on 12 threads, 20,952 in the report, 0 unrouted
trunk nets changed by the detailed route       17
antenna nets after the ECO                     127
============================================== ==================

The stage took 137 minutes. The detailed router's count after its three
rounds was 176,375, 144,788 and 131,959, against 168,483, 142,509 and
125,377 in run 29.

Trunk-pass latency check
------------------------

The one-off probe of run 30 (trunk extracted after the ECO's trunk pass,
leaf nets as routed before the ECO) put the skew at 0.493 ns after this
run's trunk pass, against the trim's 0.448 ns; every group of sinks landed
within -0.15 to +0.09 ns of its estimate. Sign-off's extraction then
measured 0.502 ns.

Verdict
-------

::

    SIGNOFF OPEN lecce_pru (not signed off): 21 passed; open: routing, antenna,
    drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

Every failing item lies under a row of ``signoff/pending``. ``record``
wrote the run's figures to ``runs/signoff.csv``.

Figures
-------

===== ====== ======= ============================================================
Mode  Corner Slack   Worst path
===== ====== ======= ============================================================
func  ss     -1.244  setup: lane 0 ``u_result_queue.head_select[6]`` to
                     ``u_output_formatter.pick_word_q[52]`` (17 endpoints, TNS -8.38)
func  ss     +0.136  hold: dispatch ``g_out[1].out_x_q[7]`` to lane 1 ``g_record[0].entry_x[7]``
func  tt     +3.900  setup: ``res_ready`` to the output gate
func  tt     +0.058  hold: register bridge ``pedestal_q[555]`` to ``bank_addr_q[1]`` (scan pin)
func  ff     +4.956  setup: as at tt
func  ff     +0.011  hold: lane 2 ``g_slot[2].x[5]`` to lane 1 ``g_record[0].entry_x[51]`` (scan pin)
shift ss     +7.180  setup (recovery)
shift ss     -0.206  hold: register port ``held_wdata_q[25]`` to the bridge's
                     ``access_wdata_q[25]`` (2 endpoints)
shift tt     +9.912  setup (recovery)
shift tt     -0.096  hold: as at ss (2 endpoints)
shift ff     +11.110 setup (recovery)
shift ff     -0.021  hold: as at ss (1 endpoint)
===== ====== ======= ============================================================

====================================== ===================== =====================
Item                                   Run 29                Run 31
====================================== ===================== =====================
router report violations (ECO)         20,774                20,952
router count after the ECO's rounds    125,377               131,959
sign-off router violations             19,442                19,584
sign-off shorts                        26,370                27,160
DRC violations (deck)                  30,434                30,314
LVS shorts                             1,163                 1,154
SRAM inner-met1 touches                50,397                52,929
antenna nets                           129                   127
setup WNS at ss (func)                 -0.932 ns, 14 ends    -1.244 ns, 17 ends (TNS -8.38)
hold WNS, functional                   +0.017 ns (ff)        +0.011 ns (ff)
hold WNS, shift                        +0.011 ns (ff)        -0.206 ns (ss)
clock-pin slew at tt                   228.7 ps, 60 pins     351.8 ps, 64 pins
slew and capacitance pins over at ss   2,485 and 7           2,542 and 8
grid                                   pass                  pass
IR drop                                6.35 mV (0.353%)      6.36 mV (0.353%)
power on the workload                  121.9 mW              122.1 mW
cell area, final                       631,989 um2           632,633 um2
wire length                            3.208 m               3.214 m
core-domain skew at ss (own check)     0.658 ns (0.272 ff)   0.502 ns (0.274 ff)
reserved-track shapes (rule check)     303                   296
trunk segments off met3/met4           0 of 1,094 nets       0 of 1,162 nets
padded cells beside a neighbour        0 of 3,707            0 of 3,707
utilization, final                     57.75%                57.81%
idle power                             9.63%                 9.82%
mutants caught                         29 of 30, 19 of 20    29 of 30, 19 of 20
====================================== ===================== =====================

.. image:: r31_layout.png
   :width: 450

.. image:: r31_congestion.png
   :width: 450

The congestion map is the ECO stage's global route of the changed nets.

``make signoff`` ended with ``signoff: failed: rule-check``, the one own
check that misses (296 reserved-track shapes); scan shift (8 of 8 chains,
every SRAM port deselected at each of 3,940 shift edges), four-state (0 of
1,200 checks unknown), skew, utilization (57.81% final) and idle power
(9.82%) passed.

Skew
----

Set against the trim's estimate, the 9,208 ``clk_core`` sinks of the final
database came out 0.036 ns later on average (-0.204 to +0.244 ns). The
earliest are the coefficient port 0 capture flops and macro clock pins of
tap 0 at 6.034 ns, padded once, 0.019 ns below their estimate; the latest
are the register bridge's state flops at 6.536 ns, padded once, 0.244 ns
above theirs. The skew is 0.502 ns at ss.

What run 31 shows
-----------------

Core skew meets the 0.6 ns limit with 0.098 ns to spare. It cost the
shift-mode hold of the register port's write data into the bridge: the
padding raised the clock of the bridge's ``access_wdata_q[25]`` from
6.072 ns (routed database) to 6.451 ns (run 29: 6.210 ns; the trim's
estimate 6.322 ns). The shift-mode hold repair times the trimmed trees on
the routed database's extraction, before the trunk pass routes the changed
trunk nets again: it saw the worst shift-mode hold at ss at +0.075 ns before
its repair, where sign-off measures -0.206 ns on two endpoints. A timing
report of that path on the trim's database with the routed database's
extraction puts the flop's clock at 6.175 ns, against 6.454 ns at sign-off.
Most of the difference lies in one trunk net: the output of
``clkbuf_2_2_0_clk_core``, with 14 loads, six of them new padding cells, had
0.566 pF on the routed database and 0.661 pF after the trunk pass (run 29's
final database: 0.646 pF). That slowed the buffer by 0.14 ns, and the
padding cell behind it, ``clock_pad_eco_94``, by 0.10 ns with its input slew
of 1.04 ns. Setup
at ss is 0.31 ns worse than run 29's on the same lane 0 to formatter path,
whose two clock pins both moved by 0.046 ns: the difference lies in the data
path's new route.

What was not checked
--------------------

Run 31's routing stage was not repeated from an empty build folder. The
shift-mode hold misses were not repaired. The path report above was made in
a session of its own on the trim's database, not in the repair session.
