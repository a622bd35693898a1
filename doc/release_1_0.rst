Lecce-PRU release 1.0
=====================

Release 1.0 is the Lecce-PRU block at commit bac0e9b, built by run 35:
``make signoff THREADS=11 SIGNOFF_CORES=11`` from a clean clone into an
empty build folder, 3 hours 44 minutes on 11 threads. The block is the
three-lane pulse reconstruction unit with eight 512x32 SRAMs, 41,315 cells
after synthesis, in a 2,267.80 x 1,512.32 um die of sky130hd.

**Release 1.0 is not signed off.** The sign-off verdict is SIGNOFF OPEN: 22
checks pass, and routing, antenna, drc, lvs, slack, clocks and electrical
are open. The eight-macro floorplan does not route clean on met1 to met4
within the specification's outline, and the route's misses carry DRC, LVS,
antennas, setup at ss and part of the electrical misses with them. Run 35's
database is the best routed one of the project, so the release goes out
from it. Use its views for floorplanning and early timing of the chip, not
for tape-out.

Targets and results
-------------------

Every figure is from run 35.

==================================== ============================ =====================================================
Target                               Specification                Result
==================================== ============================ =====================================================
Event time, three lanes              at most 88 core cycles       88.00 cycles (trigger rate capped near 852 kHz)
Core clock                           75 MHz at ss, 1.60 V, 100 C  setup -2.598 ns at ss on 13 of 21,135 endpoints,
                                                                  +4.62 ns at tt, +5.27 ns at ff (SRAM paths at
                                                                  ss and ff are estimates)
Hold                                 met at every corner          met in both modes, worst +0.039 ns at ff (SRAM
                                                                  paths are estimates)
Outline                              1.5:1 at 45%, at most        2,267.80 x 1,512.32 um, 3,429,639 um2,
                                     3,430,000 um2                44.96% starting utilization
Routing                              clean                        19,534 router violations, 25,287 shorts, 0 open
                                                                  nets; first global route 29,550 overflow
DRC, LVS, antennas                   clean                        30,342 deck violations, 1,359 LVS shorts and
                                                                  49,290 wires on an SRAM's inner met1, 154 nets
Static IR drop                       2% per rail                  6.63 mV (0.37%)
Core-domain skew                     0.6 ns                       0.527 ns at ss, 0.201 ns at ff
Idle standard-cell power             at most 15% of full load     9.49% (4.78 mW against 50.36 mW, an estimate)
Clock-pin slew (sign-off)            150 ps at tt                 218.0 ps at 8 of 10,269 pins
Slew and capacitance                 Liberty and constraints      2,224 slew and 5 capacitance pins over at ss
Manufacturability rule check         zero in each count           trunk rule not shown: the count of 0 segments
                                                                  off met3/met4 leaves out the clock nets that
                                                                  drove both clock gates and flops, such as the
                                                                  four level-2 nets of the core tree (run 36);
                                                                  padded neighbours 0, reserved-track shapes 330
Scan                                 8 balanced chains            1,283 or 1,284 flops each, shift simulation
                                                                  passes on 8 of 8
No control output unknown            none                         0 of 1,200 checks unknown
Testbench, coverage, mutants         all pass                     12 of 12 runs, 99.88% lines, 99.65% branches,
                                                                  29 of 30 and 19 of 20 mutants
==================================== ============================ =====================================================

Views
-----

``make handoff`` writes the views into ``build/handoff``, and ``make
check-views`` checked each of them in run 35 (see the integration notes,
Views and their checks). Their SHA-256 sums:

================================================================ ================================
SHA-256                                                          View
================================================================ ================================
5199b0ca38463be7c930273f061f47a4fa453985b95e78fcbcc6a08bfaa2a348 ``lecce_pru.gds``
69305eefdbd6fe4efce5e16e5c3f9a90b7fe00ad421899def071ee35cf94bb1e ``lecce_pru.lef``
b5d54ffdc94620ddc69e316a7a559c0d0bbc273f9001c6aab7f2d9ecac54629f ``lecce_pru.v``
1e40fbc8fd35acfc992d2a57ddb5398c459ac0eb63cfb4c6935e9f5cabae9a0f ``lecce_pru_pwr.v``
3d53f94adf3f80a3252abadf04aae0af461b6f62416db00443fb3a2ea2301dcf ``lecce_pru_ss_100C_1v60.lib``
52eb18a4d3224180e0069117e9ebf5af5e0c609276a439f3632bf9caf3d82940 ``lecce_pru_ff_n40C_1v95.lib``
5d634253c4220d90e25090fda4e14ae376969666a982c4b96159149841c7a0a4 ``lecce_pru_ss_100C_1v60.spef``
2a9096bd18ef86df3eccf15743e8119bbcdd6a31fd08d2c034251d122b880cc5 ``lecce_pru_ff_n40C_1v95.spef``
30aa3181db1e72a82f112e2da4049c62e589472d72a25b073d9ed21173882b10 ``lecce_pru_func.sdc``
10b855b794bb33e4268a61ed10e83117540cf111ccd5481d9242fd4d80715114 ``lecce_pru_shift.sdc``
5fdc862fbcb60b56c3b925e7c9ee9676d273d7e48c10c40bff375a9c82a171d5 ``lecce_pru_rule_check.log``
================================================================ ================================

The GDS holds one top cell with the SRAM layouts merged and a boundary
equal to the die. The LEF abstract keeps the 33 reserved met4 tracks that
run clear through the block open. The Liberty models came within 0.013 ns
of the flat block's port slacks without derates and carry no OCV, so the
chip must keep the margin that the integration notes give. The sums hold
for a build of commit bac0e9b on this machine's tools at 11 threads,
because the routing stage repeats exactly only at one thread count.

Open items
----------

* Routing, DRC, LVS and antennas. The specification's outline is too small
  for this netlist: the demand of the first global route is 56% of the
  usable track in the free area, and most overflow lies in the lower
  channel and over the SRAMs beside it. The same netlist overflows by
  2,332 with 15% more die area and by 328 with 25% more (run 37). A clean
  route needs either that area or more than a fifth less wire, for example
  a narrower port-0 write bus of the register bridge.
* Setup at ss, -2.598 ns on the lane-to-formatter paths. They met on the
  global route (+0.570 ns) and the detailed router's detours made the miss.
* Clock-pin slew, 218.0 ps at tt on 8 pins, on clock nets that the tree
  builder leaves wide. The flow after this release splits those nets at
  the tree stage (run 36), which the release does not contain.
* Electrical, 2,224 slew pins at ss, on the congested route's detours. The
  SRAM address and mask pins carry a 0.04 ns limit that the fastest cell of
  the library meets only into the pin alone with an ideal input edge.
* Reserved tracks, 330 met4 access stubs of SRAM pins on reserved tracks
  outside the footprints. The kit's SRAMs close every reserved track inside
  their footprints, so only 33 of the 617 tracks run clear.

The SRAMs have a typical timing view only, so power, IR drop and the idle
ratio are estimates, and so are the setup and hold figures of every path that
starts or ends at an SRAM at ss and ff, and the Liberty views at ss and ff
wherever a port's path passes an SRAM. In this release the constraints derate
the SRAM's delays by 10% but not its setup and hold checks, which stay
typical.
