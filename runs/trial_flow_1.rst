.. ============================================================================
.. trial_flow_1.rst : runs F11 and F12, the new flow at full size
.. ============================================================================

==============================================
Runs F11 and F12: the new flow at full size
==============================================

1. What was run
===============

Run F11 ran ``make route-detail THREADS=8`` in a clean build folder on commit c59553c
with the scheduler commits up to 9324a4b merged: the leaf split of run C5, scan
stitching without ``optimize_mirroring``, and release 1.0's synthesis and placement.
Run F12 ran ``make route-global THREADS=8`` on the flow of commit d4603f1, which main
holds: every change of runs X4 and P7 to P10 as well. Both shared the machine with other
runs, so their stage times are not representative.

2. Results
==========

The stage figures are given in the following table, beside run R1. Setup and hold are at
SS in mode ``func`` (hold at FF where it is lower), with ideal clocks at placement,
placement parasitics after the tree and global-route parasitics at global route.

==========================================  ===============  ===============  ===============
Figure                                      R1               F11              F12
==========================================  ===============  ===============  ===============
Starting utilization                        48.2%            48.3%            45.2%
Placement, setup WNS / TNS                  -29.2 / -2.06    -70.5 / -32.8    -5.3 / -0.04
Tree, setup repair cells / hold buffers     137 / 1,314      250 / 1,699      132 / 1,402
After the tree, setup WNS / TNS             +1.1 / 0.0       -51.4 / -0.58    -19.5 / -0.06
Global route, setup WNS / TNS               -26.2 / -1.45    -43.6 / -1.67    -45.5 / -0.46
Global route, hold SS / FF (ps)             n/a              +9.4 / +6.7      +13.4 / +8.0
Global-route overflow                       0                0                0
==========================================  ===============  ===============  ===============

Times are in ps and TNS in ns. In run F12, with global-route parasitics, the worst clock
sink slew at TT is 48.5 ps (on an ``ICGx5`` leaf of the scheduler's queue), and no sink is
over 50 ps. The skew of all core_clk sinks is 47.5 ps at SS and 33.0 ps at FF, and of
fab_clk 23.6 and 14.8 ps.

3. Diagnosis
============

Run F11's placement missed setup by 70 ps where R1's missed by 29 ps, on predictor paths
whose RTL did not change. Its RTL differs from R1's only in the scheduler and in the resets of four registers, so the
difference is the placer's response to another netlist, not a cause in the predictor.
Run F12's placement repair, which runs ``repair_timing`` before legalization, holds the
placement at -5.3 ps.

Run F12's worst path at global route runs from ``predict/bank_even[1]`` through 25 gates
to ``pi_base[13]`` of lane 6, with 44 ps of clock skew against it (the launch leaf at 327
ps, the capture leaf at 283 ps). After the tree only three endpoints were below -16 ps, and the next was at -2.1 ps.
Area mapping made such paths deeper, and the ECO on the routed database has to close
them, as it closed -54.6 ps in run R1.

4. Run F11 after detailed route
===============================

Run F11's detailed route reached zero violations after five iterations (41,800 after the
first, then 7,471, 6,017, 4 and 4) in 7,402 s. Its ECO stage, release 1.0's ECO script,
then ran with 8 threads on the extracted database. Its summary is given in the following
table, beside run R1's (ps and ns, mode ``func`` at SS unless stated).

====================================  ======================  ======================
Figure                                R1                      F11
====================================  ======================  ======================
Before the ECO, setup WNS / TNS       -54.6 / -1.99           -52.7 / -2.11
Before the ECO, hold SS / FF          -9.6 / -6.0             +7.7 / +3.4
Before the ECO, setup ``shift`` SS    -14.2                   -1.3
After its repair, setup WNS / TNS     +0.1 / 0.0              -6.7 / -0.02
After its repair, hold SS / FF        +26.1 / +10.0           +12.5 / +10.0
====================================  ======================  ======================

On the same extracted parasitics before the ECO, read one corner a session with
propagated clocks, the worst clock sink slew at TT is 48.5 ps, on an ``ICGx4`` leaf of the
reference builder, against 57.8 ps at sign-off in run R1. The core_clk sinks spread
56.7 ps at SS and 33.8 ps at FF, against 48.8 and 30.9 ps in R1, so the split leaves keep
the slew margin but do not narrow the skew. The fab_clk sinks spread 17.2 and 10.7 ps.

5. Not run
==========

Run F12 stopped at global route by design: its detailed route takes about two hours,
which would have ended after this record was written. Run F11 was not taken past its ECO
stage, whose changed nets were left with global routes only, and neither run has a full
route after the ECO, sign-off or own-check figures. The slew and skew figures above are
read with the project's own scripts on extracted parasitics, not by the sign-off run.
