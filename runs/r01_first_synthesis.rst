Run 01: first synthesis and the lane count
==========================================

The full RTL was synthesised once for each lane count with ``make count``
(Yosys 0.69, ABC at a 10 ns delay target on the ss_100C_1v60 Liberty, SRAMs and
clock gates as black boxes, lane hierarchy kept through mapping so that
equal registers are not merged across lanes). The RTL that was counted is the
one of the commit that set ``LANES`` to 3, apart from that default.

================================ ============ ============
Figure                           LANES = 4    LANES = 3
================================ ============ ============
standard cells                   58,311       46,137
flops                            11,559       9,536
clock gates                      38           36
SRAM macros                      8            12
padded cells (fa, mux4, 6 pins)  1,863        1,354
standard-cell area               0.530 mm2    0.432 mm2
area with scan flops             0.602 mm2    0.492 mm2
distance from 40,000 cells       18,311       6,137
================================ ============ ============

Lines from the reports::

    LANES                                         4
    standard cells                            58311
    flops                                     11559
    standard-cell area (um2)                 529771

    LANES                                         3
    standard cells                            46137
    flops                                      9536
    standard-cell area (um2)                 431892

Each lane synthesises to about 12,200 cells and 2,000 flops, against the
plan's estimate of about 945 flops in the loop alone. The lane holds the MAC
pipeline for three cells in flight, the bin select, the quality stage with its
own multiplier and squarer, two radix-2 dividers, and the result queue. The
rest of the block (input FIFO, pedestal flops, record queue control, dispatch,
register file) is about 9,600 cells.

Recount with the final lane
---------------------------

The lane was reworked after the count (Booth digits, kept prefix adders,
three dividers) and shrank to about 10,400 cells. ``make count`` at commit
47e0592 gives the figures below. The decision does not move, and it is not
taken again.

================================ ============ ============
Figure                           LANES = 4    LANES = 3
================================ ============ ============
standard cells                   51,444       41,722
flops                            11,763       9,689
standard-cell area               0.504 mm2    0.411 mm2
area with scan flops             0.577 mm2    0.472 mm2
distance from 40,000 cells       11,444       1,722
================================ ============ ============

Note that the default ABC script of the synthesis turns wide adders into
ripple chains at the slow corner (a 32-bit add took 13.1 ns alone). The lane
protects its adders with kept prefix nodes, but other units are exposed, so a
delay-oriented ABC script is still to be chosen before layout.

Decision
--------

Three lanes come nearer the planned 40,000 cells, so ``LANES`` is set to 3
and stays there. This choice reopens the plan, as the review foresaw (row
R10):

* Every coefficient bank needs two macros, and with the shape banks as built
  the block has 12 macros (3.41 mm2). At 45% starting utilization with
  0.47 mm2 of cells and scan flops (recount), the 1.5:1 core is about 2.59 x
  1.73 mm.
  Four rows of macros (1.67 mm) leave 60 um for strips and channels, and four
  macros across (2.73 mm) do not fit, so no arrangement of the plan holds them.
  Ten macros, with the shape banks split by cell, still need four rows.
* An event takes 88 core cycles (11 cells of 8 cycles in lanes 0 and 1), so the
  throughput goal of 64 cycles is missed and the trigger rate is capped near
  850 kHz.

Layout stops at this point until the floorplan, the shape arbitration and
the throughput goal have been planned and reviewed again. The bench, the
constraints and the checks that need no layout go on with three lanes.
