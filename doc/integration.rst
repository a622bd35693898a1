Lecce-PRU integration notes
===========================

These notes are for the chip integrator. The ports, registers and the
behaviour at each port are given in the Lecce-PRU interface document. The
hand-off views (GDS, LEF abstract, Liberty at the slow and fast corners,
netlists, SPEF, and the SDC of each mode) are built by ``make handoff`` into
``build/handoff`` and checked by ``make check-views`` (see Views and their
checks). The views of release 1.0 come from run 35 (``make signoff`` of
commit bac0e9b), whose route is not clean (see the README and the release
note for 1.0), so they serve floorplanning and early timing only. The block is 2,267.80 x 1,512.32 um, a core of 2,253.08 x 1,496.00 um
with a margin of 7.36 um on the west and east and 8.16 um on the south and
north. The floorplan fixes the pins. The positions are the pin centres along their edge, measured from the die's
south-west corner (y on the west and east edges, x on the south edge).
Buses run in bit order from the first position to the last.

==================== ===== ======== ====== ===== ========================
Pins                 Dir   Edge     Layer  Count Position (um)
==================== ===== ======== ====== ===== ========================
``tb_ready``         out   west     met3   1     705.50
``tb_valid``         in    west     met3   1     706.86
``tb_data``          in    west     met3   106   708.22 to 853.74
``rst_sample_n``     in    west     met3   1     777.58
``clk_sample``       in    west     met3   1     778.94
``res_data``         out   east     met3   64    491.98 to 534.82
``res_valid``        out   east     met3   1     535.50
``res_ready``        in    east     met3   1     536.18
``rp_ack``           out   south    met2   1     1,434.51
``rp_rdata``         out   south    met2   32    1,435.43 to 1,463.95
``clk_reg``          in    south    met4   1     1,466.94
``rst_reg_n``        in    south    met2   1     1,469.93
``rp_req``           in    south    met2   1     1,471.77
``rp_write``         in    south    met2   1     1,472.69
``rp_addr``          in    south    met2   14    1,473.61 to 1,485.57
``rp_wdata``         in    south    met2   32    1,486.49 to 1,515.01
``clk_core``         in    south    met4   1     1,525.82
``rst_core_n``       in    south    met2   1     1,528.81
``scan_mode``        in    south    met2   1     1,532.03
``scan_en``          in    south    met2   1     1,532.95
``scan_in``          in    south    met2   8     1,533.87 to 1,540.31
``scan_out``         out   south    met2   8     1,541.23 to 1,547.67
==================== ===== ======== ====== ===== ========================

The trigger-link pins sit beside the input pocket at the west end of the
middle macro row, the result pins beside the lower channel, and the south
pins below the 174 um gap of the south row. The clock pins on the south
edge are on met4 tracks midway between reserved tracks. The supply pins
are on met5 at the west and east ends of the straps (see Power).

The sections below say what the chip must provide.

Clocks and resets
-----------------

Drive ``clk_core`` at 75 MHz, ``clk_sample`` at 40 MHz and ``clk_reg`` at
10 MHz. The three clocks are asynchronous and the block synchronises every
crossing, so no phase relation is needed. Hold each reset low for at least its
minimum length from the interface document (200 ns for ``rst_sample_n``,
800 ns for ``rst_core_n`` and ``rst_reg_n``) while the clocks run. A reset
released while its clock is stopped takes effect on the second edge after the
clock starts. A reset asserted before the first clock edge must be repeated
once the clocks run, because the registers behind closed clock gates see no
edge until then.

Port budgets
------------

================= ============== =====================================
Interface         Budget         Note
================= ============== =====================================
``tb_*``          10 ns in, out  adjacent trigger buffer on ``clk_sample``
``res_*``         6.0 ns in, out serializer across the die on ``clk_core``
``rp_*``          45 ns in, out  register master on ``clk_reg``
================= ============== =====================================

The budgets count from the mean clock arrival at the block's registers, so the
chip must balance its own tree to the block's clock latency at each port.
In run 35 the mean arrivals from the clock pins were:

============== ======== ======== ========
Clock          ss       tt       ff
============== ======== ======== ========
``clk_core``   5.84 ns  3.22 ns  2.08 ns
``clk_sample`` 5.66 ns  3.20 ns  2.12 ns
``clk_reg``    5.56 ns  3.19 ns  2.12 ns
============== ======== ======== ========

Scan
----

In scan test, drive the shift clock (25 MHz) on all three clock pins, hold
``scan_mode`` at 1 and ``scan_en`` at 1 during shift. The block has 8 chains
from ``scan_in[i]`` to ``scan_out[i]``, of 1,283 or 1,284 flops each
(10,267 in all, run 35), with a lock-up latch where a chain changes clock
domain (two in all). In functional use hold both
scan controls at 0, and ``scan_out`` is then 0. Both ports of every SRAM are
held deselected while ``scan_en`` is 1, so shifting leaves the banks as they
were. Capture cycles can read and write the banks.

Reserved met4 tracks
--------------------

Every fourth met4 track (x = 0.46 + 3.68 k um from the block origin) is
reserved for the chip's bias and trigger-sum routes. The floorplan keeps the
block's met4 straps and pins at least 0.45 um from each reserved centre line
and blocks each reserved track for the router, except inside the SRAM
footprints, whose own obstructions cover met1 to met4. Routes of the chip can
therefore cross the block only on the reserved tracks that miss every macro.
This falls short of the requirement, which reserves every fourth track across
the whole block, because the kit's SRAMs obstruct met4 over their whole
footprint. Of the 617 reserved tracks, 33 run clear from the south edge to
the north edge:

* 27 between x = 1,476.14 and 1,571.82 um, where the east gap of the north
  row, the centre and the wide gap of the south row line up,
* 3 at the west edge (x = 0.46 to 7.82 um) and 3 at the east edge
  (x = 2,259.98 to 2,267.34 um), in the margin and the slivers beside the
  outer macros.

The rule check of the final database counts the block's met4 shapes near
reserved tracks outside the SRAM footprints (see the README for the figure
of run 16).

Power
-----

The power grid uses met4 and met5, and signals stay on met1 to met4. Feed
the block from the chip's ring at the ends of its met5 straps on the west
and east edges, where the supply pins are. On the sustained workload run 35
drew 122.1 mW (73.4 mW in the eight SRAMs, counted at 5 mW each at the
default activity), about 76 mA at 1.60 V. The block's own grid dropped
6.63 mV (0.37%) on each rail from those pins. Of the 2% limit, 0.5% (8 mV)
is the block's share, and the chip's grid up to the block's pins must keep
within the other 1.5% (24 mV), since the two drops add.

Views and their checks
----------------------

``make handoff`` writes every view from the final database into
``build/handoff``, each in an OpenROAD session of its own corner or mode, and
``make check-views`` checks them against that database. ``make signoff``
runs the view checks among the project's own checks. Each check prints its
progress and ends with one line, ``check_views: <view> PASS`` or ``FAIL``
with its figures. A missing file or tool, or a check that stops before that
line, counts as a failure.

================== ================================ ==========================================
View               File                             Check
================== ================================ ==========================================
GDS                ``lecce_pru.gds``                one top cell ``lecce_pru``, its bounding box
                                                    equal to the die, the 8 SRAM instances with
                                                    the names, origins and orientations of the
                                                    database, and its met4 inside the abstract's
LEF abstract       ``lecce_pru.lef``                every pin with its direction, layer, edge
                                                    and shapes, the block's met4 covered, and
                                                    the clear reserved tracks open
Netlists           ``lecce_pru.v``,                 none of their own (the SPEF check reads
                   ``lecce_pru_pwr.v``              ``lecce_pru.v``)
Liberty            ``lecce_pru_ss_100C_1v60.lib``,  the model in a wrapper against the flat block,
                   ``lecce_pru_ff_n40C_1v95.lib``   per port group
SPEF               ``lecce_pru_ss_100C_1v60.spef``, every net of the netlist in the SPEF and no
                   ``lecce_pru_ff_n40C_1v95.spef``  other
SDC                ``lecce_pru_func.sdc``,          read by the Liberty check
                   ``lecce_pru_shift.sdc``
Rule-check report  ``lecce_pru_rule_check.log``     none, its verdict is judged by ``make signoff``
================== ================================ ==========================================

The GDS is the stream of the final database with the kit's cell and SRAM
layouts merged in. Its boundary and the SRAM origins must match the database
within 0.5 nm, and the SRAM layout must have the size of its abstract. The
GDS check also holds the stream's met4 outside the SRAM layouts, with the
SRAM footprints, to the abstract's met4 obstruction and pins, so that the
abstract is checked against the layout as well as against the database.

The abstract obstructs met1 to met3 and met5 over the whole block. Its met4
obstruction is the block's own met4 (signal wires, vias, straps and pins)
merged with the SRAM footprints, so every reserved track that the block
keeps clear stays open from the south edge to the north edge. The supply
pins are on met5 at the west and east ends of the straps. The check finds
the clear tracks again in the database, where a reserved track is clear
when no SRAM footprint and no met4 shape of the block comes within 0.45 um
of its centre line over the die's height, and compares them with the list
under Reserved met4 tracks. In the abstract, no obstruction or pin shape on
met4 may come within 0.45 um of a clear track's centre line. Every pin shape
of the database must be in the abstract within 0.005 um, on the same layer
and edge, and the abstract must stay under 5 MB and be read by OpenROAD's
LEF reader.

The Liberty check builds a wrapper with exactly the block's ports and one
instance of the model and times it in OpenSTA with the hand-off's functional
constraints. It compares the worst setup and hold slack of the paths from
and to the ``tb_*``, ``res_*`` and ``rp_*`` ports with the flat block, timed
with the final netlist, the SPEF and the cell Liberty of the same corner and
the SRAM Liberty. Because the budgets count from a clock pin inside the
block, which the model does not have, the wrapper's budgets count from the
clock port, with that pin's clock arrival in the flat block (late for setup,
early for hold) added to each input delay and taken from each output delay.
You must do the same at the top level. Both timings are made without the
constraints' 5% derates, because ``write_timing_model`` leaves them out of
the models, and a derate set on a model changes its delay arcs but not its
setup and hold arcs. The tolerance is 0.05 ns. The model's check arcs are
scalars written with an ideal input transition, while the flat block sees
the driving cell's transition at its first stage. Without the derates, run
32's models came within 0.017 ns of the flat block at both corners, and
those of release 1.0 (run 35) within 0.013 ns.

The SRAMs have a typical timing view only, which the flow reads at both
corners. The constraints derate the SRAM's delays and setup checks by 10%,
and its hold checks stay typical. Every setup and hold figure at ss and ff
of a path that starts or ends at an SRAM is therefore an estimate, and so
are the Liberty models at ss and ff wherever a port's path passes an SRAM.

Note that the models carry no OCV. With the derates, the flat block of run
32 had up to 0.48 ns less slack at the ports than the models at ss and
0.17 ns less at ff, so you must keep that much margin on the port paths
when you time the chip with the models.

The SPEF check reads the SPEF's name map and fails on any net of the netlist
that the SPEF leaves out and on any SPEF net that the netlist does not have.
A net on a single cell pin and no port, such as an unused ``dout0`` pin of
an SRAM or a cell output without a load, has no interconnect and no SPEF
entry. The check counts those apart (1,121 nets in run 32) and fails on
every other missing net.

Open items
----------

The block is not signed off. Run 35's sign-off left these open, and each
stands in the pending list with its figure:

* Routing: the first global route after the trees overflows by 29,550, and
  sign-off counts 19,534 router violations and 25,287 shorts. The same
  netlist overflows by 2,332 on an outline 15% larger and by 328 on one 25%
  larger (run 37), so the specification's outline is too small for a clean
  route with this netlist.
* DRC, LVS and antennas: 30,342 deck violations, 1,359 LVS shorts, 49,290
  wires touching an SRAM's inner met1 and 154 antenna nets, all from the
  congested route.
* Setup: -2.598 ns at ss on 13 endpoints, from a lane's result queue to the
  output formatter's word register. Hold is met in both modes at every
  corner.
* Clock-pin slew: 218.0 ps at tt on 8 pins against 150 ps.
* Electrical: 2,224 pins over the slew limit and 5 over the capacitance
  limit at ss.
* Reserved tracks: 330 met4 access stubs of SRAM pins lie on reserved tracks
  outside the footprints, besides the tracks that the footprints close.

Run 38, the latest ``make signoff`` of the main line after release 1.0,
meets the clock-pin slew (147.2 ps at tt) and has setup -1.728 ns at ss.
Its route and DRC stay open with figures of the same order, and the README
gives them. Its views are not a release.

The antennas of the released GDS are open beyond the sign-off count above.
``check_antennas`` sees an SRAM only through its LEF and a net only through
its own wires, and the project's GDS antenna check (``make antenna-gds``),
which reads the stream with every cell's and SRAM's layout, finds islands
over a ratio that it misses. On run 39's routed database, with two rounds
of antenna repair on the detailed route that release 1.0 does not have, it
counts 34, 27 of them met3 on clock trunk nets at a buffer's or clock
gate's input. The chip's own antenna check of the merged GDS should expect
them.
