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

**Status: not signed off, and layout is stopped.** The first synthesis set the
lane count to three (run 01), which needs twelve SRAM macros and gives an
88-cycle event. Neither fits the plan's floorplan or its 64-cycle goal, so
the floorplan, the shape-bank arbitration and the throughput goal must be
planned and reviewed again before any layout. The picture shows the
placement trial of the plan's eight-macro floorplan on the four-lane netlist
(run 02), which is not the design but shows what the new plan must fix.

<img src="runs/r02_place_trial.png" alt="Placement trial of the eight-macro floorplan" width="360">

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Cells, nearest 40,000 decides the lane count | about 40,000 | 46,137 cells with three lanes (58,311 with four) at the first synthesis; 41,722 (51,444) after the lane rework | run 01, commits 1bd7e3f and 47e0592 |
| Event time | at most 64 core cycles | 88.00 cycles (missed, three lanes) | bench `test=workload` |
| Core clock | 75 MHz at ss, 1.60 V, 100 C | not measured, no layout | |
| Outline and utilization | 1.5:1 at 45% | not built for three lanes; the eight-macro trial reached 72% row use after placement | run 02 |
| Static IR drop | 2% per rail | not measured | |
| Core-domain skew | 0.6 ns | not measured | |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Manufacturability rule check | zero in each count | not run | |
| No control output unknown after reset (Icarus, four-state) | none unknown | 0 of 1,200 checks unknown | `make fourstate` |
| Testbench on RTL | all runs pass | 11 of 11 runs pass | `make bench`, commit d8fe633 |
| Gate-level simulation, synthesised netlist | every run, random starts and all ones | 11 of 11 runs pass on 41,634 cells; the final-netlist part has no netlist yet | `signoff run --only gatesim,size`, commit d8fe633 |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.9% of branches | `make bench`, commit d8fe633 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 19 of 20 | `make bench`, commit d8fe633 |

Open items and their figures are listed in `signoff/pending`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `lecce_pru` |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | tightened technology setup, synthesis, floorplan, power grid and placement scripts |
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

    make ci

It lints the RTL for both lane counts, runs a four-state Icarus simulation
in which no control output may be unknown after reset, runs `signoff` on the lock, the design
description, the testbench, coverage and the mutants, synthesises the block, holds the
constraints to the synthesised netlist, and runs `signoff run --early` on it.
Because layout is stopped, the flow through global placement is not part of
it yet. Other targets:

| Target | Result |
|---|---|
| `make tech` | tightened technology setup in `build/tech` |
| `make synth` | synthesised netlist and cell report in `build/synth` |
| `make count` | cell counts for three and four lanes |
| `make lint` | Verilator lint for both lane counts |
| `make place LANES=4` | placement trial of the eight-macro floorplan (run 02) |
| `make fourstate` | four-state reset check in Icarus |
| `make bench` | `signoff` lock, design, bench, coverage and mutant checks |
| `make early` | `signoff run --early` on the synthesised netlist |
| `make check-synth` | both modes' constraints read on the synthesised netlist, with no unmatched name or unconstrained endpoint |

`build/` is a working folder that `make` fills from committed files alone.
