Lecce-PRU integration notes
===========================

These notes are for the chip integrator. The ports, registers and the
behaviour at each port are given in the Lecce-PRU interface document. The
hand-off views (GDS, LEF abstract, Liberty at the slow and fast corners,
netlist, SPEF, and the SDC of each mode) are built by ``make handoff`` into
``build/handoff`` and ``build/final``. The views of run 32 come from a
floorplan that does not yet route clean (see the README), so they serve
floorplanning and early timing only. The block is
2,267.80 x 1,512.32 um, a core of 2,253.08 x 1,496.00 um with a margin of
7.36 um on the west and east and 8.16 um on the south and north. The pins
are fixed by the floorplan:

=================================== ======= ======= =========================================
Pins                                Edge    Layer   Position
=================================== ======= ======= =========================================
``tb_*``, ``clk_sample``,           west    met3    beside the input pocket at the west end of
``rst_sample_n``                                    the middle macro row
``res_*``                           east    met3    beside the lower channel
``rp_*``, ``clk_reg``,              south   met2    below the 174 um gap of the south macro row
``rst_reg_n``, ``rst_core_n``,
``scan_*``
``clk_core``, ``clk_reg``           south   met4    below the same gap, midway between
                                                    reserved tracks
=================================== ======= ======= =========================================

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

Scan
----

In scan test, drive the shift clock (25 MHz) on all three clock pins, hold
``scan_mode`` at 1 and ``scan_en`` at 1 during shift. The block has 8 chains
from ``scan_in[i]`` to ``scan_out[i]``, of 1,283 or 1,284 flops each (run 32), with a
lock-up latch where a chain changes clock domain. In functional use hold both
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

The power grid uses met4 and met5, and signals stay on met1 to met4. The
block will be fed from the chip's ring at the ends of its met5 straps on the
west and east edges. Allow 5 mW for each SRAM macro.
