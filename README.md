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

**Status: not signed off; the ten-macro floorplan cannot be routed.**
The first synthesis set the lane count to three (run 01), so the plan was made
again for ten SRAM macros: an upright 1.5:1 core with two flush columns of
five macros, shape banks split by tap pair, and an 88-cycle event that misses
the 64-cycle requirement. The new plan was reviewed (design review rows T1 to
T17). Every macro row leaves 257.6 um of free width, about 550 vertical wires,
while 600 to 680 nets must cross three of the rows (run 11, `make row-
crossings`). The global route therefore overflows by 64,000 to 111,000 after
placement and by 99,000 to 130,000 after the trees in every attempt (runs 09
to 14), and only a first routing pass reaches the GDS. Three well-founded
attempts have missed routing, so it stays listed in `signoff/pending`, and the
hand-off views come from the first-pass database. A plan with eight macros
(each coefficient macro holding one tap of every cell, a flat core with three
columns of three macros less the middle one) halved the overflow in a trial
and is design review row U1. `make signoff` runs end to end from a clean
checkout (run 14b, 104 minutes on 12 threads), and its verdict is SIGNOFF
FAIL. The clock trunk is routed alone on met3 and met4 before the signals
and stays there on the final database (run 14b).

<img src="runs/r14_layout.png" alt="Layout of run 14b" width="300">

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Cells, nearest 40,000 decides the lane count | about 40,000 | 46,137 cells with three lanes (58,311 with four) at the first synthesis; 41,542 now | run 01, commit 1bd7e3f; run 05, commit a5926e2 |
| Event time | at most 64 core cycles | 88.00 cycles (missed, three lanes) | `make bench`, commit 67b7d92 |
| Core clock | 75 MHz at ss, 1.60 V, 100 C | with extracted parasitics of the first-pass route, no repair after routing: setup WNS -12.29 ns (58 endpoints, lane 2 quality unit, one-drive cells on detoured wires), hold -0.021 ns (ff) and -0.009 ns (tt), met at ss; after the trees with estimated wires setup was +0.78 ns and hold met (run 10) | run 14b (`signoff`) |
| Outline and utilization | 1.5:1 at 45% | 1,623.80 x 2,434.40 um (1.499 upright), 45.00% starting and 59.23% final | run 14b, `make utilization` |
| Routing | no overflow, no violations | not routable with ten macros (run 11): global route overflow 127,646 after the trees; one detailed-routing iteration left 42,450 violations in the router's report and 0 unrouted nets; sign-off counts 30,046 router violations, 106,730 shorts, 86,351 DRC violations, 1,230 LVS shorts and 722 antenna nets | run 14b |
| Static IR drop | 2% per rail | 3.96 mV (0.220%) at 143.1 mW of workload power | run 14b (`signoff`) |
| Core-domain skew | 0.6 ns | 0.985 ns (ss) with extracted parasitics of the first-pass route (missed); 0.317 and 0.166 ns after the trees with estimated wires (run 10) | run 14b, `make skew-final` |
| Idle standard-cell power | at most 15% of full load | 9.14% (4.83 mW idle against 52.88 mW on the workload, standard cells, typical Liberty, slow-corner extraction of the first-pass route) | run 14b, `make idle-power` |
| Manufacturability rule check | zero in each count | trunk segments off met3/met4: 0 in 2,094 trunk nets (7,016 in run 12a, whose flow routed the trunk among the signals); padded cells with a neighbour within one site: 0 of 3,461; met4 shapes within 0.45 um of a reserved track outside the SRAMs: 600 (missed) | run 14b, `make rule-check` |
| Scan | 8 balanced chains | 8 chains of 1,319 or 1,320 flops, 2 lock-up latches; shift simulation 8 of 8 chains pass on the final netlist | run 14b, `make scan-shift` |
| No control output unknown after reset (Icarus, four-state) | none unknown | 0 of 1,200 checks unknown | `make fourstate`, run 14b |
| Testbench on RTL | all runs pass | 12 of 12 runs pass | `make bench`, commit 67b7d92 |
| Gate-level simulation | every run, random starts and all ones | 24 of 24 items pass on the synthesised and the final netlist | run 14b (`signoff`) |
| Equivalence | final netlist equal to the synthesised one and the RTL | pass (scan held off) | run 14b (`signoff`) |
| Coverage (in CI) | 90% of lines and branches | 99.88% of lines, 99.64% of branches | `make bench`, commit 67b7d92 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 20 of 20 | `make bench`, commit 67b7d92 |

The sign-off verdict of run 14b and every miss, with its figure, are in
`signoff/pending` and `runs/signoff.csv`. Run 10's record gives the worst
paths of each mode and corner of the first full pass, and run 14b's the
worst setup and hold paths of the landing flow.

The reserved met4 tracks fall short of the requirement: the SRAMs' own met4
obstructions close every reserved track inside their footprints, so of the
445 reserved tracks across the block only those in the 251 um centre column
(68) run clear from the south edge to the north edge. The block's own shapes
keep off every reserved track outside the SRAM footprints (floorplan check).

## RTL freeze

The RTL is frozen at commit a5926e2. Coverage of at least 90% of lines and
branches is judged in CI by `make bench`. From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit and in
its run record. Runs 09 to 11 are such a report: the eight-macro plan of
design review row U1 changes the coefficient banks and the lane schedule,
and it needs a review before that RTL change.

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
the placed netlist. A clean-clone run of commit efadb9b took 9 minutes on 15
cores. Other targets:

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
| `make row-crossings` | logical nets across the middle of each macro row of the placed database, with the free width and tracks there |
| `make rule-check` | own manufacturability rule check (trunk layers, padded neighbours, reserved tracks) on the final database |
| `make skew-final`, `make utilization`, `make idle-power` | core-domain skew on extracted parasitics, starting and final utilization, and the idle-power ratio of the final netlist |
| `make signoff ROUTE_FIRST_PASS=1` | the whole flow to GDS and hand-off views, the full `signoff` run and every own check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

A whole `make signoff ROUTE_FIRST_PASS=1 THREADS=12 SIGNOFF_CORES=12` from a
clean checkout took 104 minutes (run 14b), 39 of them in the routing stage
and 35 in the `signoff` run. The routing stage runs its trunk pass and its
signal pass in OpenROAD sessions of their own, because the detailed router
keeps the first call's settings within a session (run 14a). Synthesis
does not repeat exactly from run to run (two netlists of one commit differed
in about 110 lines, run 14), so two builds of one commit differ in detail,
and each figure names the run that made it. It ends with a failure, because the
sign-off verdict and the skew and rule checks fail. The global route
overflows, so only a first pass (`ROUTE_FIRST_PASS=1`) reaches the GDS, and
the same value must be given to every later `make` call, since the routing
stage is rebuilt when it changes. `make row-crossings` counts the nets
across each macro row of the placed database against the free width there. The clock-pin slew check of the requirements
applies only where the constraints set `set_max_transition -clock_path`; they
do not, so `signoff`'s own clock slew limit stands alone.

`build/` is a working folder that `make` fills from committed files alone.
