Run 26: make signoff with the trunk kept through the repairs and the clock trim
===============================================================================

A clean clone of commit cb4fb80 ran ``make signoff`` into an empty build
folder::

    make signoff THREADS=9 SIGNOFF_CORES=9 SIGNOFF_FLAGS=--record

It stopped twice on errors of the flow. Each fix was committed and taken
into the clone, and ``make signoff`` was called again in the same folder, so
that make rebuilt only the stages whose inputs had changed; one more change
was taken in while the routing stage ran:

- the routing stage's new trunk check stopped the global step: the antenna
  repair had moved two clock gates beside their diodes (commit 4745056 puts
  fixed cells back; the routing stage ran again from its trunk pass);
- commit db154da, which changes only the ECO stage, was taken in while the
  routing stage ran;
- the ECO stage's shift-mode session stopped on GRT-0232 (commit d10839a
  lets the global router go on past congestion); the ECO stage was started
  again, stopped a minute later, and run from its start with
  ``THREADS=14 SIGNOFF_CORES=14`` and nothing else on the machine, through
  sign-off and the own checks.

Synthesis gave the netlist of runs 21 to 25 (md5 28e2fb4a...), and the
placement and clock-tree databases were byte-identical to run 25's.

Trials before the run
---------------------

On run 25's databases, in folders of their own:

- the routing stage's global step with the trunk held stopped twice on its
  new check, on the clock gates of the register bridge's capture registers
  and of a lane 1 slot, which had moved 33 um and 5.4 um; the antenna
  repair had moved them beside their diodes. With the
  fixed cells put back after that repair, the step ended with 0 of 1,069
  trunk nets changed.
- the ECO's functional session took 16 padding cells out and put 17 in, for
  an estimated core skew of 0.477 ns against 0.833 ns on the extracted
  parasitics, and touched 2,840 nets (6,488 in run 25).
- a detailed route of the touched nets around the old wires, with the
  restart on pins without access points, restarted once in its first
  round (``_27327_/A1``, ``_27037_/A1``), ended its first round with
  221,323 violations in the router's count and its second with 181,032,
  against 102,351 at the end of the routing stage, and then stopped again
  on two more such pins; it was ended there. The ECO stage therefore
  routes every signal net again, on the kept guides.

Routing stage
-------------

========================================== ==================
Step                                       Result
========================================== ==================
trunk pass                                 1,069 nets on met3 and met4, 2.6 minutes
global route                               overflow 31,053
repair on the global route                 947 cells resized, 281 buffers, 251 hold buffers
slack after the repair (global route)      +0.578 ns setup (ss), +0.290 and +0.032 ns hold (ss, ff)
global route after the repair              overflow 33,026
antenna diodes                             3,787, 2 fixed cells put back
global route after the diodes              overflow 39,311
trunk nets whose pins changed              0
three detailed-routing rounds              68 minutes, 20,752 violations in the report, 0 unrouted nets
trunk nets changed                         0 of 1,069
antenna nets after routing                 319
========================================== ==================

The router's count after the three rounds was 154,034, 117,223 and 110,527.

ECO stage
---------

============================================== ==================
Step                                           Result
============================================== ==================
shift-mode slack on the routed database        +0.076 and -0.032 ns hold (ss, ff)
shift-mode hold repair                         88 nets changed, +0.052 ns hold (ff) on its estimate
functional slack after the shift repair        -1.057 ns setup (ss, TNS -7.59), +0.022 ns hold (ff)
clock trim                                     14 padding cells out, 17 ``clkbuf_4`` in
core skew on the trim's estimate               0.834 ns before, 0.476 ns after
diodes on the antenna misses                   1,745 for 314 nets (5,532 in all)
repair in the functional mode                  +0.068 ns setup (ss), +0.050 ns hold (ff) on its estimate
pins over the slew limit (its estimate)        5,556 before, 499 after
largest move in the legalisation               475.8 um
nets touched                                   2,828, 32 of them in the trunk
wires removed besides the touched nets         46,356
nets without a guide                           0
three detailed-routing rounds                  59 minutes on 14 threads, 21,229 violations in the report, 0 unrouted nets
trunk nets of the trunk pass with new wires    1,040, although the ECO had not changed them
antenna nets after the ECO                     146
============================================== ==================

The detailed router's count after its three rounds was 224,967, 183,273
and 172,202, against 154,034, 117,223 and 110,527 in the routing stage on
the same placement less the ECO's cells, and 162,140, 131,025 and 119,785
in run 25's ECO, which had routed globally afresh. The guides were not the
routing stage's: the router read 652,106 guide boxes against 585,937 in the
routing stage, so the incremental global route had routed far more than the
changed nets, the trunk included, and the detailed router then routed the
trunk nets again too. The result is a worse route than run 25's, with
pathological detours: the two-pin net of ``wire25720``, whose pins lie
190 um apart, carries 767.6 fF at ss.

Verdict
-------

::

    SIGNOFF FAIL lecce_pru (not signed off): 20 passed; failed: parasitics; open: routing,
    antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults, record

``parasitics`` failed only because nothing fails under its pending row any
more: no net is open or without parasitics, so the row of run 25's two open
clock nets is removed. ``record`` wrote the run's figures to
``runs/signoff.csv``.

Figures
-------

===== ====== ======= ============================================================
Mode  Corner Slack   Worst path
===== ====== ======= ============================================================
func  ss     -10.540 setup: register bridge ``pedestal_q[561]`` to
                     ``g_pedestal_group[2].word_q[9]`` (35 endpoints, TNS -51.05)
func  ss     -0.585  hold: dispatch ``index_samples_q[23]`` to ``stage_samples_q[23]``
func  tt     -0.261  setup: register bridge ``access_addr_q[1]`` to
                     ``g_pedestal_group[2].word_q[8]`` (1 endpoint)
func  tt     -0.429  hold: register bridge ``pedestal_q[180]`` to
                     ``g_capture[0].capture_q[0]`` (scan data pin)
func  ff     +4.859  setup
func  ff     -0.313  hold: as at tt
shift ss     +6.983  setup (recovery)
shift ss     -0.585  hold: as in func
shift tt     +9.809  setup (recovery)
shift tt     -0.429  hold: as in func
shift ff     +11.051 setup (recovery)
shift ff     -0.313  hold: as in func
===== ====== ======= ============================================================

====================================== ===================== =====================
Item                                   Run 25                Run 26
====================================== ===================== =====================
global-route overflow, routing stage   31,053 (41,388 ECO)   31,053 (39,311 after the diodes)
router report violations               20,840                21,229
router count after the ECO's rounds    119,785               172,202
sign-off router violations             19,567                19,593
sign-off shorts                        24,349                43,370
opens                                  2                     0
DRC violations (deck)                  30,085                37,961
LVS shorts                             1,208                 1,175
SRAM inner-met1 touches                53,033                70,298
antenna nets                           198                   146
setup WNS at ss (func)                 -0.87 ns              -10.54 ns
hold WNS                               -0.035 ns (tt)        -0.585 ns (ss)
clock-pin slew at tt                   353 ps, 50 pins       2,672 ps, 136 pins
slew and capacitance pins over at ss   2,338 and 7           4,272 and 52
power on the workload                  121.6 mW              122.7 mW
IR drop                                6.34 mV (0.352%)      6.41 mV (0.356%)
cell area, final                       630,891 um2           632,641 um2
wire length                            3.204 m               3.416 m
core-domain skew at ss (own check)     0.840 ns              2.761 ns
reserved-track shapes (rule check)     306                   300
trunk segments off met3/met4           13, in 1 of 1,069     5,293, in 1,067 of 1,072
padded cells beside a neighbour        0 of 3,708            0 of 3,708
utilization, final                     57.65%                57.81%
idle power                             9.47%                 9.71%
====================================== ===================== =====================

.. image:: r26_congestion.png
   :width: 450

The congestion map is the routing stage's global route after the diodes;
the ECO stage's incremental global route wrote no map. The scan shift
simulation flushed all 8 chains with every SRAM port deselected at each of
the 3,940 shift edges, and the four-state check found 0 unknown outputs in
1,200 checks.

What run 26 shows
-----------------

The routing stage now keeps the trunk: no trunk net's pins changed through
its repairs and diodes, and none of its 1,069 trunk nets changed in the
detailed route. The open clock nets of run 25 are gone. The ECO stage,
however, made the block worse than run 25's: its global route gave the trunk
nets guides, so the detailed router routed them again on every layer, and
its detailed route ended with 172,202 violations in the router's count
against 119,785, with detours that broke setup, hold, slew and the skew
that the trim had estimated at 0.476 ns. The shift-mode hold repair ran
before the clock trim, which then moved the register bridge's capture
clock, so the scan path into ``capture_q[0]`` misses hold again. The next
ECO needs the untouched trunk nets' guides taken off before the detailed
route, as in the routing stage, the trim ahead of the shift-mode repair, and
the global route of run 25's ECO (fresh for every net) or the routing
stage's own guides, which the incremental route did not keep.

What was not checked
--------------------

Whether the incremental global route kept any of the routing stage's guides
was not checked net by net; the counts of guide boxes say that it did not
keep them all.
