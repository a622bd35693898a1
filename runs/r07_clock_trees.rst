Run 07: clock trees within the skew limit
=========================================

A first tree on a trial placement (run 04's database) gave 3.12 ns of
core-domain skew at the slow corner against 0.6 ns, with clk_core latency from
5.17 to 8.29 ns. The tree builder balanced the root-level clock gates and the
20 SRAM clock pins as macros behind chains of 20 to 25 buffers, and the hop
from the south-edge pin to the root alone took about 1.5 ns. ``flow/cts.tcl``
now types the SRAMs as core cells while the tree is built, buffers each clock
pin with a clkbuf_16, turns the builder's own balancing off, pads early
subtrees with delay cells behind their gates up to the latest sink, and holds
the tree cells in place for the repairs.

This run is ``make cts`` on the placement of the flow at commit 5c37ad9 with
the scan inputs cut from the functional paths (RTL of commit a5926e2, 5
threads). The placement came out at +1.41 ns with the same densities as run 05.
The tree step took 2.3 minutes, the functional repair 2.1 and the shift repair
1.2. The trees hold 3,386 cells, 1,734 of them padding, and the repairs added
1,582 hold buffers in functional mode and 422 in shift mode.

``make skew`` (latest minus earliest late arrival over flop and SRAM clock
pins)::

    clk_core    slow      9498    7.044    7.364    0.321
    clk_core    fast      9498    2.724    2.932    0.208
    skew: PASS

============= ======== ======================= ======================
Mode          Corner   Setup WNS / TNS (ns)    Hold WNS / TNS (ns)
============= ======== ======================= ======================
func, before  slow     -2.641 / -3.577         -0.465 / -42.850
func, after   slow     +0.239 / 0              +0.336 / 0
func, after   fast     +4.564 / 0              +0.091 / 0
shift, before slow     +6.122 / 0              -0.473 / -3.141
shift, after  slow     +6.093 / 0              +0.231 / 0
shift, after  fast     +10.469 / 0             +0.099 / 0
============= ======== ======================= ======================

The figures use estimated wires. The worst setup path before this run's
constraint change ran from ``scan_in[0]`` into the scan data pin of a sample
domain flop under the 12 ns crossing bound (-2.95 ns). ``scan_en`` is held at
0 in functional mode, so that pin is deselected, and this run cut the paths
from the scan inputs with that reason. Early sign-off then found that the cut
left the crossing into a sample-domain chain head without a bound, so commit
d178380 replaced it by a 2 ns input budget, which keeps that crossing inside
the 12 ns bound after the tree's 7.4 ns latency by estimate. The trees have
not been rebuilt on that constraint yet. The next worst,
``res_ready`` into the output formatter's clock gate (-0.20 ns), was repaired.

The latency of about 7.2 ns at the slow corner is high, because every subtree
is padded to the latest sink. The skew figure leaves out the on-chip
variation, which is the same 5% on every clock path, and the clock trunk's
layers are checked only on a routed database.
