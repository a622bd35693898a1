Lecce-PRU integration notes
===========================

These notes are for the chip integrator. The ports, registers and the
behaviour at each port are given in the Lecce-PRU interface document. The
hand-off views (GDS, LEF abstract, Liberty at the slow and fast corners,
netlist, SPEF, and the SDC of each mode) are built by ``make handoff`` into
``build/handoff`` and ``build/final``. The views of run 14b come from a first
routing pass of a floorplan that cannot be routed clean (see the README and
design review row U1), so they serve floorplanning and early timing only. A
routable plan with eight macros would change the outline to a flat core of
about 2.25 x 1.50 mm. The outline and the
pins are fixed by the floorplan: the block is 1,638.52 x 2,450.72 um, with
the trigger link on the west edge near the north corner, the result link on
the east edge near the middle, and the register port, clocks and scan on the
south edge. The sections below say what the chip must provide.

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

Scan
----

In scan test, drive the shift clock (25 MHz) on all three clock pins, hold
``scan_mode`` at 1 and ``scan_en`` at 1 during shift. The block has 8 chains
from ``scan_in[i]`` to ``scan_out[i]``, of 1,319 or 1,320 flops each, with a
lock-up latch where a chain changes clock domain. In functional use hold both
scan controls at 0, and ``scan_out`` is then 0. The SRAMs are not protected
during shift, so their contents are lost after a scan test.

Reserved met4 tracks
--------------------

Every fourth met4 track (x = 0.46 + 3.68 k um from the block origin) is
reserved for the chip's bias and trigger-sum routes. The floorplan keeps the
block's met4 straps and pins at least 0.45 um from each reserved centre line
and blocks each reserved track for the router, except inside the SRAM
footprints, whose own obstructions cover met1 to met4. The first-pass route
does not yet keep clear: 600 of its met4 shapes come within 0.45 um of a
reserved track outside the SRAMs (run 14b, listed as a miss). Routes of the chip
can therefore cross the block only on the reserved tracks that lie in channels
and strips between the macros. This falls short of the requirement, which
reserves every fourth track across the whole block, because the kit's SRAMs
obstruct met4 over their whole footprint. The tracks that run clear from the
south edge to the north edge are the 68 in the centre column, from
x = 693.65 um to x = 944.79 um of the block. The slivers of about 3 um beside
the two macro columns hold no reserved track.

Power
-----

The power grid uses met4 and met5, and signals stay on met1 to met4. The
block will be fed from the chip's ring at the ends of its met5 straps on the
west and east edges. Allow 5 mW for each SRAM macro.
