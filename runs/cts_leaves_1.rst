.. ============================================================================
.. cts_leaves_1.rst : sized clock leaves and scan chains in leaf order
.. ============================================================================

=============================================================
Runs G1 and C3: clock leaves sized at SS, chains by leaf
=============================================================

1. What was run
===============

Run G1 took the frozen RTL (main at f362bc5) through synthesis, placement, scan stitching,
the clock tree stage and global route with the flow of commit 684c886, 6 to 8 threads. Its
clock tree stage differs from run F1's in four points: leaf clusters of 16 flops instead of
20, each leaf driver sized toward the median mean sink arrival of its clock, every scan
chain reordered after the tree so that it visits its flops leaf driver by leaf driver, and
a clock wire rule of double spacing at minimum width. Run C3 built the tree alone on the
scan-stitched placement of run F3 three times, with 2 threads, to compare settings of the
tree builder. The tree stage of run F3 itself is given for reference.

2. Cause
========

In run F1 neighbouring flops on different leaves differed by up to 114 ps in clock arrival,
so 5,285 of the 7,244 hold buffers went on scan inputs: a chain in placement order
changes leaf at almost every hop. The tree builder spreads the leaf drivers' inputs by
about 40 ps, and the drivers add their own delay by kind and load (the tree stage log of
run C2 in runs/cts_balance_1.rst).

3. Result
=========

With the chains in leaf order, 10,778 of the 12,366 hops of G1 join two flops of one leaf
and see no skew at all. The leaves are taken from late to early in steps of 10 ps, so a
hop between leaves rarely ends on a later clock. The figures are given in the following
table, at placement parasitics with the M5 clock wire estimate.

================================================  ===============  ===============  ===============
Figure                                            F1 (1b31f40)     G1 (684c886)     F3 (385d590)
================================================  ===============  ===============  ===============
Leaf drivers, core_clk                            not counted      781              801
Hops inside one leaf                              not counted      10,778           10,985
Hops between leaves                               not counted      1,588            1,705
Hold WNS at SS before hold repair                 -69.9 ps         -41.6 ps         -50.4 ps
Endpoints missing hold before repair              8,282 (T1)       831              not counted
Hold buffers added at the tree                    7,244            1,489            1,671
Setup WNS at SS after repair                      +0.6 ps          -18.4 ps         -3.9 ps
Hold WNS at SS and FF after repair                +11.9, +5.7 ps   +19.4, +5.9 ps   +10.0, +6.6 ps
================================================  ===============  ===============  ===============

The scan shift simulation passed on the tree of run G1 (20 chains, 12,386 flops), read in
the new order from ``scan_order.txt``.

4. Leaf sizing and the tree builder
===================================

Sizing helps less than hoped. On run F3's placement the mean sink arrival of the core_clk
leaves spread from 268.9 to 333.5 ps before sizing and from 256.0 to 315.2 ps after three
passes (5% to 95%: 281.2 to 319.8 ps, then 271.5 to 306.9 ps). A first version that tried
two steps at once and the DC clock gates drove the latest leaves later (to 366 ps), because
larger gates load the tree net above them, which each trial on its own does not see; it was
dropped. The tree builder settings of run C3 are given in the following table.

=================================================  ==============================  ==============================
Tree builder settings (C3)                          core_clk leaves before sizing   After sizing
=================================================  ==============================  ==============================
As committed (BUFx12, repair of clock nets)         268.9 to 333.5 ps               256.0 to 315.2 ps
Sink clustering of 8 within 40 um, level balance    276.5 to 349.6 ps               245.1 to 341.6 ps
Buffers every 30 um                                 287.6 to 348.3 ps               276.4 to 331.5 ps
=================================================  ==============================  ==============================

Neither setting narrowed the spread, so the committed tree stays. About 60 ps between the
earliest and latest leaf remain at placement, twice the project's own skew budget of
30 ps. Hold no longer depends on that spread, since most scan hops stay inside a leaf.

5. What was not run
===================

Runs G1 and C3 were not routed. The own clock tree check ran only on routed databases, so
its figures for this tree come with the next full pass.
