Runs
====

One row per run that decided something. Slack is at the slow corner in ns,
area is the standard-cell area after synthesis unless stated.

=== ===================== ========== ===== ===== ====== ======== ====== =========
Run Stage reached         Commit     WNS   TNS   Hold   Overflow DRC    Area
=== ===================== ========== ===== ===== ====== ======== ====== =========
01  synthesis (count)     1bd7e3f    n/a   n/a   n/a    n/a      n/a    0.432 mm2
02  placement (trial)     6a460c1    -3.45 -29.9 n/a    50,099   n/a    0.504 mm2
03  placement             see record +1.07 0.00  n/a    91,850   n/a    0.421 mm2
04  global route          9f37777    -1.36 -1.76 n/a    112,312  n/a    0.425 mm2
05  global route          ca695ed    +1.31 0.00  n/a    77,028   n/a    0.427 mm2
06  detailed route, trial e399b7c    n/a   n/a   n/a    0        129    0.427 mm2
07  clock trees           5c37ad9    +0.24 0.00  +0.09  n/a      n/a    0.427 mm2
08  global route, stopped 08b4760    +0.15 0.00  -0.003 99,903   n/a    0.427 mm2
09  placement trials      182a296    +2.12 0.00  n/a    69,947   n/a    0.427 mm2
10  full pass, sign-off   389e659    -5.91 -29.6 -0.150 99,233   71,426 0.642 mm2
11  global route, trials  bcab15e    n/a   n/a   n/a    32,127   n/a    0.427 mm2
12a make signoff, clean   bcab15e    -1.81 -13.2 -0.230 101,197  76,024 0.640 mm2
13  detailed route, trial 2295796    n/a   n/a   n/a    128,143  n/a    0.427 mm2
14b make signoff, clean   d464560    -12.3 -181  -0.021 127,646  86,351 0.656 mm2
15  global route, trials  ce78253    n/a   n/a   n/a    19,556   n/a    0.425 mm2
16  route, stopped        ce78253    -0.70 -1.38 +0.094 45,605   n/a    0.425 mm2
17  global route, trials  6dc280e    n/a   n/a   n/a    33,385   n/a    0.425 mm2
18  make signoff, clean   6dc280e    -3.04 -27.4 +0.074 38,231   27,782 0.629 mm2
19  make signoff, clean   938a25a    -3.19 -25.6 -0.069 39,209   29,965 0.630 mm2
20  tree and route trials 721c774    +1.10 0.00  +0.036 28,827   n/a    0.425 mm2
21  route, stopped        97490dd    +0.43 0.00  +0.008 31,304   n/a    0.422 mm2
22  make signoff, clean   97490dd    -1.11 -7.65 -0.114 31,304   23,580 0.605 mm2
23  route, stopped        74eaf95    +0.47 0.00  +0.042 31,053   n/a    0.422 mm2
24  route and ECO trials  d3777c4    -1.44 -8.14 -0.015 39,108   n/a    0.422 mm2
25  make signoff, clean   1f513e9    -0.87 -6.65 -0.035 31,053   30,085 0.631 mm2
26  make signoff, clean   d10839a    -10.5 -51.1 -0.585 31,053   37,961 0.633 mm2
27  ECO and sign-off      2928db7    -0.92 -8.67 +0.007 31,053   30,943 0.631 mm2
28  ECO, part sign-off    3d42e3d    -0.88 -8.28 +0.007 31,053   n/a    0.631 mm2
29  make signoff, clean   085319b    -0.93 -6.19 +0.011 31,053   30,434 0.632 mm2
30  ECO, stopped          a62809b    n/a   n/a   n/a    31,053   n/a    0.422 mm2
31  ECO and sign-off      79c8f06    -1.24 -8.38 -0.206 31,053   30,314 0.633 mm2
32  make signoff, clean   eb4ccd0    -1.93 -13.7 +0.037 31,304   33,934 0.636 mm2
33  global route, trials  5d68f18    n/a   n/a   n/a    28,753   n/a    0.422 mm2
34  make signoff, clean   8869d66    -8.54 -158  +0.010 33,318   57,835 0.647 mm2
35  make signoff, clean   bac0e9b    -2.60 -11.9 +0.039 29,550   30,342 0.635 mm2
36  tree trials           573f356    +1.11 0.00  +0.043 30,847   n/a    0.422 mm2
37  outline probes        055460b    n/a   n/a   n/a    2,332    n/a    0.422 mm2
38  make signoff, clean   81de95f    -1.73 -13.6 +0.032 30,611   35,331 0.422 mm2
39  route, antenna trial  e8d0c0e    n/a   n/a   n/a    30,611   n/a    0.422 mm2
=== ===================== ========== ===== ===== ====== ======== ====== =========

Records: run 01, first synthesis and the lane count; run 02, placement trial
of the eight-macro plan on the four-lane netlist (not the design); run 03,
first placement of the ten-macro floorplan (its overflow is from a trial
placement of the same floorplan); run 04, congestion of the channels and the
centre column; run 05, flush macro columns and scan chains; run 06, pin-access
trial of two SRAMs' nets with the reserved tracks blocked (its figures are for
those nets alone); run 07, clock trees within the skew limit (hold is the
worse corner of both modes); run 08, first routing pass, stopped in the
incremental global route (slack on global-route parasitics); run 09, eight
placement trials to judge congestion fixes (the row gives trial B, the best);
run 10, first full pass to GDS and sign-off (slack with extracted parasitics
at every corner and mode, DRC is the deck's count, area is the final cell
area without fill and taps); run 11, the row count of the ten-macro floorplan
and four more trials (the row gives trial M, the eight-macro sketch, which is
not the design); run 12, make signoff from a clean checkout (figures as in
run 10); run 13, two ways to hold the routed trunk while the signals are
routed (the row gives trial R, the flow since commit 2295796); run 14, make
signoff from a clean checkout with the trunk routed first (figures as in run
10); run 15, trials of the eight-macro floorplan (the row gives the real RTL
in the chosen arrangement after placement); run 16, make signoff of that
arrangement, stopped in routing (slack after the trees with estimated wires,
overflow of the signal pass's global route); run 17, attempt 4 on the macro
faces (the row gives trial B1 after the trees); run 18, make signoff of the
eight-macro design from a clean checkout (figures as in run 10); run 19,
the same with the phase count decoded once (commit 938a25a, taken into the
main line as 007d543); run 20, trials of the clock trees, the hold margin and
the routing stage on run 19's netlist (the row gives the trial with the flow
of commit 721c774 after the trees); run 21, make signoff of the RTL of
commit 0244eff with the full routing pass, stopped in the detailed router
(slack and hold on global-route parasitics after the repairs); run 22, make
signoff of the same commit with a first routing pass (figures as in run 10);
run 23, the full pass with a global route after the antenna diodes, stopped
in the detailed router (figures as in run 21); run 24, routing and ECO
trials on run 23's databases (the row gives the full pass's first
detailed-routing round with the wires of the antenna repair removed, on
extracted parasitics; overflow after the diodes); run 25, make signoff with
the full routing pass and the ECO stage (figures as in run 10); run 26,
make signoff with the trunk kept through the routing stage's repairs and the
ECO stage's clock trim and new route (figures as in run 10); run 27, the
rebuilt ECO stage and make signoff on run 26's routed database (figures as in
run 10); run 28, the same with the orientation fix and a partial
sign-off (DRC not run); run 29, make signoff from a clean checkout with the
trim's handed-over load and the neighbour pass of the ECO legalisation
(figures as in run 10); run 30, the guarded clock trim on run 29's routed
database, stopped after the ECO's trunk pass (the overflow is that of the
routing stage it shares, the area after synthesis); run 31, the trim with
the penalty limit and make signoff on run 29's routed database (figures as
in run 10; hold is the worst of both modes); run 32, make signoff from a
clean clone into an empty build folder with the shift-mode margin between
clock trees (commit eb4ccd0 pulled in before the ECO stage; figures as in
run 31); run 33, the routing budget of run 32 and four trials carried to the
first global route after the trees on run 32's netlist (the row gives trial
T2, the middle row raised by two steps, taken into the flow); run 34, make
signoff from a clean clone into an empty build folder with the registered
result-queue head words, the raised middle row and the fixed outline
(figures as in run 10); run 35, make signoff of release 1.0 from a clean
clone into an empty build folder, with the head words taken out (figures
as in run 10); run 36, trials of a clock-net split at the tree stage on run
35's placement (the row gives trial C7, taken into the flow, after the
tree stage on the placement estimate); run 37, the same netlist on outlines
5 to 25% larger than the specification's (the row gives the +15% outline's
first global route). Slack of runs 03
to 05 is at placement with ideal clocks and estimated wires, and overflow is
from 10 rounds of the global router.

How the design came to its present state
----------------------------------------

The first synthesis set the lane count to three (run 01). Ten macros, one
coefficient bank of two macros per lane, could not be routed (runs 09 to 14),
so the coefficient words were split by tap into four macros that every lane
reads, with the lanes running one cycle apart, and the block went back to
the eight macros of the requirements (design review rows U1, E1 to E3, V1 to
V9, W1 to W13 and X1 to X7). Three lanes take 88 core cycles per 32-cell
event, which caps the sustained trigger rate near 852 kHz, below the 1 MHz
that four lanes would sustain. The specification's throughput goal for three
lanes is 88 cycles. The eight macros stand in three rows of three less the
centre of a flat 1.5:1 core. Four attempts on that arrangement (runs 15 and
17) and the tree, hold and read-back changes of runs 20 and 22 brought the
global-route overflow of the routing stage from 39,209 (run 19) to 31,053,
but not to zero, so routing stays listed. ``make signoff`` has run end to end
from a clean checkout with the full routing pass and an ECO stage (run 26).
The routing stage repairs and places antenna diodes on the global route with
the clock trunk held and gives the detailed router three rounds. The ECO
stage then trims the clock trees, repairs hold in shift mode, repairs on the
extracted parasitics of the routed database, routes the trimmed trunk nets
alone and routes every signal net again. Run 27 took run 26's
databases up to the routing stage and ran the rebuilt ECO stage and sign-off
on them: every trunk net stays on met3 and met4, hold is met at every corner,
setup misses by 0.920 ns at ss on 21 lane-to-formatter paths, and core skew
is 0.602 ns against 0.6 ns. The ECO's legalisation put 292 cells back with
the wrong orientation, which cut them off the power rails (grid and IR
checks failed). Run 28 repeated the ECO stage with that fixed and passed the
grid and IR checks in a partial sign-off. Run 29 ran ``make signoff`` from a
clean checkout into an empty build folder with that fix, a clock trim that
counts the load handed to the cell above a removed padding cell, and a
legalisation that lets a resized cell's neighbours make room before its
resize is undone. Its verdict is SIGNOFF OPEN: 21 checks pass, grid and IR
among them, and every miss lies under a row of ``signoff/pending``. Slew
misses fell from 3,662 to 2,485 pins at ss, while core skew grew to
0.658 ns because the trim misjudged two cells removed behind a delay cell.
Runs 30 and 31 ran a trim with guards measured on run 29 on run 29's routed
database (make rebuilt the ECO stage and everything after it). Run 31 met
the skew limit, 0.502 ns at ss, but missed hold in shift mode by 0.206 ns
at ss on one path into the register bridge, whose clock came later than the
ECO's shift-mode repair saw. The shift-mode repair now repairs the paths
between clock trees to 0.30 ns more margin. Run 32 ran ``make signoff`` with
it from a clean clone into an empty build folder: SIGNOFF OPEN with 21
checks passed, hold met in both modes at every corner, core skew 0.502 ns,
and setup missed by 1.930 ns at ss on lane-to-formatter paths. Routing and
the checks that rest on it stay open.

Run 33 tabled the routing budget of run 32 and carried five changes of
different kinds to the first global route after the trees. Raising the
middle macro row gained 2,300 and was taken, and the other four failed.
Run 34 ran ``make signoff`` with it and with the registered result-queue
head words, which removed the lane-to-formatter setup miss of run 32 but
took 1% more cells into the fixed outline: its route overflowed by 33,318,
and its sign-off found setup at -8.54 ns in a lane's quality stage, made by
the detailed router's detours, and more shorts and DRC violations than run
32. Run 32's database stayed the best routed one.

Run 35 took the head words out again and ran ``make signoff`` from a clean
clone of commit bac0e9b: SIGNOFF OPEN with 22 checks passed, the fewest
shorts (25,287), DRC violations (30,342) and wires on an SRAM's inner met1
(49,290) of any run, setup -2.598 ns at ss on the lane-to-formatter paths,
and clock-pin slew over the limit at 8 pins. Its database is the best routed
one, and release 1.0 goes out from it. Run 36 split the clock nets that the
tree builder leaves wide, and run 37 measured the outline that the route
would need: the same netlist overflows by 2,332 with 15% more die area and
by 328 with 25% more, against 30,398 on the specification's outline.

Run 38 ran ``make signoff`` of the four-lane coefficient access, the SRAM
setup derate and the new trunk classes, from a clean clone of commit
81de95f, and went on from its routed database at commit f078ff3 after the
ECO stopped on antenna diodes counted as trunk loads. The clock-pin slew is
met (147.2 ps), setup at ss is -1.728 ns, and the trunk holds 1,119 nets
with no segment off met3/met4. Its route has more shorts and DRC
violations than run 35's, so release 1.0 stays on run 35.

Run 39 built the routed database with the antenna changes (``make route``
of commit e8d0c0e) and ran the ECO's new antenna step twice on copies of
it: ``check_antennas`` fell from 278 nets to 84 and 51, and the GDS
antenna check from 145 islands to 39 and 34, most of the rest on the clock
trunk, which gets no diode. It gives antenna figures only.
