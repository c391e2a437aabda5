.. ============================================================================
.. release_1_1_r6.rst : run R6, the release run of release 1.1
.. ============================================================================

=====================================
Run R6: the release run of release 1.1
=====================================

1. What was run
===============

``make signoff THREADS=8`` in a clean clone of main at commit 8e3527e, in a checkout
beside the lock, so that sign-off compares the lock. The build folder started empty.
The run started over from synthesis after run R5's synthesis was found to differ from
run R4's at the same flow inputs (run X7, runs/reproduction_2.rst).

While the detailed route ran, the checkout moved to later commits before the stage that
each change feeds, as runs R1 and R3 did:

==========  ===========================  ======================================================
Commit      Changed stage input          Change
==========  ===========================  ======================================================
e4f5274     ``flow/eco.tcl``             hold repair to 10 ps in up to three passes, each
                                         judged on the extracted wires (run E3)
76fd295     ``flow/eco_vt.tcl``          hold step on the clock leaves after the threshold
                                         swaps (run E4)
c4ab1ae     ``Makefile``                 ``SIGNOFF_FLAGS`` for the sign-off run of
                                         ``make signoff``
dcd6bc5     ``views/``                   R6's views, built by ``make views``
==========  ===========================  ======================================================

The other commits in between change records and documents only. None of these files is
an input of synthesis to detailed route, whose databases were made at 8e3527e.

2. Stages up to detailed route
==============================

The MD5 sums of the stage outputs (``make stage-sums``):

=====================  ==========
Output                 Run R6
=====================  ==========
1_synth.v              e08e73d1
2_floorplan.odb        dd267fc4
3_pdn.odb              4ea23fe1
4_scan.odb             a9b72275
5_global.odb           e8cb7084
6_detail.odb           30d23ba7
6_1_stitch.odb         cd46885d
7_cts.odb              4be268c5
8_route_global.odb     20e59d63
9_route.odb            028f9511
9_eco.odb              8262b77a
=====================  ==========

The synthesized netlist is the one that run X7 gave three times after commit 8e3527e.

Placement: 68,641 cells at 45.2% of the core with the SRAMs, SLVT share 11.5%; setup at
SS +0.2 ps with ideal clocks (``sched/queue_read[11]`` to
``sched/window.bank_state[21]``). Clock tree: setup at SS -0.3 ps and hold +11.8 ps at
SS and +5.8 ps at FF after the tree's repair, 1,597 hold buffers. Global route: overflow
0, setup at SS -12.3 ps (TNS -0.02 ns), hold +10.9 ps at SS and +7.9 ps at FF with
global-route parasitics; five endpoints under zero, the worst ``predict/planar_left_n[10]``
to ``predict/g_lane[6].u_lane.pi_base[13]``. Detailed route: 0 violations after 9
iterations (38,820, 7,706, 6,311, 380, 83, 3, 2, 2, 0) in 5,448 s.

Run times in seconds: synthesis 55, floorplan 5, grid 61, scan 5, global placement 493,
detailed placement 124, stitching 28, tree 262, global route 422, detailed route 5,448,
ECO 1,104.

Against the earlier release runs, at global route:

=====================  ====================  ====================  ====================
Figure                 Run R3 (311a424)      Run R4 (4f223e3)      Run R6 (8e3527e)
=====================  ====================  ====================  ====================
Setup at SS, WNS/TNS   -45.5 ps, -0.46 ns    -35.4 ps, -0.19 ns    -12.3 ps, -0.02 ns
Hold at SS and FF      +13.4, +8.0 ps        +14.7, +6.3 ps        +10.9, +7.9 ps
=====================  ====================  ====================  ====================

3. ECO
======

The routed database read, extracted, before the ECO, and after the ECO's repair (the
extracted wires of unchanged nets and estimates for new ones):

=====================  ==================  ==================
Mode and corner        Before: setup, hold After: setup, hold
=====================  ==================  ==================
func, SS               -21.5, -7.8 ps      +8.1, +14.4 ps
func, FF               +218.1, -0.7 ps     +218.1, +6.2 ps
shift, SS              +2.4, +26.9 ps      +10.3, +31.7 ps
shift, FF              +326.0, +6.0 ps     +330.9, +10.2 ps
=====================  ==================  ==================

The setup TNS at SS was -0.25 ns before. The clock-leaf steps took setup to -17.5 ps,
the resizer's threshold swaps to -0.3 ps, and the swaps of every LVT cell on the paths
under the margin (55, 1 and 1 cells) to +8.1 ps. The hold repair found 390 endpoints
under 10 ps and inserted 202 buffers; read back on the extracted wires, an SRAM address
input (``recon/wb_left_odd_group[4]`` to ``nbr_mem/left_odd_group.macro/addr_in[3]``)
stood at +6.2 ps at FF, which the resizer's own view put at +10.0 ps, so its second and
third passes inserted nothing. In all, 50 cells were resized, 439 swapped in threshold
and 384 inserted: 3 by the slew repair and 381 while the hold repair ran, against the 202
buffers of the resizer's own message (``runs/r6/eco_changes.txt`` lists each cell). SLVT
share 12.4%. Slew at FF 280.8 ps.

3.1 Full route after the ECO
----------------------------

The whole design was routed again (0 violations after 8 iterations: 38,899, 7,656, 5,910,
365, 46, 7, 7, 0; 5,775 s). Extracted:

=====================  ==========  ==========
Mode and corner        Setup WNS   Hold WNS
=====================  ==========  ==========
func, SS               -9.9 ps     +16.3 ps
func, FF               +211.9 ps   +5.9 ps
shift, SS              +7.1 ps     +31.8 ps
shift, FF              +345.1 ps   +10.0 ps
=====================  ==========  ==========

Setup TNS at SS was -0.11 ns. The route moved the ECO's +8.1 ps by 18 ps, against 0.5 ps
in run R3. The ten worst endpoints all start at ``ref_build/step[0]`` and pass through
``ref_build/place11960`` (BUFx6f, SLVT, 44 loads, 46.4 fF), whose wire to an OR3x1 load
now takes 154.5 ps with that gate. Slew at FF 272.7 ps; clock pin slew at TT 48.4 ps.

3.2 Threshold swaps
-------------------

==========================================  =============================================
Step                                        Result
==========================================  =============================================
Setup, LVT to SLVT, data cells              8 of 221 cells; setup at SS -9.9 to +7.1 ps,
                                            the shortfall under 6 ps from -360.6 to 0
Hold, SLVT to LVT                           no candidate
Hold, clock leaves                          1 of 1 leaf: ``nbr_mem/left_odd_group.macro_clock_buffer``
                                            BUFx12 LVT to SLVT; hold at FF +5.9 to +8.6 ps
==========================================  =============================================

The nine cells are in ``runs/r6/eco_vt_summary.txt``. SLVT share 12.4%. Every margin of
the stage was met: setup at SS +7.1 ps in both modes, hold at FF +8.6 ps (func) and
+10.0 ps (shift).

4. Sign-off
===========

With R6's views committed (dcd6bc5), ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
R6's checkout found every stage's inputs unchanged, and its sign-off run ended::

  SIGNOFF PASS ipr: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``PASS lock 3 of 3 items`` and ``PASS rebuilt 4 of 4 items``. It wrote
``runs/signoff.csv``, which commit 0cdf9f0 adds. The first sign-off run of the same pass
at 76fd295, before the views were committed, failed on ``rebuilt`` (the three Liberty
views of release 1.0) and was stopped. The figures of the recorded run:

=====================================  ==========================================
Figure                                 Run R6
=====================================  ==========================================
Setup at SS, func and shift            +7.07 ps and +31.78 ps
Setup at TT and FF, func               +161.22 ps and +212.29 ps
Hold at SS, TT and FF, both modes      +17.76, +15.94 and +8.63 ps
Clock pin slew at TT                   48.36 ps (sched/queue_entry_n[487])
Slew at FF                             272.7 ps (predict/_30105_/A1)
Capacitance at FF                      16.56 fF worst against 23.04 fF
Power at the workload, TT              60.07 mW (clock 6.34, SRAMs 37.98)
IR drop                                0.67% VDD (4.68 mV), 0.37% VSS (2.59 mV)
Placed cells at the end, SLVT          72,243, 12.4%
Wire length, vias                      586,110 um, 923,828
Router violations, DRC                 0, 0 (53,406 stock markers)
Equivalence, final to synthesized      143 outputs, 13,189 of 13,189 registers
Equivalence, final to RTL              143 outputs, 12,938 of 13,320 registers
                                       proved; 0 differences in 64 random runs
Gate-level bench                       12 tests on each netlist, 24 runs pass
Coverage, mutants                      99.89% lines, 99.78% branches; 30 of 30,
                                       20 of 20
=====================================  ==========================================

5. Own checks
=============

The same pass ran ``make scan-shift`` (PASS: 20 chains, 13,185 flops, 942 shift cycles)
and ``make own-checks``. Every own check passed except ``check-clock``:

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
Reserved M7 tracks          0 of 140,939 M7 shapes within 48 nm of a reserved track
Overflow                    0; 4 two-dimensional edges over capacity in the congestion report
SLVT share                  12.4% (8,933 of 72,243 cells) against 32%
Utilization at placement    45.2% (14,760 um2 with the SRAMs of 32,641 um2, 73,443 cells)
                            against 46%; 46.8% at the end
Clock tree                  core_clk skew 40.3 ps at SS and 30.5 ps at FF against the own
                            30 ps: fail, listed; insertion 288.0 ps at SS against 420 ps;
                            fab_clk skew 23.4 and 15.6 ps
Margins                     all 7 pass: setup 7.07 and 31.78 ps at SS, hold 8.63 ps at FF,
                            clock pin slew 48.36 ps at TT, slew 272.70 ps at FF
==========================  ==================================================================

The view checks (``make views-check``) passed: the LEF abstract against the layout, and
each Liberty view within 3.5 ps of flat timing at SS, TT and FF
(``runs/r6/views_check.txt``). ``make xprop`` passed on the synthesized netlist up to
907.8 ns. The pass ended ``make signoff: a part failed``, from ``check-clock`` alone.

6. Release sign-off
===================

Commit 0cdf9f0 adds the recorded ``runs/signoff.csv`` to dcd6bc5 and changes nothing else.
In a clone of 0cdf9f0 beside the lock, with a copy of R6's build folder (the sign-off
folder left out), ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` found every stage's
inputs unchanged, wrote the same stage sums, and its sign-off run ended::

  SIGNOFF PASS ipr: 30 passed; not applicable: frozen, antenna, levels, faults

with ``PASS lock 3 of 3``, ``PASS rebuilt 4 of 4`` and ``PASS record 24 of 24``
(``runs/r6/signoff_release_summary.txt``). The rest of the pass gave the results of
section 5 on the same databases: scan shift, view checks and xprop passed, and the own
checks failed on ``check-clock`` alone (core_clk skew 40.3 and 30.5 ps), so the pass
ended ``make signoff: a part failed``.

7. Stage sums
=============

``runs/r6/stage_sums.txt`` holds the MD5 of every stage output of R6, from the synthesized
netlist to the final database, DEF and netlist, so that a rerun shows the first stage at
which it parts. Two runs of this machine that used R6's databases (the recorded pass and
the release pass) wrote the same sums.

8. Not run
==========

No clean rebuild of 0cdf9f0 from an empty build folder, and no run on another machine.
The clock skew budget of 30 ps fails (section 5) and stays open. The full route after
the ECO moved setup by 18 ps, which only the threshold swaps after it took back.
