Run 12: make signoff from a clean checkout
==========================================

Each attempt clones the repository into an empty folder and runs
``make signoff ROUTE_FIRST_PASS=1`` with a fixed thread count, so that every
result comes from committed files alone: the technology setup, synthesis,
floorplan, power grid, placement with scan, the trees, the first routing
pass, the final database and GDS, the hand-off views, the full ``signoff``
run and every own check.

========= ================ ======== ==================================================
Attempt   Commit           Threads  Outcome
========= ================ ======== ==================================================
12a       bcab15e          6        end to end in 122 minutes, SIGNOFF FAIL
12b       a0a5214          8        stopped in the tree stage (DPL-0036)
12c       fd2254d          8        stopped in detailed routing (see below)
========= ================ ======== ==================================================

12a: the flow of run 10
-----------------------

The whole chain ran without a manual step. Stage times (wall clock, 6
threads): synthesis to placement 8 minutes, trees 4, routing 57 (one
detailed-routing iteration), final database and hand-off views 4, the
``signoff`` run 34, the own checks 16::

    route: global routing overflow 101197 after 3.8 min
    route: FIRST PASS left 41666 routing violations and 0 unrouted nets
    SIGNOFF FAIL lecce_pru (not signed off): 20 passed; failed: record; open:
    routing, antenna, drc, lvs, slack, clocks, electrical, goals; not
    applicable: lock, frozen, rebuilt, levels, faults
    signoff: failed: signoff rule-check skew-final

The checks that ``signoff/pending`` lists stand as open, and the record check
failed because setup slack moved from run 10's -5.91 ns to -1.81 ns, more
than the 2% that it allows against ``runs/signoff.csv``, which this run did
not renew. A second ``signoff run --record`` on 12a's database (7 cores, 40
minutes) wrote the file anew and gave::

    SIGNOFF OPEN lecce_pru (not signed off): 20 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical, goals; not applicable:
    lock, frozen, rebuilt, levels, faults, record

so every failing check is one that ``signoff/pending`` lists. The lock check does not apply in a clone outside the
project's workspace, where the locked limits are not beside it. Main figures
from the command's report:

============================ ==================================================
Figure                       12a
============================ ==================================================
Setup, func, ss              -1.806 ns (15 endpoints, lane 2 result queue to output formatter)
Hold, worst mode and corner  -0.230 ns (func and shift, ss, register-bridge capture scan path)
Router violations, shorts    29,222 and 74,627
DRC (deck)                   76,024
LVS                          1,335 shorts, 257,916 wires touching an SRAM's inner met1
Antenna                      685 nets
Clock-pin slew               383 ps at tt (limit 150 ps, 58 pins)
Power, IR drop               142.4 mW, 3.84 mV (0.213%)
============================ ==================================================

Own checks: scan shift 8 of 8 chains, four-state 0 of 1,200 unknown,
utilization 45.00% starting and 57.81% final, idle power 9.48% (4.94 mW
against 52.13 mW) pass; skew 1.186 ns at ss fails. The rule check read the
placed database instead of the final one, because the exported ``CHECK_ODB``
of the placement checks reached the sub-make, and it reported two counts as
not determined, so it failed as it must. The Makefile gives the rule check
a database variable of its own since commit caf104f. Run by hand on 12a's
final database, it counts 7,016 trunk segments off met3 and met4 and 589
met4 shapes on reserved tracks, with 0 padded cells beside a neighbour.

12b: shift-mode hold margin of 0.30 ns
--------------------------------------

With the changes of run 11, the hold repair in shift mode at a margin of
0.30 ns found 10,489 endpoints below the margin and added 8,027 buffers (2.3%
of area), nearly one on every scan path::

    [INFO RSZ-0032] Inserted 8027 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

Legalisation then failed on 55 cells. The shift margin went back to 0.10 ns
(commit fd2254d), and the functional mode keeps 0.15 ns.

12c: the flow of run 11
-----------------------

This attempt carries the changes of run 11: the scan controls buffered,
``and2_0`` padded, a functional hold margin of 0.15 ns and the trunk routed
first. The Makefile was brought to commit caf104f while the routing stage
ran, so that the own checks would read the final database; no flow script
changed with it. After the trees, with estimated wires, setup was -0.170 ns
at ss (one endpoint, the lane 0 result queue to the output formatter over
about 5 ns of repeated wire) and hold was met in both modes (+0.329 and
+0.135 ns in func, +0.383 and +0.085 ns in shift, slow and fast).

The trunk pass routed all 2,164 trunk nets on met3 and met4 in 2.8 minutes
with no violation left::

    route: 2164 trunk nets and 1169 leaf nets
    route: 2164 trunk nets routed on met3 and met4, 0 left to the signal pass, after 2.8 min

The same pass, run alone on this attempt's trees and written out before the
signals are routed, gives the rule check's first count::

    rule_check: 2164 trunk nets and 1169 leaf nets
    rule_check: trunk wire segments off met3/met4: 0 (in 0 of 2164 trunk nets, 0 pin-access segments inside cell pins left out)

The held trunk (139 mm of met3 and met4) takes 30,000 met3 and met4
resources from the global router, which then overflowed by 128,212 against
101,197 in 12a, with met2 at 113.7%. The first detailed-routing iteration
had reached 10% after 16 minutes and no further after 50, on 8 threads,
where 12a's reached 90% in 42, so the attempt was stopped to land the
session's work. The trunk count on a finished database, and every figure
after routing, are therefore still to come from this flow; the figures of
this record's tables are 12a's.
