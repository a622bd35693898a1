Run 20: clock tree, hold margin and routing trials
==================================================

Run 19 left the clock trees at about 6.5 ns of latency, 2,369 hold buffers
after the trees and an overflow that grew from 17,047 after placement to
39,209 in the routing stage. These trials looked for the causes on run 19's
own databases (the netlist of commit 007d543), one change at a time, before
the next clean run. Every trial ran with 3 or 4 threads.

Clock trees
-----------

The latest core sink of run 19 sat behind two gates. Its clock path at the
slow corner, before padding, read::

    clk_core_port_buffer/A                        0.053
    clkbuf_0_clk_core/A                           0.580   slew 0.403
    clkbuf_2_3_0_clk_core/A                       1.596
    clkbuf_leaf_28_clk_core/A                     2.463   slew 0.860, fanout 13
    g_lane[0].u_lane.u_clock_gate.u_icg/CLK       3.056
    clkbuf_leaf_57_..._u_divider.clk/A            4.869   slew 0.471
    g_lane[0].u_lane.u_bin_select.u_gate.u_icg/CLK 5.290
    g_lane[0].u_lane.u_bin_select.old_bin[2]/CLK  6.461

The lane gate's own tree took four levels (1.8 ns) before the nested
bin-select gate, which the builder had put at the bottom of that tree. The
builder's settings did not change this:

============================================================ ================
Tree step of ``flow/cts.tcl`` on run 19's placement           Core sinks (ns)
============================================================ ================
as in run 19                                                  2.475 to 6.461
buffers every 250 um, at branch points every 150 um           3.818 to 9.295
clusters of 20 sinks within 80 um                             2.578 to 6.445
characterization to 0.25 ns of slew and 0.15 pF              2.749 to 6.440
sink buffer cap derate 0.5                                    2.475 to 6.461
nested gates hung from the parent gate, one buffer a group    2.475 to 7.338
nested gates hung from the parent gate, two buffers           2.475 to 6.011
============================================================ ================

With one buffer for each group of eight gates on the parent gate's output,
the lane gate drove nine buffers across the lane and its output slew reached
1.93 ns. With a buffer beside the parent that drives the group buffers, the
nested gates' CLK pins arrive at about 4.8 ns, and the latest sinks are the
lane's own flops on its four-level tree. This became the flow (commit
721c774). On the whole trial (floorplan to the trees with that flow), the
padding took 417 cells instead of 1,041 and the core sinks ended between
5.736 and 6.142 ns at the slow corner before routing.

Hold margin
-----------

The repair after the tree kept 0.15 ns of hold margin in the functional mode.
On run 19's trees that inserted 2,086 hold buffers and took the slow corner's
setup from +0.686 to -1.093 ns. At 0.05 ns in both modes it inserted 434 and
196, setup stayed at +0.742 ns and hold ended at +0.221 ns (ss) and +0.046 ns
(ff). The global route after the trees then overflowed by 28,512 against
33,385 for the trial of run 17 (commit 203282d).

Global routing and placement
----------------------------

================================================ ============= =============
Trial                                            After place   After trees
================================================ ============= =============
run 17's B1 (hold margin 0.15)                   17,047        33,385
flow of commit 721c774                           17,391        28,827
target density 0.60 instead of 0.70              23,627        not run
derandomizer high and shape 0 swapped            31,760        not run
pedestal flops kept in the north gaps (region)   diverged      not run
================================================ ============= =============

A lower target density spread the cells into the strips and gaps and raised
the demand, as in run 09. Swapping derandomizer high into the south-west
corner shortened the record writes but sent the port-0 bus and the shape
reads across the die. Regions for the 768 pedestal flops made the placer
diverge.

Two global-router settings were tried on run 19's trees. Fifty rounds of
congestion repair (the full pass of run 19's flow) ended at 62,625, against
39,209 after ten, with the demand up from 432,863 to 502,062: every detour
adds demand where none is spare. The CUGR router (``global_route -use_cugr``)
left 42,874 of 52,095 nets with overflow. Both were dropped, and the flow
takes ten rounds of FastRoute in both passes (commit 69051d9).

The full pass
-------------

The routing stage's full pass was run on the trees of the trial above (flow
of commit 69051d9, 8 threads). The trunk pass took 2 minutes for 908 trunk
nets. The global route overflowed by 32,125; the repair on it (305 buffers,
871 cells resized, hold repaired at 271 endpoints) and a second global route
took the stage to 13.9 minutes and 35,012 overflow, and the antenna repair
inserted 3,632 diodes and 481 jumpers in 1.5 minutes. The detailed router,
started in the same session, then stopped after 40 minutes in its first
round::

    [ERROR DRT-1231] Pin _26705_/A1 does not have access point
    [ERROR DRT-1231] Pin clkbuf_leaf_60_g_lane\[1\]...u_divider.clk/X does not have access point

Pin access had been set up for the global route before the repairs and the
antenna repair's legalisation moved cells. Commit 4d8b5d3 gives the global
route and its repairs a session of their own, which writes a database, and
the detailed router a fresh session on it. That trial also showed that the
antenna repair rerouted 52 of the 908 routed trunk nets for their diodes, so
the signal pass would have routed them on any layer. Commit 5927e3f takes the
trunk's pins off its nets during that repair. A trial of that change then
failed the placement check on three padded cells that the repair's own
legalisation had put beside diodes (DPL-0033), and commit 97490dd legalises
again with the padding after the repair. On the same trunk database that
step then ended with 0 of 908 trunk nets changed.

Reserved tracks
---------------

The rule check of run 19 found 377 met4 shapes on reserved tracks, each an
access stub at an SRAM pin that lies within the keep-out of a reserved
track. The pins sit at the macro edge, and the macro's met3 obstruction
starts 0.62 um inside it, so a via under a pin inside the footprint would
break the met3 spacing to the obstruction. A connected pin on a reserved
track can only be reached by a met4 stub outside the footprint.

Counting the pins whose centre lies within 0.6 um of a reserved track
(the keep-out plus half a wire) over every x offset of a macro, modulo
3.68 um:

===================================== ============= ================
Pins connected                        Best offset   Current offsets
===================================== ============= ================
every signal pin (coefficient, shape) 26            26 (R0, MX), 27 (R180)
without ``dout0`` (coefficient)       17            17 (R0, MX), 18 (MY, R180)
derandomizer (``dout0`` unused)       17            17 and 18
===================================== ============= ================

The offsets that the floorplan uses are already at the minimum, or one pin
above it, so moving the macros cannot help further. The coefficient macros'
``dout0`` pins carried 72 of the 377 shapes, and commit 0244eff leaves them
unconnected by reading coefficients back on port 1. The derandomizer's
five spare bits could be moved onto reserved-track pins of ``dout1``, which
would save three pins of derandomizer high; that was not done, because it
ties the word layout to the macro position for six shapes.

What was not checked
--------------------

Timing and skew after routing were not measured in these trials. The
region trial was tried once more with a smaller step bound
(``-max_phi_coef 1.02``) and stopped unfinished to free the cores for the
clean runs. The
placement and tree trials used run 19's netlist, not that of commit 0244eff.
