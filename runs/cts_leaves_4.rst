.. ============================================================================
.. cts_leaves_4.rst : run C7, clock leaves bounded by their reach
.. ============================================================================

==================================================
Run C7: clock leaves bounded by their reach
==================================================

1. What was run
===============

Run C7 took run F14's stitched database (``6_1_stitch.odb``, MD5 6f532abc, the step
copies of 7a651d2) through the tree stage and global route of commit dde0477 with 6
threads, beside release run R7, which had started from an empty build folder at the same
commit. It was not routed in detail. ``flow/leaf_report.tcl`` (commit of this record)
read both global routes: each clock net with its driver, clock pins, spanning tree, the
farthest clock pin from the pins' centre and from the driver, and the worst clock pin
slew at TT with global-route parasitics (``runs/c7/leaves_f14.txt``,
``runs/c7/leaves_c7.txt``, twelve worst of each).

2. Cause
========

Run F14 ended its route with one clock pin over the own margin of 55 ps at TT:
``line_swap/core_side.fill_last_q_reg/CLK``, 67.2 ps at TT after the ECO's route and
78.5 ps at SS after the detailed route (runs/eco_route_incremental_2.rst). Its leaf,
driven by the synthesis gate ``line_swap/_6383_`` (``ICGx5``) on net ``line_swap/_3620_``,
holds 16 clock pins in two groups: ten ``fill_data`` flops beside the gate near x = 137 um,
and five ``fill_word`` flops with ``fill_last_q`` near x = 114 um, the last 13 um further
down. Its spanning tree of 54.2 um passed the tree stage's 60 um bound, and placement
parasitics gave it 39.3 ps at TT after the tree. Global route took it on M1 to M3 only
(27 M2, 11 M3 and 15 M1 guides), up 9 um from the gate, 22 um across on M2 and 25 um down
on M3, so the farthest pin sat 37.0 um from the gate along a route of about 56 um, at
72.7 ps at TT.

The spanning tree bounds a leaf's load, not the series wire to its farthest pin. Of F14's
1,071 leaf nets, 4 reach beyond 24 um from their pins' centre and 3 beyond 28 um; every
other leaf net over 45 ps at global route lies within 16.5 um (``runs/c7/leaves_f14.txt``).

3. Fix
======

Commit dde0477: a group of flops whose farthest member lies more than 24 um from its
centre is halved across its longer side in the tree stage, as groups over 18 flops or
60 um of spanning tree already were. The stage's log counts these halvings.

4. Results
==========

The tree stage of C7 printed ``clock leaves: 224 gates, 716 clones, 142 buffers, 55
halved for wire, 5 for reach`` against 711 clones in F14. F14's columns are from its own
logs and its global route read by the same script.

=====================================  ====================  ====================
Figure                                 Run F14 (fdb6527)     Run C7 (dde0477)
=====================================  ====================  ====================
Hold buffers of the tree stage         1,469                 1,363
Tree stage, setup and hold at SS       -0.7 ps, +8.4 ps      +0.1 ps, +9.7 ps
Tree stage, hold at FF                 +7.9 ps               +8.0 ps
Global route overflow                  0                     0
Global route, setup at SS (WNS, TNS)   -8.0 ps, -17.6 ps     -8.7 ps, -9.0 ps
Global route, hold at SS and FF        +13.9, +8.1 ps        +10.4, +8.0 ps
Leaf nets beyond 24 um of reach        4 of 1,071            0 of 1,076
Worst clock pin slew at TT, GRT        72.7 ps (leaf above)  50.4 ps (a tree net,
                                                             ``clknet_7_65``)
Worst leaf net at TT, GRT              72.7 ps               47.8 ps
=====================================  ====================  ====================

The leaf of ``line_swap/_3620_`` now holds 8 pins at 33.5 ps, and the far group has
leaves of its own. The tree net ``clknet_7_65__leaf_core_clk`` (``BUFx12``, 8 pins) was at
45.1 ps in F14; in run F13 the worst such tree net read 72.4 ps at global route and the
layout that it became (R6) ended at 48.4 ps at TT after route, so global route reads tree
nets high.

Run R7's tree stage wrote a ``7_cts.odb`` with the MD5 of C7's (cfde99bc), so the
release run carries this tree. Its clock pin slew after route is given in its record.
