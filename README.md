# Lecce-PRU

Lecce-PRU is the dual-gain saturation recovery and pulse reconstruction unit
of a liquid-argon calorimeter readout ASIC. It takes one 106-bit cell record
per 40 MHz cycle from the trigger buffer, flags high-gain clipping and picks
the gain, queues the records in a two-SRAM derandomizer, and runs a two-pass
amplitude and time optimal filter with bin reselection and a quality figure on
its filter lanes at 75 MHz. One 64-bit result word per cell leaves on the
result link, and a 10 MHz request/acknowledge register port loads the
coefficient and shape banks. The block serves the chip's 32 cells and is built
flat in sky130hd with our own Yosys and OpenROAD Tcl flow.

**Status: not signed off; placed, not yet routable.** The first synthesis set
the lane count to three (run 01), so the plan was made again for ten SRAM
macros: an upright 1.5:1 core with two flush columns of five macros, shape
banks split by tap pair, and an 88-cycle event that misses the 64-cycle
requirement. The new plan was reviewed (design review rows T1 to T17). The
block is placed with its scan chains and clock trees and meets timing with
estimated wires (runs 05 and 07), but the global route still overflows, so
the design is not routable as placed and no clean routing, GDS or full
sign-off exists.

<img src="runs/r05_placement.png" alt="Placement of run 05" width="300">

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Cells, nearest 40,000 decides the lane count | about 40,000 | 46,137 cells with three lanes (58,311 with four) at the first synthesis; 41,542 now | run 01, commit 1bd7e3f; run 05, commit a5926e2 |
| Event time | at most 64 core cycles | 88.00 cycles (missed, three lanes) | `make bench`, commit d45c9b3 |
| Core clock | 75 MHz at ss, 1.60 V, 100 C | after the clock trees, estimated wires: setup WNS +0.24 ns, TNS 0; hold +0.34 ns (ss) and +0.09 ns (ff), shift hold +0.23 and +0.10 ns; not routed | run 07 |
| Outline and utilization | 1.5:1 at 45% | 1,623.80 x 2,434.40 um (1.499 upright) at 45.00% | run 05 |
| Routing | no overflow, no DRC | global route overflow 77,028 after placement and 99,903 after the trees; not routable as placed, no detailed route | runs 05 and 08 |
| Static IR drop | 2% per rail | estimate at placement 4.2 mV (0.26%), default activity | run 05 |
| Core-domain skew | 0.6 ns | 0.321 ns (ss), 0.208 ns (ff), own script over flop and SRAM clock pins | run 07, `make skew` |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Manufacturability rule check | zero in each count | padded neighbours 0 of 2,947 (run 05 placement); trunk and reserved-track counts need a routed database; pin-access trial of two SRAMs: 128 met4 shapes on reserved tracks | `make rule-check`, run 06 |
| Scan | 8 balanced chains | 8 chains of 1,319 or 1,320 flops, 2 lock-up latches; shift simulation 8 of 8 chains pass on the placed netlist | run 05, `make scan-shift-place` |
| No control output unknown after reset (Icarus, four-state) | none unknown | 0 of 1,200 checks unknown | `make fourstate` |
| Testbench on RTL | all runs pass | 12 of 12 runs pass | `make bench`, commit d45c9b3 |
| Gate-level simulation, synthesised netlist | every run, random starts and all ones | every run passes on 41,542 cells; the final-netlist part has no netlist yet | `signoff run --only gatesim,size`, commit 9a224ed |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | `make bench`, commit d45c9b3 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 20 of 20 | `make bench`, commit d45c9b3 |

The reserved met4 tracks fall short of the requirement: the SRAMs' own met4
obstructions close every reserved track inside their footprints, so of the
445 reserved tracks across the block only those in the 251 um centre column
(68) run clear from the south edge to the north edge. The block's own shapes
keep off every reserved track outside the SRAM footprints (floorplan check).

Open items and their figures are listed in `signoff/pending`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `lecce_pru` |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | tightened technology setup, synthesis, floorplan, power grid, placement, scan stitching and back-end scripts |
| `scripts/` | checks and report helpers used by the Makefile |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | interface specification, plan, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off.
It also uses Yosys (with `read_slang` built in), OpenROAD and OpenSTA,
Verilator, Icarus Verilog and KLayout, the sky130A PDK at `$PDK_ROOT` and the
OpenROAD platform files at `$FLOW_HOME/platforms/sky130hd`, read where they
lie. Only the verdict SIGNOFF PASS of `signoff` counts as signed off.

## Building and testing

The test command is:

    make -j3 ci

It lints the RTL for both lane counts, runs a four-state Icarus simulation in
which no control output may be unknown after reset, runs `signoff` on the
lock, the design description, the testbench, coverage and the mutants,
synthesises the block, holds the constraints to the synthesised netlist and
runs `signoff run --early` on it. Beside the bench it runs the flow through
placement (floorplan, power grid, global placement, scan stitching, repair and
legalisation), holds both modes' constraints, the macros and the supplies to
the placed database, checks the floorplan and scan targets, runs
`signoff run --early` on the placed database and flushes every scan chain of
the placed netlist. It takes about 25 minutes. Other targets:

| Target | Result |
|---|---|
| `make tech` | tightened technology setup in `build/tech` |
| `make synth` | synthesised netlist and cell report in `build/synth` |
| `make count` | cell counts for three and four lanes |
| `make place` | floorplan, power grid and placement with scan chains, through `build/place/3_place.odb` |
| `make lint` | Verilator lint for both lane counts |
| `make fourstate` | four-state reset check in Icarus |
| `make bench` | `signoff` lock, design, bench, coverage and mutant checks |
| `make early`, `make early-place` | `signoff run --early` on the synthesised netlist or the placed database |
| `make check-synth`, `make ci-flow` | constraints on the synthesised netlist; constraints, macros, supplies, floorplan and scan on the placed database |
| `make scan-shift-place`, `make scan-shift` | scan shift simulation of the placed or the final netlist |
| `make cts`, `make skew` | clock trees with repair in both modes, and the own core-domain skew check |
| `make route`, `make final`, `make handoff` | routing, final database and stream, hand-off views; `ROUTE_FIRST_PASS=1` carries a congested design through for first figures |
| `make rule-check` | own manufacturability rule check (trunk layers, padded neighbours, reserved tracks) on the final database |

`build/` is a working folder that `make` fills from committed files alone.
