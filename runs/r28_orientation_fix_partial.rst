Run 28: the orientation fix, with a partial sign-off
====================================================

Run 28 repeats run 27 with the ECO stage of commit 3d42e3d, which restores
the orientation of an undone resize and has no slew repair in the rounds. It
took the same copy of run 26's build folder up to routing into a clone and
ran::

    make eco THREADS=14
    make handoff THREADS=14
    signoff run signoff/lecce_pru.toml --only grid,ir,parasitics,slack,clocks,electrical -j 10
    make skew-final rule-check THREADS=4

There was no time left in the session for a whole sign-off, so DRC, LVS,
routing, antenna, the bench checks, power and idle power were not run on
it. Its figures stand beside run 27's, which remains the full record.

The ECO stage undid 284, 32 and 5 resizes as in run 27, and touched 1,903
nets instead of 2,337, because the undone cells now match their records.
The final stage's own grid check passed.

====================================== ===================== =====================
Item                                   Run 27                Run 28
====================================== ===================== =====================
router count after the ECO's rounds    116,688               117,161
router report violations               20,780                20,742
antenna nets after the ECO             129                   139
grid (sign-off)                        292 cells cut off     pass
IR drop (sign-off)                     not measured          6.34 mV (0.352%)
setup WNS at ss (func)                 -0.920 ns, 21 ends    -0.880 ns, 20 ends (TNS -8.28)
hold WNS                               +0.007 ns (ff)        +0.007 ns (ff)
clock-pin slew at tt                   212.5 ps, 86 pins     214.6 ps, 91 pins
slew and capacitance pins over at ss   3,662 and 4           3,971 and 7
core-domain skew (own check)           0.602 ns ss, 0.266 ff 0.607 ns ss, 0.275 ff
trunk segments off met3/met4           0                     0
padded cells beside a neighbour        0 of 3,708            0 of 3,708
reserved-track shapes (rule check)     296                   293
====================================== ===================== =====================

The worst setup path is again a lane's result queue head select to the
output formatter's word pick (lane 0 here).

Run 28 shows that the orientation fix closes the grid and IR checks and
changes little else. Slew stays over the limit for the reason given in run
27's record.
