# Lecce-PRU

Lecce-PRU is the dual-gain saturation recovery and pulse reconstruction unit
of a liquid-argon calorimeter readout ASIC. It takes one 106-bit cell record
per 40 MHz cycle from the trigger buffer, flags high-gain clipping and picks
the gain, queues the records in a two-SRAM derandomizer, and runs a two-pass
amplitude and time optimal filter with bin reselection and a quality figure
on three filter lanes at 75 MHz. One 64-bit result word per cell leaves on
the result link, and a 10 MHz request/acknowledge register port loads the
coefficient and shape banks. The block serves the chip's 32 cells and is
built flat in sky130hd, with eight 512x32 SRAMs, by our own Yosys and
OpenROAD Tcl flow.

<img src="runs/r38_layout.png" alt="Layout of run 38, cells coloured by unit, with the routed wiring" width="480">

## Targets and results

Every figure is from run 38, `make signoff THREADS=12` of commit 81de95f
from a clean clone into an empty build folder, continued from its routed
database at commit f078ff3 (see the run's record), unless the row names
another run. Release 1.0 is run 35.

| Target | Specification | Result (run 38) |
|---|---|---|
| Cells, nearest 40,000 decides the lane count | about 40,000 | 46,137 cells with three lanes and 58,311 with four at the first synthesis (run 01); 41,384 with the present RTL |
| Event time | at most 88 core cycles with three lanes | 88.00 cycles, so the sustained trigger rate is capped near 852 kHz (64.00 cycles with four lanes in `make bench-lanes4`) |
| Core clock | 75 MHz at ss, 1.60 V, 100 C | setup -1.728 ns at ss on 16 of 21,136 endpoints (lane-to-formatter paths, after the detailed router's detours), +4.63 ns at tt, +5.21 ns at ff; hold met in both modes at every corner (worst +0.032 ns at ff); paths through an SRAM at ss and ff are estimates |
| Outline and utilization | 1.5:1 at 45%, die at most 3,430,000 um2 | 2,267.80 x 1,512.32 um die, 2,253.08 x 1,496.00 um core (1.506), 44.95% starting, 58.37% final; 3,429,639 um2 |
| Routing | no overflow, no violations | not routable in this outline: first global route after the trees 30,611 overflow (40,367 after the diodes); sign-off counts 19,343 router violations, 36,782 shorts, 0 open nets, 35,331 DRC violations, 1,209 LVS shorts and 159 antenna nets; 2,332 overflow with 15% more die area (run 37) |
| Static IR drop | 2% per rail | 6.75 mV (0.38%), an estimate |
| Core-domain skew | 0.6 ns | 0.465 ns at ss and 0.254 ns at ff with extracted parasitics (`make skew-final`) |
| Idle standard-cell power | at most 15% of full load | 9.83% (5.03 mW idle against 51.22 mW on the workload, standard cells, typical Liberty, slow-corner extraction; an estimate) |
| Manufacturability rule check | zero in each count | trunk segments off met3/met4: 0 in 1,119 trunk nets (every clock net that drives a tree cell); padded cells with a neighbour within one site: 0 of 3,688; met4 shapes within 0.45 um of a reserved track outside the SRAMs: 328 (missed, SRAM pin access) |
| Clock-pin slew | 150 ps at tt (sign-off) | 147.2 ps, met |
| Scan | 8 balanced chains | 8 chains of 1,283 or 1,284 flops, 2 lock-up latches; shift simulation of the final netlist passes on 8 of 8 chains, with every SRAM port deselected at each of 3,940 shift edges |
| No control output unknown after reset | none unknown | 0 of 1,200 checks unknown (Icarus) |
| Testbench, gate-level simulation, equivalence | all pass | 12 of 12 bench runs, and 13 of 13 at four lanes (`make bench-lanes4`); 24 of 24 gate-level items on the synthesised and final netlists; final netlist equal to the synthesised one and the RTL |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.88% of lines, 99.65% of branches; 29 of 30 and 19 of 20 |
| Hand-off views | each view checked | GDS, LEF abstract (33 clear reserved tracks kept open), Liberty at ss and ff (within 0.019 ns of the flat block without derates; estimates where a path passes an SRAM), SPEF at ss and ff, netlists, SDC and the rule-check report; every view check passes (`make check-views`) |

## Status

**Lecce-PRU is not signed off.** Run 38 is the latest `make signoff` of
the main line. Its sign-off verdict was SIGNOFF FAIL: 21 checks pass,
routing, antenna, drc, lvs, slack and electrical are open, and clocks failed
only because the clock-pin slew, now met, still had a pending row. With that
row taken out, `signoff run --only clocks` on run 38's database passes. Every
miss stands in `signoff/pending` with its figure. Release 1.0 (commit
bac0e9b, run 35) stays the release: run 38's route has fewer router
violations and LVS shorts but more shorts and DRC violations, so neither
database is clearly the better one, and the release note for 1.0 in `doc/`
gives its views with their checksums.

The eight-macro floorplan does not route on met1 to met4 within the
specification's outline: the first global route after the trees overflows
by about 30,000, more than half of it by nets that the router takes across
an SRAM because the channels beside it are full, so the detailed route ends
with violations, and DRC, LVS and antennas fail with it. Five trials of
different kinds (run 33) did not bring the overflow near zero. The same
netlist overflows by 12,534, 5,243, 2,332 and 328 on outlines 5, 10, 15 and
25% larger (run 37), so a clean route needs about a fifth more area than the
specification gives, or more than a fifth less wire. The open items of run
38 are:

- routing: 30,611 overflow after the trees, 19,343 router violations and 36,782 shorts at sign-off;
- antenna: 159 nets;
- drc: 35,331 deck violations;
- lvs: 1,209 shorts and 57,991 wires touching an SRAM's inner met1;
- slack: setup -1.728 ns at ss on 16 lane-to-formatter endpoints;
- electrical: 2,751 slew and 18 capacitance pins over at ss;
- reserved-track shapes (own rule check): 328;
- GDS antenna check (own check, run 39): 34 islands over a ratio.

`check_antennas`, which sign-off's antenna check runs, sees an SRAM only
through its LEF and a net only through its own wires. The flow's run-time
SRAM LEF gives every SRAM input pin a gate area of 0.06 um2, and the
sign-off configuration now names that copy. `make antenna-gds` checks the
streamed GDS itself, with every cell's and SRAM's layout, layer by layer
against the technology LEF's rules. The ECO stage now ends with two rounds
of antenna repair on the detailed route. Run 39 tried them on the routing
stage's database of these changes: `check_antennas` fell from 278 nets to
84 and 51, and the GDS check from 145 islands to 39 and 34. Sign-off's
antenna check counts the same 51 there, 26 of them clock trunk nets, and
the worst an SRAM address pin. 27 of the GDS check's 34 islands are met3 on
trunk clock nets. Run 39 gives antenna figures only: a full `make signoff`
with the two rounds has not been run, so every other figure above is still
run 38's.

The reserved met4 tracks fall short of the requirement, which reserves
every fourth track across the block. The SRAMs' own obstructions close every
reserved track inside their footprints, so of the 617 reserved tracks only
33 run clear from the south edge to the north edge (27 where the east gap of
the north row, the centre and the wide gap of the south row line up, and 3
at each side edge). The integration notes list them, and the abstract keeps
them open.

Since release 1.0 the tree stage splits the clock nets that the builder
leaves wide (commit 573f356, run 36), and run 38 meets the clock-pin slew
with it (147.2 ps at tt). Every clock net that drives a clock gate or
another tree cell is now trunk, even where it also reaches flops, so the
trunk passes route it on met3 and met4 and the rule check counts it. In run
38 no net drove both a tree cell and a flop, and the trunk holds 1,119 nets
with no segment off met3/met4. `make rule-check-probe` shows the check
counting such a net. `runs/` gives the account of every run that
decided something. The known weaknesses follow.

## Known weaknesses

- The floorplan overflows the global route, and the result swings by a
  seventh with a change of 1% in the netlist (run 33), so a gain from one
  placement trial must be judged on one netlist. Run 37 puts the area that
  the route needs at 15 to 25% above the specification's outline.
- The ECO stage routes every signal net again in detail, on the routing
  stage's guides for the nets that it did not change, because an
  incremental route around the old wires ended worse in run 24. On a route
  that overflows this costs violations and time: 181,232 in the router's
  count after its third round in run 38, against 144,483 after the routing
  stage, and 64 minutes.
- A flop on a trunk net is held (don't touch) with the tree cells through
  the ECO's repairs. When antenna diodes first made
  40 leaf nets count as trunk, the ECO's shift-mode hold repair stopped on a
  path into such a flop (RSZ-3009, run 38). Diodes no longer count, and no
  net of run 38 drives both a tree cell and a flop, but a trim that puts one
  there would meet the same stop.
- The clock trunk gets no antenna diode: the repairs hold its pins off, and
  the trunk pass routes it on met3 and met4 alone with via stacks at the
  pins, so a clock buffer's or clock gate's input sees its net's met3
  before met4 joins the driver. These are most of what the antenna rounds
  leave (27 of 34 islands in the GDS check, 26 of 51 nets in sign-off, run
  39).
- The routing stage asks the antenna repair for layer jumpers on its last
  global route. In run 39 it found 611 nets over a ratio there and inserted
  no jumper, so only diodes repair antennas.
- The GDS antenna check applies the technology LEF's PWL as two lines:
  the first point's ratio with no diffusion joined, and the line through
  the last two points with diffusion. Below 0.0225 um2 of diffusion that
  line is more lenient than the PWL, and above 22.5 um2 it goes on where
  the LEF may mean a cap. It names every input pin whose outline touches an
  island, so it can name a pin beside the one that the island joins.
- The ECO's clock trim works open loop on the routed database's
  extraction, with guards measured in runs 29 and 30, and the trimmed trees
  are not timed again before the detailed route.
- The shift-mode hold repair times the trimmed trees before the ECO's
  trunk pass routes the changed trunk nets again, and covers that error on
  the paths between clock trees with a fixed 0.30 ns of margin measured on
  one run.
- The ECO's hold repair inserts delay cells whose nets it times without
  wire (EST-0027). Its slew repair leaves out buffers of drive 1 and 2 but
  not delay cells of drive 1.
- The lane-to-formatter paths share one cycle between a result queue's head
  select, its AND-OR and about 1 mm of wire. They meet on the global route
  and miss after the detailed router's detours. A register after the AND-OR
  fixed them in run 34 but cost route overflow (design review row Y8).
- The clock trees reach about 6 ns of latency at ss (a four-level core
  tree, the lane gate, two stages to a nested gate and a two-level leaf
  tree), and 5% OCV on the unshared part costs about 0.55 ns of setup.
- The SRAM address and mask pins carry a 0.04 ns slew limit in the kit's
  view. The fastest cell of the library at ss, a clkinv_16, gives 0.024 ns
  into the pin's 6.9 fF with an ideal input edge and no wire. The repair
  does not place such drivers, and with a real input edge and a few microns
  of wire the limit is missed.
- The met4 access stubs of SRAM pins that lie on reserved tracks cannot be
  avoided: the macros' met3 obstruction leaves no room for a via under such
  a pin, and no x offset of a macro puts fewer of its connected pins there
  (run 20).
- The Liberty models carry no OCV, because `write_timing_model` leaves
  the derates out. The chip must keep the margin that the integration notes
  give.
- The abstract writer and the LEF check find the block's met4 by the same
  walk of the database, so a shape that walk missed would escape both. The
  GDS check compares the abstract with the stream, which covers that case.
  The netlists, the SDC views and the rule-check report have no check of
  their own.
- The wrapper assertion that catches a port-0 write meeting a port-1 read of
  one address acts in the RTL runs only, since mutant runs leave assertions
  out.
- Two mutants survive, and neither changes an output: a stuck carry bit in
  lane 2's quality tree, which differs only where the quality stage has
  already saturated the square (a one-off search with a C model over all
  amplitude and shape pairs found no input that shows it), and the lost
  reset of coefficient port 1's read flag, whose extra capture after an
  asynchronous core reset every user overwrites before reading. The
  sign-off's proof does not finish on either.
- The idle-power ratio uses the typical Liberty with the slow-corner
  extraction, and the SRAMs have a typical view only, so power and IR drop
  are estimates. So are the setup and hold figures at ss and ff of every
  path that starts or ends at an SRAM, and the Liberty views at ss and ff
  wherever a port's path passes an SRAM.
- The constraints derate the SRAM's delays and setup checks by 10%, but its
  hold checks stay typical. The SRAM's hold times are negative, so only an
  early derate below 1 would be pessimistic, and `signoff`'s sdc check
  refuses such a derate as one that helps.
- The four-lane configuration is simulated (`make bench-lanes4`) but not
  built, so the 128 port-0 capture flops that it adds beside the
  coefficient macros have not been timed. The testbench passes its lane
  count to the block only where `BENCH_LANES_OVERRIDE` is defined, because
  `signoff` refuses a bench that overrides the design's parameters, so the
  testbench states the block's default of three lanes itself.
- The run `coefficient_traffic` runs at four lanes only, because the
  sign-off's bench already holds the 12 runs that it allows.
- The bench does not write the clip threshold while records arrive.
- The global router's congestion report stops at 20,000 gcells, so the
  routing budget shares out only the overflow that the report names.

## Building and testing

The test command is:

    make -j3 ci

It lints the RTL for both lane counts, runs a four-state Icarus simulation in
which no control output may be unknown after reset, runs `signoff` on the
lock, the design description, the testbench, coverage and the mutants, runs
the testbench with four lanes (`make bench-lanes4`),
synthesises the block, holds the constraints to the synthesised netlist and
runs `signoff run --early` on it. Beside the bench it runs the flow through
placement (floorplan, power grid, global placement, scan stitching, repair
and legalisation), holds both modes' constraints, the macros and the
supplies to the placed database, checks the floorplan and scan targets, runs
`signoff run --early` on the placed database, flushes every scan chain of
the placed netlist, and runs the GDS antenna check on its probe layouts. A clean-clone run with an empty HOME took 9 minutes (commit 170cf12)
on 15 cores.

`make signoff` rebuilds everything from a clean checkout: synthesis, the
floorplan, the power grid, placement with scan stitching, the clock trees,
routing, the ECO stage, the final database and stream, the hand-off views,
the full `signoff` run and the project's own checks (rule check, GDS
antenna check, scan shift, four-state, skew, utilization, idle power and
the view checks),
then the routing budget and the layout pictures. Give it a fixed thread
count, because the routing stage repeats exactly only at one count
(`make signoff THREADS=12 SIGNOFF_CORES=12`). It took about 3 hours 20 minutes in run 38: 9 minutes to the clock trees, 79 for the routing stage, 77 for the ECO stage and 30 for the final database, the views, sign-off and the own checks. The ECO's two antenna rounds add about 22 minutes and the GDS antenna check about 10 (run 39).
It ends with a failure while the verdict is not SIGNOFF PASS.

| Target | Result |
|---|---|
| `make tech` | tightened technology setup in `build/tech` |
| `make synth`, `make count` | synthesised netlist and cell report; cell counts for three and four lanes |
| `make place` | floorplan, power grid and placement with scan chains |
| `make lint`, `make fourstate`, `make bench` | Verilator lint, four-state reset check, and `signoff` on the lock, design, bench, coverage and mutants |
| `make bench-lanes4` | the testbench with four lanes: the coefficient access run `coefficient_traffic` and every run of the sign-off's bench |
| `make early`, `make early-place` | `signoff run --early` on the synthesised netlist or the placed database |
| `make check-synth`, `make ci-flow` | constraints on the synthesised netlist; constraints, macros, supplies, floorplan and scan on the placed database |
| `make scan-shift-place`, `make scan-shift` | scan shift simulation of the placed or the final netlist |
| `make cts`, `make skew` | clock trees with repair in both modes, and the core-domain skew check |
| `make route`, `make eco`, `make final` | routing, the ECO on the routed database (ending with `ECO_ANTENNA_ROUNDS` rounds of antenna repair on the detailed route), final database and stream |
| `make handoff`, `make check-views` | hand-off views in `build/handoff` and a check of each |
| `make routing-budget` | usable tracks, global-route demand, overflow and routed wire of every floorplan region, with the overflow by class and unit of net |
| `make row-crossings` | logical nets through every gap between macros, with the usable tracks there |
| `make layout-picture` | the final layout with its cells coloured by unit and its wiring, and the congestion of the first global route |
| `make rule-check` | manufacturability rule check (trunk layers, padded neighbours, reserved tracks) on the final database |
| `make rule-check-probe` | the rule check on a copy of a routed database (`PROBE_ODB`) in which a clock net that drives a clock gate and a flop has a met2 wire; passes only if the trunk count rises |
| `make skew-final`, `make utilization`, `make idle-power` | core-domain skew on extracted parasitics, starting and final utilization, idle-power ratio |
| `make signoff` | everything above from a clean checkout; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` is a working folder that `make` fills from committed files alone.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
It also uses Yosys (with `read_slang` built in), OpenROAD and OpenSTA,
Verilator, Icarus Verilog and KLayout, the sky130A PDK at `$PDK_ROOT` and the
OpenROAD platform files at `$FLOW_HOME/platforms/sky130hd`, read where they
lie. Only the verdict SIGNOFF PASS of `signoff` counts as signed off. The
clock-pin slew check of the requirements applies only where the constraints
set `set_max_transition -clock_path`. They do not, so `signoff`'s own clock
slew limit stands alone.

## RTL freeze

The RTL was frozen at commit a5926e2 and reopened once, for the eight-macro
plan, with the row-crossing count of run 11 as the reason. It was frozen
again at commit 007d543 and changed since in one place, with run 19's rule
check and congestion map as the reason: the register bridge reads
coefficient words back on port 1 of each macro in its idle cycle, so that
the four coefficient macros' `dout0` pins are unused and their wires and
pin-access stubs leave the lower channel and the reserved tracks (commit
0244eff, design review rows X1 to X5). The RTL is frozen at that commit,
whose synthesis gives 41,315 cells and 422,207 um2 of standard cells
(run 22). It was changed since in one more place, with run 32's sign-off
setup report as the reason (1.930 ns missed at ss from a lane's result
queue head select over the wire across the block to the output
formatter): each lane result queue loads its head entry into a 64-bit
register, so that the wire to the formatter starts at a flop and has a
whole cycle, with no added result latency (commit f879cf7, the plan's Back
end). Its synthesis gives 41,408 cells and 426,160 um2 of standard cells
(52,346 cells with four lanes), first placed and routed in run 34. That
register was taken out again at commit bac0e9b, with run 33's trials and
run 34's route as the reason: its 1% of cell area raised the first global
route after the trees from 28,753 to 32,710 overflow, and run 34 routed
with twice run 32's shorts (design review row Y8). The RTL is therefore
run 32's again, 41,315 cells and 422,207 um2. It was changed once more at
commit 5171561, with a failing four-lane bench run as the reason: with four
lanes a register write to a coefficient macro met a lane's read of the same
word, and a coefficient read returned a lane's word. A write now waits for a
cycle whose port-1 reader is another lane than the word's cell's, and with
four lanes a read takes port 0 (design review row X5). The three-lane logic
is unchanged, and its synthesis gives 41,384 cells and 421,991 um2 (run 38).
Coverage of at least 90% of lines and branches and the mutants are
judged in CI by `make bench`. From here on an RTL change needs a reason from
a report, a review or a failing test, given in its commit and in its run
record.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `lecce_pru` |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | the four-state and scan shift benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | tightened technology setup, synthesis, floorplan, power grid, placement, scan stitching, clock trees, routing, ECO, final and hand-off scripts |
| `scripts/` | the project's own checks and reports, called by the Makefile |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | interface specification, plan, design review, integration notes |
| `runs/` | table of runs, a record of each run that decided something, pictures |
