Run 23: make signoff with the full routing pass, one round, stopped
===================================================================

A clean clone of commit 74eaf95 ran
``make signoff ROUTE_ROUNDS=1 THREADS=6 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``
beside run 22. It differs from run 21 in the global-route session: the
antenna repair places diodes alone, and the design is routed globally once
more after the diodes and their legalisation, so that the detailed router
starts from guides of the final placement.

=============================================== ==================
Step                                            Result
=============================================== ==================
global-route overflow, routing stage            31,053
after repair on the global route                33,166
repair                                          258 buffers, 878 cells resized, hold at 251 endpoints
slack on the global route after repair          +0.471 ns setup (ss), +0.295 and +0.042 ns hold (ss, ff)
diodes                                          3,738
global-route overflow after the diodes          39,108
trunk nets changed                              0 of 1,069
=============================================== ==================

The detailed router's first round again printed the marker warnings of run
21 (77,236 by 20% of the round, after 23 minutes on 6 threads), while run
22's first pass, which routes the unrepaired design, printed none and took
15 minutes for the whole round on 10 threads. A fresh global route after the
diodes therefore did not remove the cause. At that rate the round would
have taken about two hours before sign-off could start, so the run was
stopped to give its cores to run 22.

What was not checked
--------------------

The cause of the warnings is still open. They come with the repaired
design, not with the separate session. With the 3,738 diodes removed from
this run's database and the design routed globally again, the first round
still printed 28,124 warnings by 10% of the round, which it reached after 2
minutes on 12 threads, and the trial was then stopped, so whether the round
would have been slow was not seen. The repair buffers, the resized cells and
the legalisation after the repair were not tried apart. No detailed
route, sign-off or own check ran on this build, so the full pass has no
figures after global routing.
