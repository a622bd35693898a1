Run 06: pin-access trial of the SRAMs with the reserved tracks blocked
======================================================================

The review asked for an early detailed route of one SRAM's pins with the
reserved-track obstructions in place (rows R4, T6 and T8). The trial takes the
placed database of run 05 (flow of commit ca695ed, checkout at commit
e399b7c) and keeps every instance, obstruction and supply shape. Every signal
net other than those on the signal pins of two macros is disconnected: the
low coefficient macro of lane 0 (MX, west column, origin phase 2.73 um) and
shape bank 0 (R180, east column, phase 2.25 um). This leaves 243 nets with 909
pins. Several of them are the shared port-0 nets, so they also reach the
other macros. The nets were routed by ``global_route`` with the flow's layer
adjustments and then by ``detailed_route`` (64 iterations, 8 threads, 41
minutes) on met1 to met4. Clock nets were routed as plain signals, because no
constraints were loaded.

Global routing has no overflow (3.2% of the capacity used). Detailed routing
connects every pin, which was checked by tracing each net's wires, vias and
pin shapes. It ends with 129 violations in 54 nets, all on met4 and all at a
macro's top or bottom edge::

    [INFO DRT-0199]   Number of violations = 129.
    Viol/Layer        met4
    Metal Spacing       46
    Short               83

Of the 129 violations, 128 are against a reserved-track obstruction. The
first iteration left 551, and from the fourth one on the count stayed between
125 and 132.
``scripts/reserved_track_shapes.tcl`` (run it with ``CHECK_ODB`` set to the
database) finds the matching met4 shapes outside the footprints::

    reserved_track_shapes: 243 routed signal nets, 1038 met4 wire and via shapes, 128 on reserved tracks
    reserved_track_shapes:   coef_dout\[24\] track 453.10 shape (452.590 542.150) (452.890 543.890)
    reserved_track_shapes: 128 met4 shapes within 0.45 um of a reserved track outside the macros
    reserved_track_shapes: FAIL

The script also fails on a global-route database that holds only one met4
wire, drawn on the reserved track at x = 810.06 um in the centre column (1
shape, exit status 1). With the same wire added to the routed trial, it counts
129 shapes.

=============================================== ===========
Figure                                          Trial
=============================================== ===========
trial nets, pins                                243, 909
global-route overflow                           0
detailed-route violations, met4 short           83
detailed-route violations, met4 spacing         46
violations against reserved-track obstructions  128
unrouted pins                                   0
met4 shapes within 0.45 um of a reserved track  128
=============================================== ===========

Pin access
----------

``pin_access`` on the full placed database (met1 to met4) treats all ten
macros as separate instance classes::

    #macroGenAp            = 2532
    #macroValidPlanarAp    = 2532
    #macroValidViaAp       = 0
    #macroNoAp             = 0

By the router's own rules, none of the 1,230 connected SRAM signal pins lacks
an access point. Every access point is planar, though, so the router reaches
a met4 pin on a top or bottom edge by a met4 stub across the macro's edge. The
macro's met3 obstruction begins 0.62 um inside its edge, and the router made
no via access point inside a pin. Asking for vias in pins on met3 and met4
(``-via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4``) gave the same
pin access for the trial nets (688 access points, none by via), so that
variant was stopped before detailed routing. At the floorplan's
phases, the met4 shapes of 26 pins of every R0 or MX macro and 27 of every MY
or R180 macro lie within 0.45 um of a reserved centre line (265 pins in the
block). These pins include data bits of both ports and ``addr0[1]``. Their
stubs cause the violations above, because each one needs to cross the
obstruction beside the pin.

=============== ============ ==================== =============================
Orientation     Macros       Pins per macro       Pins within the keep-out
=============== ============ ==================== =============================
R0, MX          5            123                  26
MY, R180        5            123                  27
=============== ============ ==================== =============================

The side pins (``addr0[8:2]``, ``csb0``, ``web0``, ``addr1[6:2]`` and the
like) are on met3, and all of them on the two trial macros routed without a
violation. The rule for the top edges therefore did not show up as a problem
in this trial (row T8).

Findings
--------

* The phase rule does not make the SRAMs routable under the reserved-track
  rule. The fixed phase leaves 26 or 27 pins of each macro that the router
  cannot reach without a met4 shape in the keep-out. A via3 at the pin's end,
  placed before routing, and a relaxed rule for those pins are the remaining
  options, and neither has been tried. Rows R4 and T6 stay open.
* Pin access alone (``macroNoAp = 0``) hides the problem. A clean pin-access
  report does not replace the reserved-track count on a routed database.
* The trial routed two macros and the shared nets with every other net
  disconnected, so it says nothing about congestion. The other eight macros
  have the same pins near the reserved tracks, and the violations at the
  bottom edges of row 3, reached by shared port-0 nets, show the same fault
  on two of them.

Not checked: timing, antennas, clock routing on met3 and met4 only, the
other macro rows' own nets, and a full detailed route (run 05 is not routable
as placed).
