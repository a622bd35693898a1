Run 11: routability bound, two more congestion trials and the trunk routed first
===============================================================================

Run 10 left a global-route overflow of 99,233 after the trees. This run
measures how many nets must cross each macro row against the room there,
tries two more ways to relieve the centre column, and routes the clock trunk
ahead of the signals. It uses the netlist and placement of run 10 (RTL of
commit a5926e2, flow of commit bcab15e) unless a trial says otherwise.

Nets across the macro rows
--------------------------

``make row-crossings`` counts the logical nets (buffer and inverter trees
followed back to their drivers) whose pins lie both above and below the
middle of each macro row, on run 10's placement::

    row (um)                  free_um met2_tracks met4_tracks nets_across
    1992.4-2408.9               257.6        560        210        240
    1509.4-1925.9               257.6        560        210        600
    1019.5-1436.0               257.6        560        210        577
    543.4-959.9                 257.6        560        210        677
    53.5-470.0                  257.6        560        210        458

The met4 column counts the unreserved tracks. With the global router's
adjustments (35% of met2 and 10% of met4 left to the detailed router) the
257.6 um beside each row carry about 550 vertical wires, before the cells
placed there use any of them for their own wiring. Three of the five rows
need more than that for the crossing nets alone.

A scratch count (not a project script) put every cell of a unit at the middle
of its band instead, as a perfect placement by unit would: lanes 2 and 1
around channel B, lane 0 and the shape ports around channel C, the register
bridge and the output formatter around channel B'. The rows through the lanes
then carry 922, 964 and 762 nets, more than the placer's own result, because
the units are joined by wide buses: dispatch to each lane 62 to 300 nets, the
register bridge to the lanes 89 to 148, each lane to the output formatter 65
to 79, and the shape ports to every lane 64. Moving each lane to a channel of
its own (coefficient macros of one lane side by side in one row) gave 767 to
1,290 on the rows through the lanes. No assignment of units to bands brings
the rows under the room beside them, so no placement setting can make this
arrangement routable.

Trials
------

Each trial is judged at the global route (10 rounds) as in run 09.

== ============================================================= ======== ======= =====================
ID Change                                                        Overflow Demand  Note
== ============================================================= ======== ======= =====================
B  run 09's best (density 0.70, straps 58.88 um)                 69,947   440,451 placement only
I  centre column held to 45%, density 0.75, legalisation with    111,100  550,233 placement only
   a displacement of 1,000 by 200 um (trial G of run 09 mended)
K  global router CUGR (``global_route -use_cugr``) on run 10's   137,586  n/a     43,644 nets overflow
   trees, against 99,233 with the default router
L  the flow of commit 4d6421d (scan controls buffered, and2_0    63,876   448,310 placement only
   padded, see below), otherwise as B
M  eight macros: run 10's netlist with the high coefficient    32,127   399,775 sketch, not the design
   macros of lanes 0 and 1 taken out, a flat core of 2,253 x
   1,501 um at 45%, three columns of three macros less the
   middle one
== ============================================================= ======== ======= =====================

Trial I moves cells out of the centre column into the channels, as run 09's
trial G meant to, now with a legalisation that finds them room. Demand rose
by a quarter, because the units stretch further along the channels, and the
vertical overflow stayed (met2 at 110.8%). The alternative router (K) spreads
the same demand no better. Trial L is the placement of the flow that the next
full pass uses, and stays near B.

Trial M tests the arrangement proposed below with no change to the logic, so
its lanes 0 and 1 lose half of their coefficient reads and it is no design.
It halves the overflow and brings met2 from 94.8% to 74.5% of its capacity.
``make row-crossings`` gives 153, 818 and 270 nets across its three rows,
against free widths of 203.8, 886.9 and 203.8 um. What overflow is left lies
over the middle row's outer macros and over the bottom row, which the
register port, the clocks and the scan pins on the south edge must cross
through the two 102 um gaps, so that trial also shows where the next
floorplan must leave room.

Decision
--------

The arrangement of ten macros in two flush columns is not routable on met1 to
met4: every macro row leaves 257.6 um, and the design needs 600 to 680 nets
across three of the rows with its own cells beside them. This is the third
well-founded attempt (runs 04 and 05 on the floorplan, run 09 on placement,
this run on the bound and the placer's limits), so routing, and every check
that rests on it, stays listed in ``signoff/pending`` with its best figure.
Hand-off views and sign-off go on from the best routed database.

A routable plan needs a different macro count. The coefficient words of all
three lanes (32 cells, 2 gains, 8 bins, 4 taps, 2,048 words) fit four macros
of 512 words if each macro holds one tap for every cell, and the lanes run
their passes one cycle apart, so that in any cycle the three lanes read three
different taps, much as the shape banks already serve every lane in a
fixed rotation. With eight macros
(two derandomizer, four coefficient, two shape) the core at 45% is about
3.38 mm2, which lies flat as 2.25 x 1.50 mm: three columns of three macros
less the middle one, so that the middle row leaves 887 um of free width
(about 1,900 vertical tracks) and only the register-port wiring of the outer
rows crosses the 204 um beside them. This changes the RTL of the coefficient
banks and the lane schedule, the floorplan and the plan, and needs a review
of its own (design review row U1).

Clock trunk routed first
------------------------

Run 10 counted 6,874 trunk segments off met3 and met4. A trial of the
routing stage on run 10's trees (8 threads) takes every other net's pins off
their nets, routes the 1,959 trunk nets alone with met3 as the lowest layer,
and makes them special nets while the signals are routed::

    route: 1959 trunk nets and 1159 leaf nets
    [INFO DRT-0199]   Number of violations = 2263.
    [INFO DRT-0199]   Number of violations = 200.
    [INFO DRT-0199]   Number of violations = 121.
    [INFO DRT-0199]   Number of violations = 0.
    route: 1959 trunk nets routed on met3 and met4, 0 left to the signal pass, after 2.2 min

The trial was stopped in the signal pass once the trunk part had run, to free
the cores for the full pass. The rule check of run 12 gives the count on a
finished database.

Routing the leaf nets alone before the signals as well was tried and
dropped: on their dense flop pins the first detailed-routing iteration left
14,119 violations and the global router overflowed, so they are routed with
the signals.

Other fixes from run 10's sign-off
----------------------------------

- ``scan_en`` reached the 202 clock-gate enables without a buffer (slew
  18.56 ns), and the ``scan_out`` ports had no port buffer, because the port
  buffering and the repair skip a net that the functional constraints hold
  constant. Placement now lifts the case analysis on ``scan_en`` and
  ``scan_mode`` before it buffers the ports and repairs.
- Six npc.2 violations were ``and2_0`` beside ``o21ai_0`` or ``a21boi_0``.
  ``and2_0`` now gets a site of padding on each side, like the tie cell.
- Hold missed by up to 0.027 ns in the functional mode and 0.15 ns in shift
  mode (typical corner), against a repair margin of 0.10 ns in both. The
  repair after the trees now keeps 0.15 ns in the functional mode. A margin
  of 0.30 ns in shift mode was tried in run 12 and dropped (see there).

What was not checked
--------------------

The trials were judged at the global route only. The eight-macro plan above
is a sketch with its capacity worked out; its timing, its RTL and its review
are still to do.
