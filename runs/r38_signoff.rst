Run 38: make signoff with the four-lane access, the SRAM setup derate and the trunk classes
===========================================================================================

Run 38 is ``make signoff`` of the changes since release 1.0, from a clean
clone into an empty build folder::

    make signoff THREADS=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

It started at commit 81de95f and reached the end of the routing stage in 91
minutes. The ECO stage then stopped in its shift-mode hold repair. The fix
came in commit f078ff3, and the run went on from the routed database at that
commit, which took 107 minutes more (77 for the ECO stage, 30 for the final
database, the views, sign-off and the own checks).

What changed since run 35
-------------------------

* RTL: with four lanes a register write to a coefficient macro waits for a
  cycle whose port-1 reader is another lane than the word's cell's, and a
  coefficient read takes port 0 (commit 5171561, design review row X5). The
  three-lane logic is unchanged, but the synthesis maps it to 41,384 cells
  and 421,991 um2 (41,315 and 422,207 before), 44.95% starting utilization.
* Constraints: the SRAM's setup checks are derated by 10% like its delays.
  A first version also derated its hold checks by 0.90, which the sdc check
  of ``signoff`` refused as a derate that helps (CI's ``make early``), so
  the first start of this run was stopped in the routing stage and started
  again without it.
* Flow: every clock net that drives a clock gate or another tree cell is
  trunk, even where it also reaches flops. The tree stage's split of wide
  clock nets (commit 573f356, run 36) runs here for the first time in
  ``make signoff``.

Cause of the stop and the fix
-----------------------------

The routing stage put antenna diodes on 40 leaf clock nets. The new classes
counted a diode as a load that is not a register, so in the detail step and
in the ECO those nets became trunk::

    route: 1108 trunk nets and 1084 leaf nets
    route: 1068 trunk nets routed in the trunk pass, 40 left to the signal pass

The ECO held their flops as trunk cells, and its shift-mode hold repair
stopped on a path into one of them::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_dispatch.g_out\[2\].out_cell_q\[3\]$_DFF_P_/Q'.

The rule check on the routed database counted 1,031 segments off met3/met4
on those 40 nets. Commit f078ff3 leaves diodes out of the classes. The
classes are read only by the routing stage, the ECO and the rule check, and
in the routing stage only the detail step reads them after the diodes are
placed, for the count that it prints, so the routed database is the same at
both commits. The stamps of the stages up to routing were therefore renewed
at f078ff3 without running them again (``make build/STAGE/inputs.sha256``,
then a touch of the stage's database), and ``make signoff`` went on from the
ECO stage. A build of f078ff3 from an empty folder has not been run.

On the routed database the fixed classes give 1,068 trunk and 1,124 leaf
nets, and after the ECO's trim 1,119 trunk nets. No net drives both a tree
cell and a flop in this run, after the tree stage or after the trim.

Rule check probe
----------------

``make rule-check-probe`` copies a routed database, hangs a flop on a clock
net that drives a clock gate, gives that net a met2 wire and runs the rule
check on both. On run 38's routed database::

    rule-check-probe: pass, the rule check counts 1 trunk segments off met3/met4 on the probe and 0 on build/route/5_route.odb
    rule-check-probe: FAIL, the rule check counts 0 trunk segments off met3/met4 on the probe and 0 on build/route/5_route.odb

The first line is the present classes. The second is the classes of release
1.0, under which the probe's net is a leaf net and the met2 wire goes
uncounted, so the probe fails.

Figures
-------

================================== ====================== ======================
Figure                             Run 35                 Run 38
================================== ====================== ======================
first global route, overflow       29,550                 30,611
after the repairs and diodes       36,681                 40,367
routing stage, router's rounds     155,007, 139,758,      175,085, 156,898,
                                   122,651                144,483
setup at ss before the ECO         -1.654 ns              -1.835 ns
ECO global route, overflow         39,727                 45,243
ECO, router's rounds               173,214, 148,343,      213,369, 193,892,
                                   135,933                181,232
ECO, slew pins before, after       4,792, 875             5,704, 1,289
setup at ss, func                  -2.598 ns              -1.728 ns
setup at tt and ff                 +4.62, +5.27           +4.63, +5.21
hold, worst of both modes          +0.039 ns              +0.032 ns
clock-pin slew at tt               218.0 ps, 8 pins       147.2 ps, met
slew pins over at ss               2,224                  2,751
router violations at sign-off      19,534                 19,343
shorts                             25,287                 36,782
DRC violations                     30,342                 35,331
LVS shorts                         1,359                  1,209
wires touching SRAM inner met1     49,290                 57,991
antenna nets                       154                    159
IR drop                            6.63 mV                6.75 mV
power on the workload              122.1 mW               123.0 mW
wire length                        3.192 m                3.234 m
reserved-track shapes              330                    328
trunk nets, segments off met3/met4 1,021, 0               1,119, 0
================================== ====================== ======================

Sign-off
--------

The verdict was SIGNOFF FAIL with 21 checks passed. Clocks failed only on a
pending row that nothing failed under any more, since the clock-pin slew is
met::

    FAIL  clocks       16 of 17 items passed, 312 s
            fail pending/*: nothing fails under the pending row lecce_pru:clocks: remove the row
    OPEN  slack        44 of 45 items passed, 127 s
            fail setup/func/ss_100C_1v60: -1.7278 ns (at least 0), g_lane[1].u_lane.u_result_queue.head_select[4]$_DFFE_PN0P_/Q to u_output_formatter.pick_word_q[55]$_DFF_P_/D; 16 of 21136 endpoints miss
    OPEN  electrical   7 of 19 items passed, 123 s
    OPEN  routing      4 of 23 items passed, 356 s
    OPEN  lvs          8 of 10 items passed, 591 s
    OPEN  drc          3 of 26 items passed, 909 s

The row is now out of ``signoff/pending``, and the others carry run 38's
figures. With that list, ``signoff run signoff/lecce_pru.toml --only clocks
--out build/signoff/clocks_recheck`` on run 38's database gives::

    PASS  clocks       16 of 16 items passed, 343 s

The lock was not applicable in the run's clone, which had no lock beside
it. CI compares it.

The project's own checks::

    rule_check: trunk wire segments off met3/met4: 0 (in 0 of 1119 trunk nets, 0 pin-access segments inside cell pins left out)
    rule_check: padded cells with a signal-pin cell within one site: 0 (of 3688 padded cells)
    rule_check: met4 shapes within 0.45 um of a reserved track outside the SRAMs: 328 (33983 signal and 8270 supply or pin shapes checked)
    scan_shift: 8 of 8 chains pass
    clk_core    slow      9208    6.086    6.550    0.465
    clk_core    fast      9208    2.127    2.381    0.254
    utilization: final 58.37% (638708 um2 of cells without fill and taps)
    idle_power: idle is 9.83% of the workload, limit 15%
    check_views: liberty ss_100C_1v60 PASS, largest difference +0.019 ns against a tolerance of 0.050 ns, 0 of 6 group slacks outside
    check_views: liberty ff_n40C_1v95 PASS, largest difference +0.011 ns against a tolerance of 0.050 ns, 0 of 6 group slacks outside

The GDS, LEF and SPEF checks pass as well. The rule check fails on the
reserved-track count alone. Paths through the SRAMs at ss and ff, IR drop,
power and the idle ratio are estimates, because the SRAM has a typical view
only.

What failed or went unchecked
-----------------------------

The routing classes, setup at ss and the electrical limits stay open. Run
38's route has fewer router violations and LVS shorts than run 35's but more
shorts, DRC violations and SRAM met1 touches, so release 1.0 stays on run
35. The run that stopped in its ECO is part of this record, and the stamps
of the stages up to routing were renewed by hand as described above.

.. image:: r38_layout.png
   :width: 600

.. image:: r38_congestion.png
   :width: 600

The views' SHA-256 sums (``build/handoff``)::

    3235d17f967159254513d88b264df2376b9f7171e8093061d66d70b173cdfd4e  lecce_pru.gds
    f9b222ee7c94a6b8515a059b4cfb73ce862b3faa35a0f7b796a68900399a4db3  lecce_pru.lef
    72cb881b24e839130807d0e91f95546d8299ac813669801d9702f21da0044112  lecce_pru.v
    9097300cccb4e3868aaee81332fc3217a64c68dd8c39c38cf0b26fb2f95ee3cd  lecce_pru_pwr.v
    f52897e75f52977197102d55daac74d8d326e612f55270a499d7258e970b4f3e  lecce_pru_ff_n40C_1v95.lib
    586e08f0aa81a467d2f08e6c692c445c639f5191b48915ef9715f4b53e92111a  lecce_pru_ss_100C_1v60.lib
    321a878734221c76e02103aa89ebe08be31daa8a1bd860a82d5417d9b4216731  lecce_pru_ff_n40C_1v95.spef
    cbb0bbf45f9ae452f724800aaace307329d236cc5797f4edeb8785d4aaba664b  lecce_pru_ss_100C_1v60.spef
    4bd21da4da7d64a134a9ac45f5fdee9af503d5af2aa70f84bc5b29d27677bd13  lecce_pru_ff_n40C_1v95_views.sdc
    821ca4be602afc6281f8f720b558e0e06aabe8498a6681047c66fd34a6f00bfd  lecce_pru_func.sdc
    e56e566254cfdc7dff0a41c4dfb3f3b5b33f579bee9daf52a37e761765124f66  lecce_pru_shift.sdc
    4bd21da4da7d64a134a9ac45f5fdee9af503d5af2aa70f84bc5b29d27677bd13  lecce_pru_ss_100C_1v60_views.sdc
    d9d2586a18846c3e9d81194ff1a1ce0e3542fee2aeee97291153899a319202fd  lecce_pru_rule_check.log
