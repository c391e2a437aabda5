.. ============================================================================
.. cts_leaves_3.rst : runs C4 and C5, long clock leaves split in the tree stage
.. ============================================================================

==========================================================
Runs C4 and C5: long clock leaves split in the tree stage
==========================================================

1. What was run
===============

Both runs took run R1's scan chains and R1's placement stitched again without
``optimize_mirroring`` (run RP1, database 2e2c4b46) through the tree stage and global
route, with 4 threads, while other runs shared the machine. Run C4 is the tree stage of
release 1.0 with only ``optimize_mirroring`` removed. Run C5 adds the leaf split of commit
eb7e5bb. Neither was routed in detail.

2. Cause
========

Release 1.0 ended with the clock pin slew at TT 2.2 ps under the sign-off bound of 60 ps,
and run F10 left one pin at 60.1 ps on an ``ICGx5`` leaf whose wire alone adds 22 ps at SS
(runs/eco_slew_1.rst). The tree stage sized leaves on placement parasitics, which showed
almost none of that wire (0.4 ps where the route added 12 to 16 ps), because leaf nets
route on M2 and M3. In R1, the leaf's wire length tracked its final slew at TT best:
``ICGx5`` leaves under 60 um of wire reached at most 46 ps. Sizing for balance had also
weakened five leaves of run C4 to ``ICGx1``, at up to 102 ps at SS and 69 ps at TT.

3. Fix
======

The wire of each leaf is estimated as a spanning tree over its flops and its centre. A
leaf over 60 um is halved across its longer side before the tree is built, as leaves over
18 flops already were. Leaf sizing no longer weakens a driver past 60 ps of sink slew at
SS, and a driver still over that goes one size up.

4. Results
==========

The figures are given in the following table. Slew and skew at global route use
global-route parasitics, which matched R1's extracted figures to within about 2.5 ps
(60.3 against 57.8 ps for the slew at TT, 48.1 and 30.6 against 48.8 and 30.9 ps for the
skew).

==============================================  ===============  ===============  ===============
Figure                                          R1               C4               C5
==============================================  ===============  ===============  ===============
core_clk leaves                                 985              973              1,153
Worst sink slew after the tree, SS / TT (ps)    77.3 / 52.3      102.0 / 69.3     60.1 / 41.0
Worst sink slew at global route, SS / TT (ps)   82.2 / 60.3      108.4 / 73.5     65.5 / 44.9
Leaves with a pin over 50 ps at TT              22               23               0
Hold buffers of the tree stage                  1,314            1,377            1,595
Setup WNS / TNS at SS, global route             -26.2 / -1.45    -20.6 / -0.25    -13.5 / -0.08
core_clk skew SS / FF at global route (ps)      48.1 / 30.6      50.9 / 31.5      43.9 / 28.2
Slew at FF, data nets, global route (ps)        265.3            263.5            247.5
Tree stage / global route (s)                   632 / 922        430 / 688        382 / 547
==============================================  ===============  ===============  ===============

The split costs 218 hold buffers against run C4, and the scan hops between leaves rise
from 1,960 to 2,232. The skew at FF falls within the own budget of 30 ps at global route,
and at SS it stays open at 43.9 ps.

The own clock-tree check, which falls back to a placement estimate at 51 ohm/um without
routed wires, reads 66.6 and 57.1 ps of skew for C5 against 52.1 and 40.6 ps for R1. It
makes one long tree net to the SRAM clock buffers of the ``above_even`` pair about 36 ps
late. Only the check on an extracted final database settles which figure holds.

5. Not run
==========

Neither run went past global route, so the sign-off slew and skew are not measured. The
ECO's leaf step may still weaken a leaf to 64 ps at SS on extracted parasitics, about 45
to 51 ps at TT from R1's figures, so the final margin against the own 55 ps also depends
on the ECO.
