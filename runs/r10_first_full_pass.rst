Run 10: first full pass to GDS and sign-off
===========================================

This run carries the congested design from synthesis to a routed database,
GDS, hand-off views and the full sign-off, so that every check has a first
figure. It uses the placement settings chosen in run 09 (target density 0.70,
met4 straps at 58.88 um) and the first-pass mode of the routing stage
(``make route final ROUTE_FIRST_PASS=1``, then ``make signoff``), with the
RTL of commit a5926e2 and the flow of commit 389e659.

Stages
------

=================== ============= ========== ========== =====================================
Stage               Threads       Run time   Peak RSS   Result
=================== ============= ========== ========== =====================================
floorplan, grid     8             2 min      not taken  45.00%, check 116 of 116 items
placement           8             8 min      not taken  WNS +2.12 ns, TNS 0 (ideal clocks)
clock trees         8             6 min      not taken  setup +0.78 ns, hold +0.30/+0.09 ns
global route        14            6 min      3.2 GB     overflow 99,233
detailed route      14            28 min     6.6 GB     476,191 violations after one iteration
final, stream       4             1 min      0.8 GB     fill, DEF, netlist, GDS
hand-off views      2             3 min      0.9 GB     SPEF, Liberty, LEF, SDC
sign-off            12            35 min     8.1 GB     SIGNOFF FAIL, 20 checks pass
=================== ============= ========== ========== =====================================

The stage times are wall-clock times on this machine's 15 cores. Peak
resident memory was sampled every 30 s from the routing stage on, and was not
taken for the earlier stages.

Routing
-------

Global routing after the trees overflowed by 99,233, against 69,947 for the
same placement without trees (run 09, trial B): the 3,115 tree cells, 1,510
padding cells and the hold buffers of both modes add about 30,000. Timing on
global-route parasitics was -0.262 ns of setup and -0.031 ns of hold at the
slow corner. A repair on those parasitics, legalisation and a fresh global
route made setup worse (-2.987 ns, TNS -8.1 ns), because the detoured routes
of the congested nets carry the resistance of their detours, and the antenna
repair's incremental reroute of 12,992 nets then ran single threaded for over
ten minutes. That attempt was stopped, and the first pass now goes straight
from the global to the detailed router.

A second attempt ran two iterations of the detailed router (83 minutes, 6.4 GB
peak) and left 330,043 violations, but the stage failed after writing the
database while summing the wire length (a 64-bit length that Tcl could not
add), and make deleted the database. The fix counts only unrouted nets, and
the first pass now stops after one iteration::

    [INFO DRT-0199]   Number of violations = 476191.    (attempt two, iteration 0)
    [INFO DRT-0199]   Number of violations = 330043.    (attempt two, iteration 1)

The pass that stands ran one iteration in 25 minutes (6.5 GB peak). The
stage leaves 0 unrouted nets and a report of 42,112 markers. The layout and the
global route's congestion (20,000 listed routing cells, 38,632 of the
overflow):

.. image:: r10_layout.png
   :width: 300

.. image:: r10_congestion.png
   :width: 300

Of the listed overflow, 68% lies over the macros, 22% in the channels, 10% in
the centre column and 0.1% in the north and south strips.

Sign-off
--------

``signoff run signoff/lecce_pru.toml --record`` on the final database, GDS
and synthesised netlist, 12 cores, 35 minutes::

    SIGNOFF FAIL lecce_pru (not signed off): 20 passed; failed: crossings,
    routing, antenna, drc, lvs, slack, clocks, electrical; open: goals; not
    applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage (99.88% of lines, 99.64% of branches),
mutants (28 of 30, 20 of 20 in control), gatesim (24 of 24 on both
netlists), size, equiv, rtl, structure, placement, macros, grid, power (142.8
mW on the workload at tt, 100% of pins annotated), ir (3.87 mV, 0.215%),
corners, parasitics, sdc, constrained and exceptions. The main figures are in
``runs/signoff.csv``, which the command wrote.

Worst path of each mode and corner on extracted parasitics:

====== ================ ========== ===========================================================================
Mode   Corner           Slack (ns) Path
====== ================ ========== ===========================================================================
func   ss setup         -5.910     lane 2 result queue head_select[3] to output formatter pick_word_q[44] (28 endpoints miss)
func   tt setup         +3.373     the same path
func   ff setup         +4.540     coefficient macro dout0[8] to register-bridge capture_q[8]
func   ss hold          -0.027     dispatch out_bin_q[0] to lane 0 entry_bin[0] (1 endpoint)
func   tt hold          -0.011     lane 2 MAC total to dispatch stage_samples_q[14]/SCD (1 endpoint)
func   ff hold          -0.016     shape port grant[1] to grant[2] (4 endpoints)
shift  ss setup         +14.969    coefficient macro dout0[8] to register-bridge capture_q[8]
shift  ss hold          -0.046     record FIFO entry_q[84] to record_data_q[84] (4 endpoints)
shift  tt hold          -0.150     record FIFO entry_q[26] to record_data_q[26] (7 endpoints)
shift  ff hold          -0.109     the same path (10 endpoints)
====== ================ ========== ===========================================================================

The setup miss comes from detoured nets between the lanes and the output
formatter that no repair after routing shortened. The deck found 71,426
violations, nearly all spacing and hole rules on met1 to met4, LVS found
1,366 shorts and 256,366 wires touching an SRAM's inner met1, and the router's
checker counts 29,001 violations and 68,894 shorts. All of these come from
the congested route. The crossings check lists 951 crossings with no
[[crossing]] entry, because the configuration did not yet describe the
reset synchronisers, the register-port handshake and the record FIFO. The
configuration now lists them (two-flop synchronisers for the toggles, Gray
pointers and reset handshakes, the three resets, and the FIFO words and
held register-port data as qualified), and ``signoff run --only crossings``
on the same database passes 7 of 7 items.

Own checks on the same database (``make signoff`` runs them in turn):

========================= ======================================================================================================= ======
Check                     Figure                                                                                                  Result
========================= ======================================================================================================= ======
rule check                trunk segments off met3/met4 6,874, padded cells with a neighbour 0 of 2,947, reserved-track shapes 552 fail
scan shift, final netlist 8 of 8 chains flushed                                                                                   pass
four-state reset          0 of 1,200 checks unknown                                                                               pass
core-domain skew          1.041 ns (ss), 0.352 ns (ff), limit 0.6 ns                                                              fail
utilization               45.00% starting, 58.01% final                                                                           pass
idle-power ratio          9.50% (4.99 mW idle, 52.49 mW workload, limit 15%)                                                      pass
========================= ======================================================================================================= ======

What failed or went unchecked
-----------------------------

The routing is not usable: the design must be made routable before any
other figure of the layout means much. The stages were started one by one in
``build/``, and a whole ``make signoff`` from an empty folder has not been
run. A first pass skips the timing repair after routing, the antenna diodes
and all but one detailed-routing iteration. The clock trunk was routed with
the signals, so the trunk rule fails. No ECO was run.
