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
and 384 inserted (381 for hold, 3 for slew); SLVT share 12.4%. Slew at FF 280.8 ps.
