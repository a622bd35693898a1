Run 04: congestion of the channels and the centre column
=========================================================

Run 03 placed at +1.07 ns, but a global route of its floorplan overflowed by
91,850. The overflow report showed about four fifths of the congested routing
cells over macros, which close met1 to met4, on nets such as a fanout buffer in
the centre column driving gates in channel B' and channel C west of it: the
placer measures such a net across the macro, while the router must take it
round through the centre column. The centre column was also the densest part
of the core (59 to 70%), and its own cells took the met2 tracks that about 650
nets needed to pass rows 3 and 4.

This run (RTL of commit 9f37777, 41,219 cells) tried to give the centre
column's tracks to those nets: a soft blockage held the column to 40% and the
port-0 limits were removed, so the logic moved into the horizontal channels.
A second placement added routability-driven global placement. Both were global
routed as in run 03.

============================ ======== ======= ========= ========================
Placement                    WNS (ns) TNS     Overflow  met2 use (derated)
============================ ======== ======= ========= ========================
run 03 floorplan (trial)     n/a      n/a     91,850    118%
centre column at 40%         -1.36    -1.76   112,312   127%
same, routability-driven     -1.61    -5.32   110,694   128%
============================ ======== ======= ========= ========================

Both were worse. The channels rose to 67 to 77% and their local wiring took
more met2 than the centre column gave back, and the routability mode's
estimate (1.17 at its best) inflated cells without moving the nets that cross
macros. The west strip (18 um) held logic at 83%, whose wires could leave only
along the strip or over the macros. The worst path of run 04 was the register
read through the pedestal multiplexer (-1.36 ns), since the pedestal flops now
lay spread over the channels::

    u_reg_bridge.access_addr_q[0] -> (address fanout, 5.4 ns) -> mux2_1 -> a222oi_1
      -> (wire, 2.5 ns) -> ... -> u_reg_bridge.read_data_q[0]   slack -1.355 (VIOLATED)

Changes that followed: the register file is read in two stages (commit
a5926e2), the centre-column blockage was dropped, and the macro columns were
moved flush with the core's sides so that no strip of logic is shut in behind
them (run 05).
