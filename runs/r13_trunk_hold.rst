Run 13: holding the routed trunk while the signals are routed
=============================================================

Run 12c held the trunk as special nets while the signals were routed, and
its first detailed-routing iteration reached 10% after 16 minutes and no
further after 50, where run 12a's reached 90% in 42. The detailed router
reads a special net's special wires only, never its routed wire, so the
trunk that run 12c marked special had no metal in the router's view. This
run tries two ways to hold the trunk that the router does see. (The
slowness itself had another cause, found in run 14: see the findings.)

Set-up
------

Both trials start from one database: run 12c's trees (flow fd2254d) with the
trunk pass of the routing stage done and the signal nets not yet routed
(2,164 trunk nets on met3 and met4, 0 segments off those layers by
``make rule-check``). Each then runs the routing stage's signal pass as a
first pass does (the stage's layer settings, 10 rounds of the global router
with congestion allowed, one detailed-routing iteration), on 7 threads,
side by side.

======== =================================================================
Trial    How the trunk is held
======== =================================================================
R        the trunk nets stay ordinary nets with their routed wires
S        the trunk nets are made special, each routed wire copied into
         special wires of its net (41,715 shapes; a via's minimum-area patch
         is copied as the layer's minimum-area rectangle on its point,
         because the wire decoder gives a patch's offsets to C++ only), and
         the trunk pass's guides taken off them
======== =================================================================

Trial S's first attempt kept the trunk pass's guides on the special nets,
and the detailed router stopped on 735 of them (DRT-0218, guide not
connected to the design).

Results
-------

=============================== ================= ==========================
Figure                          R                 S
=============================== ================= ==========================
Global-route overflow           128,143           128,143
Detailed routing, 1 iteration   54.9 min          50.6 min, then a crash
Router's violation count        851,624           859,163
Entries in the violation report 42,241            42,374
Report entries with trunk nets  947               1,242
Trunk nets changed              0 of 2,164        not written
Trunk segments off met3/met4    0                 not written
=============================== ================= ==========================

Trial S crashed as the router wrote the pins' access points back to the
database, after its last iteration::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

Trial R's trunk came through the signal pass unchanged: each of the 2,164
trunk nets has the same wire, point by point and via by via, as after the
trunk pass, and the rule check on its database gives::

    rule_check: trunk wire segments off met3/met4: 0 (in 0 of 2164 trunk nets, 0 pin-access segments inside cell pins left out)
    rule_check: padded cells with a signal-pin cell within one site: 0 (of 3460 padded cells)
    rule_check: met4 shapes within 0.45 um of a reserved track outside the SRAMs: 608 (61061 signal and 8329 supply or pin shapes checked)

Findings
--------

* The routing stage now leaves the trunk as ordinary nets with their routed
  wires (commit 2295796). It compares each trunk wire with the trunk pass's
  at the end and reports the count of changed nets in ``route.rpt``. On
  200 trunk nets of the set-up database it counts 0 changed, and 1 after
  one of their wires is removed.
* Run 12c's record put its higher overflow (128,212 against 101,197 in run
  12a) down to the held trunk. Both trials give 128,143, once with the
  trunk's metal in the router's view as special wires and once routed as
  ordinary nets on met3 and met4, so the held trunk does not explain the
  rise. It came with the trees of run 12c, whose placement differs from
  12a's by the scan-control buffers, the padded ``and2_0`` and the higher
  hold margin. Counted on the two tree databases (fill, taps and decaps
  left out), 12c has 54,397 cells against 12a's 52,336: 1,230 more
  ``dlygate4sd3`` hold cells (3,082), 551 more buffers and 248 more clock
  buffers, each a new net. Whether they account for the whole rise was
  not traced further.
* Both trials read the trunk pass's database in a session of their own, and
  both ran their first iteration at run 12a's pace. Run 12c and the
  first attempt of run 14 ran the trunk pass and the signal pass in one
  session; there the signal pass found no planar pin access (0 access
  points against 274 to 285 in a fresh session) and its first iteration
  crawled, so run 12c's slowness came from the shared session rather than
  from the special nets. The routing stage runs the two passes in sessions
  of their own since commit d464560.
* 947 entries of the violation report name a trunk net: the router routed
  signals into and beside the trunk's wires (616 spacing, 325 shorts) where
  the global route overflows, and kept the trunk as it was. A first pass
  leaves them in place.
