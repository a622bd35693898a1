Run 08: first routing pass after the clock trees
=================================================

This run carries the tree database of run 07 through routing however
congested, so that the later checks get a first figure
(``make route final ROUTE_FIRST_PASS=1``, 12 threads, flow of commit 08b4760). A
first pass takes 10 rounds of congestion repair, goes on past overflow and
stops the detailed router after two iterations.

Global routing of the tree database ended with 99,903 overflow in 4.8
minutes, against 77,028 on the placement alone (run 05): the trees, their
padding cells and the hold buffers add the rest. Timing on global-route
parasitics, before and after the stage's repair::

    After global routing
    corner        setup_wns  setup_tns   hold_wns   hold_tns
    slow             -0.439     -0.832      0.192      0.000
    fast              4.576      0.000     -0.041     -0.084

    repair_timing -setup: WNS -0.439 -> +0.148 (3 endpoints, output formatter)
    repair_timing -hold:  WNS -0.041 -> -0.003 (RSZ-0064, 213 endpoints found)

The incremental global route that follows the repair's legalisation did not
end: it ran single-threaded for more than 50 minutes on the congested design,
and the run was stopped there at the end of the session, so no detailed
routing, antenna, GDS or full sign-off figure exists.

An earlier detailed-route trial on run 05's placement without trees (8
threads, no timing) reached half of its first iteration in 15 minutes with
38,631 violations before it was stopped, which shows the same picture: the
detailed router cannot absorb this much overflow.

What failed or went unchecked: detailed routing, antenna repair, fill, the
stream, the rule check on routed wires (a trial showed that the detailed
router puts clock trunk segments on met1 and met2 near pins unless the trunk
is routed on met3 and met4 alone first), the idle-power ratio and the full
sign-off.
