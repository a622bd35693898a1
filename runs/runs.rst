Runs
====

One row per run that decided something. Slack is at the slow corner in ns,
area is the standard-cell area after synthesis unless stated.

=== ===================== ============ ====== ====== ====== ======== ===== ============
Run Stage reached         Commit       WNS    TNS    Hold   Overflow DRC   Area
=== ===================== ============ ====== ====== ====== ======== ===== ============
01  synthesis (count)     1bd7e3f      n/a    n/a    n/a    n/a      n/a   0.432 mm2
02  placement (trial)     6a460c1      -3.45  -29.9  n/a    50,099   n/a   0.504 mm2
=== ===================== ============ ====== ====== ====== ======== ===== ============

Records: run 01, first synthesis and the lane count; run 02, placement trial
of the eight-macro plan on the four-lane netlist (not the design).
