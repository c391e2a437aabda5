.. ============================================================================
.. release_1_2_r8.rst : run R8, release 1.2 rebuilt for its release run
.. ============================================================================

===================================================
Run R8: release 1.2 rebuilt for its release run
===================================================

1. What was run
===============

Release 1.2 is commit 3531301, the layout of run R7 (runs/release_1_2_r7.rst). The release
sign-off run of R7's checkout did not end before the machine stopped, and R7's build
folder was lost with it. Run R8 is ``make signoff THREADS=8`` in a clean clone of main at
3531301, beside the lock, from an empty build folder, started at 17:49 UTC. The checkout
did not change during the run. Commit 3531301 holds the flow inputs of dde0477, R7's
commit, with R7's views and recorded figures.

These runs shared the machine with R8:

======  ==============================================  ===========  =======  =============
Run     What                                            Commit       Threads  Time (UTC)
======  ==============================================  ===========  =======  =============
CI      ``.ci/run`` in a clean clone, empty HOME        3531301      6        17:50 - 18:17
T2      ``make ci-early``, then the flow to global      0cdf9f0      4        18:20 - 19:40
        route from an empty build folder
T3      the global-route stage on R8's ``7_cts.odb``    3531301      4        19:39 - 20:09
CI      ``.ci/run`` in a clean clone, empty HOME        a8ba574      6        22:24 - 22:53
======  ==============================================  ===========  =======  =============

Both local CI runs passed, in about 27 and 29 minutes (lock, design, bench, coverage,
mutants, the status test, the flow to global placement with the floorplan check, and the
early sign-off run).

2. Stage sums
=============

The MD5 sums of R8's stage outputs equal those of R7 (``runs/r7/stage_sums.txt``) at
every stage that R8 has reached, from ``1_synth.v`` to the ECO's ``9_eco.odb``. The detailed route
repeated R7's violations by iteration exactly (39,903, 7,499, 6,122, 393, 46, 4, 4, 0).
The ECO reached R7's figures after legalization (setup +8.0 ps at SS, hold +9.6 ps at FF
in func). R8's sums are in ``runs/r8/stage_sums.txt``.

3. Run time by stage
====================

Seconds by stage (``runs/r8/runtimes.txt``) beside runs R6 and R7, all with 8 threads:

=====================  ==========  ==========  ==========
Stage                  Run R6      Run R7      Run R8
=====================  ==========  ==========  ==========
synth                  55          84          127
floorplan              5           8           12
pdn                    61          89          114
scan                   5           7           14
place_global           493         689         928
place_detail           124         183         231
scan_stitch            28          42          52
cts                    262         370         541
route_global           422         1,583       1,824
route_detail           5,448       5,966       12,499
eco                    1,104       995         1,689
eco_route              5,775       2,273       stopped
=====================  ==========  ==========  ==========

R8 ran on a machine of the same kind (15 cores, 48 GiB, an Intel Xeon at 2.00 GHz) that
ran slower than R7's. Its detailed route kept 7.7 to 7.8 threads busy in each iteration
and took 2.1 times as long as R7's for the same result. The first iteration alone took
43.5 minutes and the second 59.7. The first local CI run and runs T2 and T3 shared the
machine up to detailed route, the profiles of section 4 (4 threads) shared it during
detailed route, and a second local CI run shared the ECO.

4. Where global route spends its time
=====================================

Global route took 1,583 s in R7 against 422 s in release 1.1's run R6, both with 8
threads. Runs T2 and T3 ran the stage with 4 threads, one on release 1.1's tree
(0cdf9f0, whose ``7_cts.odb`` and ``8_route_global.odb`` have the MD5 sums of run R6) and
one on release 1.2's (the ``8_route_global.odb`` of T3 has R7's MD5). The logs carry no
times, so ``flow/log_trace.sh`` stamped each line as it was written
(``runs/r8/route_global_trace_0cdf9f0.txt`` and ``runs/r8/route_global_trace_3531301.txt``).
The phases of the stage:

==================================  ======================  ======================
Phase                               Release 1.1 (T2)        Release 1.2 (T3)
==================================  ======================  ======================
Global route                        91 s                    85 s
Timing reports before the repairs   40 s                    40 s
Design repair                       85 s: 81 slew misses,   536 s: 88 slew misses,
                                    178 buffers in 79 nets  1 capacitance miss, 206
                                                            buffers in 86 nets
Setup repair                        435 s: 781 endpoints    801 s: 825 endpoints
                                    from -49.9 ps, 1,328    from -57.3 ps, 1,250
                                    moves, to -12.2 ps      moves, to -8.7 ps
Hold repair, placement, reroute     40 s: 61 endpoints, 66  280 s: 80 endpoints, 87
                                    buffers, 982 nets       buffers (265 s), 932 nets
Reading and final reports           49 s                    62 s
Whole stage                         740 s                   1,804 s
==================================  ======================  ======================

So the extra time is in the three repairs, not in the router, and each repair takes
longer for a like amount of work: the setup repair spends 0.64 s a move against 0.33 s,
the design repair six times as long for a few more nets, and the hold repair at least
seven times as long for 80 endpoints against 61. Run P15 (runs/step_copies_1.rst),
the step copies without the leaf change of dde0477, already took 1,452 s with 4 threads,
so the time came with the netlist and placement of the step copies (7a651d2).

``flow/profile_repair.sh`` ran the stage on each tree database up to its design repair
and sampled the repair alone with perf (``runs/r8/repair_profile.txt``):

==================================  ======================  ======================
Figure                              Release 1.1             Release 1.2
==================================  ======================  ======================
Design repair, 4 threads            118 s                   628 s
Samples in ``grt::``                17.3%                   26.8%
Samples in ``_Rb_tree_increment``   30.5%                   56.4%
Samples in ``sta::`` and ``est::``  23.5%                   3.8%
==================================  ======================  ======================

The ``grt::`` samples are FastRoute's overflow and congestion passes
(``check2DEdgesUsage``, ``getOverflow2Dmaze``, ``updateCongestionHistory``), and the
walk of an ordered set (``std::_Rb_tree_increment``) lies under them. A call-graph
sample of 25 s, taken by hand with perf's DWARF unwinding on release 1.2, places them
under ``GlobalRouter::updateDirtyRoutes``, which the resizer calls from
``resizeToTargetSlew`` through ``ensureWireParasitic`` for each repeater that it tries.
So every repair move reroutes its nets with the whole router. Taken as shares of the
repair's time, the router and the set walk take about 520 s on release 1.2 against about
56 s on release 1.1, for 206 buffers against 178, while the timer takes about 25 s on
each. The first global route of release 1.2 also needed two overflow-removal iterations
against one for release 1.1, which fits a placement with more edges at capacity, but
which edges send the incremental reroutes into their long passes was not traced. The
stage is 12% of R7's run time, and its result does not depend on the thread count (T3
wrote R7's database with 4 threads).

5. Excepted endpoints
=====================

The record check of R7's first sign-off run found 3,490 excepted endpoints against
3,482 in release 1.1. The early sign-off runs of 0cdf9f0 (in T2) and of 3531301 (in the
CI run), which read the placed netlist before scan stitching, give 6,702 and 6,726
(``runs/r8/early_exceptions.txt``). Every functional-mode exception covers the same count
in both. The whole difference lies in the two shift-mode exceptions of the reset ports
(``ipr_shift.sdc``, lines 81 and 82), which cover 2,241 endpoints against 2,229. The
endpoint pins that are new in 3531301 are exactly twelve: the D and SI pins of the six
step copies (``step_filter``, ``step_dc_top`` and ``step_dc_left``, two bits each).
The step copies have a synchronous reset, which the reset ports reach in shift mode
through the reset bypass. The final figure's difference
of 8 (4 in each of the two exceptions) was not split further, because release 1.1's
final database was not rebuilt for this comparison.

6. Sign-off
===========

R8 did not reach its sign-off run. At 22:53 UTC, about 4 minutes into its ECO route, it
was stopped, since the machine was not free for the rest of the run. The stage runner
keeps every finished stage in R8's build folder, so a later ``make signoff THREADS=8``
in the same checkout starts again at the ECO route, if that folder is still there. The
release run of release 1.2 with the release bars is therefore still open.

7. Own checks, views and xprop
==============================

Not reached (section 6).
