Run 02: placement trial of the eight-macro plan
===============================================

The floorplan, power-grid and placement scripts were written for the plan's
three rows of three macros and tried on the four-lane netlist
(``make place LANES=4``, 51,444 cells, 0.504 mm2), because the three-lane
design has twelve macros and ``flow/floorplan.tcl`` stops on it::

    floorplan: the macro arrangement holds 8 instances of
    sky130_sram_2kbyte_1rw1r_32x512_8 (LANES = 4), the netlist has 12

The trial is not a layout of the design. It shows what the plan's outline
does with a netlist of this size, which the new plan must take into account.

.. image:: r02_place_trial.png
   :width: 600

Floorplan and grid
------------------

The core is 2,256.76 x 1,504.16 um (1.5003:1) at 45.04% starting utilization.
The north and south strips are 34.92 and 31.50 um, channels A and B 94.06 um,
the vertical channels 80.04 um and the input pocket 179.86 um. Each macro row's
top edge sits 0.8 um above a multiple of 6.9 um. Met4 straps are 1.6 um wide
at a 29.44 um pitch, centred midway between reserved tracks, and 2,103 met4
obstructions close the reserved tracks outside the SRAM footprints.
``check_power_grid`` passes on both nets, and the floorplan check passes all
80 items. An estimate of static IR drop (slow Liberty at default activity,
5 mW per SRAM, fed at the west and east strap ends) gave 7.3 mV on VPWR and
6.4 mV on VGND (0.46%).

Placement
---------

After scan replacement (11,763 scan flops), taps, repair and padding, the
cells fill 62% of the core less the macros, about 72% of the usable rows.

=================== ========
Region              Density
=================== ========
channels A and B    71 to 79%
centre slot         76%
input pocket        72%
vertical channels   57 to 67%
east strip          60%
north, south strip  22%, 36%
=================== ========

Worst setup at ss with ideal clocks was -3.45 ns (TNS -29.9 ns), all on
``clk_core``. The worst path is a register-port read of coefficient bank 3 on
port 0 (``dout0``) to ``u_reg_bridge.read_data_q``, a half-cycle path across
about 2 mm. A quick global route of an earlier placement (before the lane rework)
reported 50,099 overflow at the platform's layer adjustments (66,563 at
tighter ones), with met2 at 88% and most of the overflow over the macros and
in the channel mouths. Its clock nets were not yet built.

Findings for the new plan
-------------------------

* At 45% starting utilization, scan flops, taps, halos and repair buffers
  bring the rows to about 72%, which does not route on met1 to met4. The new
  outline needs more room in the channels.
* Bank read data on port 0 needs a capture register beside each bank before
  it travels to the register bridge. The register bridge now captures each
  bank's port-0 data in its own 32 flops at the edge after the macro's output
  and selects it one cycle later, which adds one core cycle to a bank read and
  leaves the half cycle to a path of one bank's length. Its placed timing is
  still to be seen on the new floorplan.
* The runtimes were 7 s for the floorplan, 7 s for the grid and 9 min 18 s
  for placement, with 0.93 GB peak memory.

Not run: clock trees, detailed routing, the rule check and sign-off.
