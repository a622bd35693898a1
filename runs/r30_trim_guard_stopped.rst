Run 30: the guarded clock trim, stopped after the ECO's trunk pass
==================================================================

Run 30 ran the ECO stage of commit a62809b on run 29's routed database. A
clone of that commit took run 29's build folder up to the routing stage
(synthesis, floorplan, grid, placement, clock trees, routing and the
technology files) and ran::

    make signoff THREADS=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

Make found the inputs of every stage up to routing unchanged by content and
started at the ECO stage. The run was stopped by hand in the ECO's detailed
route, after a latency check of its trunk-pass database (below), so it has
no sign-off figures.

What run 29 showed
------------------

Each sink's latency on run 29's final database (sign-off's extraction at
ss) was set against the trim's estimate of it, written again from run 29's
routed database with the trim of that run:

===================================== ======= ========= ===========================
Sinks                                 Count   Mean      Spread (final - estimate)
===================================== ======= ========= ===========================
untouched by the trim                 4,286   +0.016    -0.011 to +0.143 (95%: +0.041)
behind one padding cell put in        4,263   +0.038    -0.019 to +0.162 (95%: +0.101)
behind cells taken out                  659   by group  -0.281 to +0.116
===================================== ======= ========= ===========================

- The 36 padding cells added 0.076 to 0.311 ns, 0.248 ns on average, where
  the trim assumed 0.22 ns: a ``clkbuf_4`` at the end of a long trunk net
  takes its slow slew (``clock_pad_eco_30`` took 0.480 ns behind
  ``clock_hoist_10``, whose own next cell then gained 0.18 ns). The one at
  0.076 ns, ``clock_pad_eco_20``, sat in front of a cell whose input net
  the trim had merged, so its input slew changed.
- Padding went up to 0.05 ns below the latest sink, so the latest sinks of
  the final database were padded ones (lane 1 result queue, 6.457 ns).
- The earliest were the register-bridge flops below the two cells taken out
  behind the delay cell ``clock_pad_37`` (run 29's record).
- Cells taken out with penalties of 0.197 to 0.366 ns landed their sinks
  0.10 to 0.28 ns below the estimate; those with penalties up to 0.104 ns
  within 0.08 ns.

What changed (commit a62809b)
-----------------------------

- The floor check of the trim counts a cell's whole delay and 0.07 ns more
  as its gain.
- Padding stays 0.12 ns below the latest sink (was 0.05 ns), and counts
  0.25 ns a cell.
- No padding goes in front of a cell whose input net the trim merged.
- The trim writes each sink's estimate to ``build/eco/clock_estimate.txt``.

On run 29's routed database the trim took 12 cells out and put 82 in, for
an estimate of 0.475 ns.

Latency check of the trunk pass
-------------------------------

After the ECO's trunk pass every trunk net has its final wires, and the
leaf nets have none. A one-off probe, not part of the flow, extracted the
trunk nets of that database at ss, and, for comparison, the same trunk nets
of the routed database with every other wire removed, since the trunk's
capacitance without its neighbours is about 0.62 times that with them. Each
extraction was merged into the routed database's own extraction, and the
change of each sink's latency between the two was added to its latency on
the routed database.

The probe put the skew at 0.589 ns against the trim's 0.475 ns. Six
register-bridge flops (``bin_width_q``, ``clip_q``, ``min_amp_q``) below
``clock_pad_484`` came 0.29 ns below their estimate, at 5.898 ns: the trim
had counted a penalty of 0.245 ns for the 0.173 pF net that
``clkbuf_2_0_0_u_reg_bridge.control_clk`` took over, and the new route made
most of it go away. Every other group landed within -0.10 to +0.08 ns of
its estimate. The run was stopped, and the penalty limit of run 31 came
from it.

What was not checked
--------------------

The probe leaves out the leaf nets' new route, which run 29 put at +0.016 ns
on average for untouched sinks. It was checked against one run's trunk pass
only.
