Run 39: the routing stage with the antenna changes, and two antenna rounds on its database
==========================================================================================

Run 39 builds the block from an empty build folder up to the routed
database, with the flow of commit e8d0c0e::

    make cts THREADS=12
    make route THREADS=12

The stages up to the clock trees are those of run 38 in content. The
routing stage asks the antenna repair for layer jumpers on its last global
route. The new ECO step (``ECO_STEP=antenna``) then ran twice as a trial on
copies of the routed database, outside ``make``, on 12 and then 9 threads::

    BUILD_DIR=SCRATCH ECO_STEP=antenna ECO_ANTENNA_ROUNDS=1 ROUTE_ROUNDS=3 \
        openroad -exit -no_init -threads 12 flow/eco.tcl

each from the database that the one before wrote. The second copy was then
made final by ``flow/final.tcl`` (fill, checks, DEF and stream), and
``signoff run --only antenna`` and the new GDS antenna check
(``scripts/antenna_gds.py``) read it. The ECO's clock trim and repairs did
not run, so this run gives antenna figures only: no timing, routing, DRC
or LVS figure of it stands for the block. A full ``make signoff`` of these
changes has not been run.

Routing stage
-------------

Clock trees after 7 minutes from the start, the trunk pass in 2, the global
route with its repairs and diodes in 10, and three rounds of detailed
routing in 49. The global route's figures::

    route: global routing overflow 30611 after 1.7 min
    route: global routing overflow 33472 after repair, after 7.1 min
    route: global routing overflow 41072 after the diodes, after 9.7 min
    [INFO GRT-0012] Found 611 antenna violations.
    route: jumpers on the global route: 590233 guide boxes before, 590233 after, after 9.8 min

The diode repair put in 4,324 diodes over its five iterations. On the last
global route, the one that the detailed router reads, the jumper repair
found 611 nets over a ratio and inserted no jumper: the guides did not
change. The detailed router's rounds counted 181,013, 161,305 and 148,253
violations, and 20,848 were left in its report, with no unrouted net and
no trunk net changed. ``check_antennas`` on the routed database::

    [INFO ANT-0002] Found 278 net violations.
    [INFO ANT-0001] Found 335 pin violations.

Antenna rounds on the detailed route
------------------------------------

================================== =========== =========== ===========
Figure                             routed      round 1     round 2
================================== =========== =========== ===========
``check_antennas``, nets           278         84          51
diodes added                       4,324       1,676       698
nets routed again                  n/a         506         102
router's report, violations        20,848      20,824      20,816
trunk nets changed                 0           0           0
unrouted nets                      0           0           0
minutes (threads)                  49 (12)     14.2 (12)   7.5 (9)
GDS check, islands over a ratio    145         39          34
  on met1, met2, met3, met4        5, 23,      3, 5, 31,   1, 4, 29, 0
                                   115, 2      0
================================== =========== =========== ===========

Each round found more nets over its 30% margin than ``check_antennas``
counts at the limit (504 on the routed database). Both rounds left the
router's violations and the trunk's wires as they were, so the flow's
default is two rounds (``ECO_ANTENNA_ROUNDS``).

Sign-off on the final database of round 2, with the run-time SRAM LEF
named under ``[[macro]]``::

    OPEN  antenna      0 of 1 items passed, 71 s
            fail nets: 51 nets break an antenna rule: coef_read_addr[7] on met4 at g_coef[0].u_coef_bank.g_macro[0].u_ram.u_macro/addr1[7] (ratio 7559.33, at most 7171.64), g_shape[0].u_shape_bank.g_macro[0].u_ram.p0_dout[4] on met3 at wire23712/A (ratio 578.82, at most 400.00), net19340 on met2 at g_lane[0].u_lane.u_quality.operand_x[7]$_DFF_P_/D (ratio 505.10, at most 400.00) and 48 more

Of the 51 nets, 26 are clock trunk nets (``clknet_*`` and the clock hoists).
The worst is an SRAM address pin, which sign-off now counts with the copy's
gate area.

GDS antenna check
-----------------

On the stream of round 2 (549 s on 8 threads, 240 of them extraction)::

    antenna_gds: FAIL, 34 islands over a ratio in the design's wiring (met1 1, met2 4, met3 29), 0 inside cells or macros

The first rows of its report (ratio, limit, gate and diffusion area in
um2, gate shapes, place in um, and the input pins whose outline touches
the island)::

    met3 side 3043 400 0.2130 0.0000 2 525.795 996.255 clock_pad_110/A (net clknet_2_1_0_clk_core)
    met3 side 2736 400 0.2130 0.0000 2 2161.095 1001.695 clock_pad_243/A (net clknet_2_3_0_clk_core)
    met3 side 1398 400 0.4260 0.0000 4 1349.655 27.935 clock_pad_188/A (net clknet_2_2_0_clk_core)
    met3 side 1067 400 0.4065 0.0000 4 431.350 1493.725 u_derandomizer.u_write_gate.u_icg/CLK (net clknet_leaf_13_clk_core)
    met1 side 958 400 0.1260 0.0000 2 563.320 529.955 _27606_/A0 (net pedestals\[616\]), _27606_/A1 (net net22130), _27606_/S (net _04701_)
    met2 side 8589 4513 0.1590 4.7817 2 563.010 1493.725 u_derandomizer.write_data_q\[1\]$_DFF_P_/D (net net22245), ...

27 of the 34 islands are met3 islands on clock trunk nets at the input of
a clock buffer, padding cell or clock gate. The trunk pass routes those
nets on met3 and met4 alone, with via stacks at the pins, and the repairs
hold the trunk's pins off, so no trunk net has a diode: at met3 such a gate
sees its net's met3 before met4 joins the driver. ``check_antennas``
counts the same kind of net on the database, and the SRAM inside the
check's extraction adds no island (0 inside cells or macros). Where an
island names several pins of one cell, the pins' outlines touch the island,
which a short or a pin beside it also makes, so the list names the right
cell but can name more pins than the island joins.

The check reads the technology LEF's PWL rules as two lines: with no
diffusion joined, the first point's ratio; with diffusion, the line through
the last two points. Below 0.0225 um2 of diffusion (less than any cell's
drain) that line is more lenient than the PWL, and above 22.5 um2 the line
goes on where the LEF's last point may stand for a cap. ``make
antenna-gds-probe`` shows it failing on a long met1 wire on a gate and on
the same wire with a diode joined only through met2, and passing with the
diode joined on met1::

    antenna_gds_probe: bad_met1 as expected: antenna_gds: FAIL, 1 islands over a ratio in the design's wiring (met1 1), 0 inside cells or macros; ...
    antenna_gds_probe: good_diode as expected: antenna_gds: pass, 0 islands over a ratio in the design's wiring (none), 0 inside cells or macros; ...
    antenna_gds_probe: bad_late as expected: antenna_gds: FAIL, 1 islands over a ratio in the design's wiring (met1 1), 0 inside cells or macros; ...

Picture
-------

``runs/r39_layout.png`` is the final database of round 2, cells coloured
by unit.

Open
----

* The trunk's antennas: a fix must give trunk nets diodes before the trunk
  pass routes them, or let the trunk reach its pins from met4 by a stack
  that joins the driver first; neither is in the flow.
* The jumper repair on the last global route inserted nothing in this run.
* A full ``make signoff`` with the two rounds in the ECO stage.
