.. ============================================================================
.. cts_leaves_2.rst : leaves of bounded size and split late leaves
.. ============================================================================

==========================================================
Runs F5 to F8: leaves of bounded size at the tree
==========================================================

1. What was run
===============

Runs F5 to F8 each rebuilt the clock tree on the scan-stitched placement of run F4
(``6_1_stitch.odb`` of commit 823cefa, copied with its stage hashes so that synthesis to
stitching did not run again). Run F5 used the tree stage of main at 5e9bcc8, with the
chain-order fix of run F4b, 8 threads. Run F6 used commit 3dfe7a4, 4 threads, in which
a k-means cluster above 18 flops is halved across its longer side until every part fits,
and leaf sizing runs up to six passes instead of three. Run F7 added to F6 a step after
sizing that gave every leaf still more than 8 ps late on the strongest driver (``ICGx5``
or ``BUFx12``, 8 flops or more) a copy of its driver for half of its flops, followed by
four more sizing passes. F7 ran with 3 threads and was stopped in its hold repair, and its
variant of the stage was not committed. Run F8 also halved every cluster wider than 28 um
in half perimeter before the tree was built. It was stopped after leaf sizing, and its
variant was not committed either. F5 and F6 went on to global route.

2. Cause
========

In run F4 k-means left leaves of up to 26 flops, against 16 on average. Those leaves
broke the 60 ps clock pin slew at TT (82 ps on 63 pins) and carried the launch clock of
the worst setup path (``core_clk_leaf_buffer83``, 26 loads). With every part at 18 flops
or fewer, the clock pin slew of run F6 is given in runs/closure_2.rst.

The latest leaves after sizing are not large ones. In run F6 all 25 latest core_clk leaves
are clock gates of the scheduler at the strongest size (``ICGx5``). The tree reaches their
inputs at 271 to 279 ps, only 3 to 11 ps after the median of all core_clk leaf inputs
(268.2 ps, 5% at 259.9 ps), but their own stage takes about 53 ps. The scheduler's gated
register groups are sparse, and their leaves span up to 70 um in half perimeter, against
16 um for the median leaf (36 um at 90%). Wire, not load, makes these leaves late.

3. Result
=========

The leaf figures of the tree stage log and the timing at global route are given in the
following table, with the M5 clock wire estimate at the tree and global-route parasitics
after it.

=============================================  ==================  ==================  ==================  ==================
Figure                                         F5 (5e9bcc8)        F6 (3dfe7a4)        F7 (3dfe7a4+)       F8 (3dfe7a4+)
=============================================  ==================  ==================  ==================  ==================
core_clk leaves                                855                 982                 1,235               1,310
Mean sink arrival of the leaves, after sizing  261.6 to 314.1 ps   281.4 to 330.5 ps   281.4 to 355.8 ps   273.3 to 334.2 ps
Same, 5% to 95%                                276.7 to 304.3 ps   294.0 to 320.6 ps   294.9 to 340.5 ps   289.7 to 323.6 ps
fab_clk leaves, mean sink arrival, sized       139.9 to 154.5 ps   140.3 to 155.5 ps   140.3 to 157.4 ps   135.5 to 156.1 ps
Scan hops inside a leaf, between leaves        11,774, 1,779       11,615, 1,938       11,271, 2,282       not run
Hold buffers at the tree                       1,542               1,401               stopped             not run
Setup repair cells at the tree                 101                 85                  stopped             not run
Hold buffers at global route                   121                 79                  not run             not run
Setup WNS, TNS at SS, global route             -27.9 ps, -1.15 ns  -43.2 ps, -0.58 ns  not run             not run
Hold WNS at SS, FF, global route               +8.0, +4.5 ps       +18.9, +0.9 ps      not run             not run
Global-route overflow                          0                   0                   not run             not run
Cells after global route                       87,392              87,361              not run             not run
=============================================  ==================  ==================  ==================  ==================

Halving late leaves made the spread wider. The 253 new drivers load the tree's last
buffers, which were sized before them, so the tree itself arrived later at every leaf
below them. Sizing had shown the same effect for larger gates (runs/cts_leaves_1.rst).
The variant was dropped. Bounding the leaves' width as well (F8) added 328 leaves, and
the spread after sizing widened from 49.1 to 60.9 ps, for the same reason: the tree
builder's own spread grows with the number of leaves it must reach. F8 was stopped.

Run F6 was taken on to detailed route. Its worst setup path at global route runs from
``predict/bank_even[1]_reg`` to ``predict/g_lane[4].u_lane.pi_base[13]_reg`` with a
launch leaf at 320.2 ps and a capture leaf at 274.4 ps, so 45.8 ps of the -43.2 ps is
clock skew between two leaves of the predictor::

     6   20.4   32.0   36.9  273.1 ^ clkbuf_7_65__f_core_clk/Y (BUFx12_ASAP7_75t_L)
    15   13.4   46.7   47.1  320.2 ^ predict/_41396__leaf10/GCLK (ICGx4_ASAP7_75t_L)
    ...
     8   19.0   30.2   32.1 1083.0 ^ clkbuf_7_21__f_core_clk/Y (BUFx12_ASAP7_75t_L)
    11    6.3   25.8   33.2 1116.2 ^ predict/_41399__leaf13/GCLK (ICGx4_ASAP7_75t_L)

4. What stays open
==================

The project's skew budget of 30 ps is not met by sizing the leaves (G1), by delay ahead
of early leaves (C2), by settings of the tree builder (C3), by leaves of bounded size
(F6), by splitting late leaves (F7) or by leaves of bounded width (F8). The remaining spread lies in the tree above the
leaves. The own clock tree check was not run at the tree or at global route.
