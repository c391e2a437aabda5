.. ============================================================================
.. cts_branches_1.rst : runs T4 to T7, the tails of the core_clk skew
.. ============================================================================

=================================================
Runs T4 to T7: the tails of the core_clk skew
=================================================

1. What was run
===============

``make skew-report`` on run R9's final database, then three trials of the tree stage,
each in a clone of main (ac5c545 for T4, T5 and T7, 2109f74 for T6; both hold the flow
of 782c946) with a copy of R9's build folder up to the stitched
database (``6_1_stitch.odb``), whose stages up to the scan stitching the stage runner
found unchanged. Each trial changed only ``flow/cts.tcl`` in its clone; none of the
changes is committed. T4, the first two variants of T5 and T7 were stopped in the tree stage;
T5 and T6 ran the tree stage and global route. T5 ran with 8 threads, T6 with 6 beside
it.

2. Cause
========

``make skew-report`` (``runs/r9/skew_report.txt``) reads the arrival at SS of every
core_clk sink and of each leaf driver's input and output, midway between the early and
late figures as the own check does:

- 12,096 of the 12,357 sinks lie in one window of 30 ps (252.9 to 282.9 ps). The 261
  others hang on 26 leaves.
- The leaf drivers' inputs, where the tree builder's part ends, spread from 215.4 to
  241.2 ps. The last buffers of the tree drive 3 to 20 leaves each.
- The leaf drivers add 25.3 to 46.0 ps.
- Late tail: ten ICGx5 leaves of 15 to 18 flops, 43 to 46 ps each, eight of them under
  ``clkbuf_7_42`` (20 leaves, inputs up to 241.2 ps). The tree stage's leaf balance
  sizes a late leaf up, but ICGx5 is the top of the gate ladder.
- Early tail: five BUFx4 leaves under ``clkbuf_7_14`` and ``clkbuf_7_15`` (3 and 4
  leaves, inputs 215.4 to 216.2 ps), and six ICGx4 leaves of 8 to 10 flops. The balance
  makes an early leaf weaker only while its sinks stay under 60 ps of slew at SS.

So both tails come from the spread at the leaf inputs, which the leaf sizes cannot take
up at the ends of their ladders.

3. Trials
=========

T4, the late leaves split after the tree: a gated leaf at the top of its ladder, with
8 flops or more and more than a margin later than its clock's median, was split in two by
place, with a clone of its gate on the same tree net, and all leaves were balanced again.

- With a margin of 6 ps, 209 leaves were split.
- With 15 ps, 17 were split.
- In both, after legalization, the latest leaf's mean sink arrival rose from 324.3 ps to
  353.8 and 351.5 ps, and the balance did not bring it back.
- A clone stands away from the tree buffer that was built for its gate, so a split made
  after the tree lengthens that buffer's net.

T5, the last buffers of the tree balanced before the leaves. Each last buffer's leaf
inputs were compared with the median of its clock's last buffers, through four passes.

- First variant: a late buffer with 4 leaves or more was split by place onto a clone,
  and an early one was made weaker by one step along BUFx4 to BUFx12. Only 68 of the 128
  last buffers were found, because TritonCTS's ``clkload`` cells were taken as
  non-leaf loads. 31 buffers were split and none made weaker. The leaf inputs moved from
  252.0 to 278.8 ps to 252.0 to 276.2 ps at placement parasitics.
- Second variant: ``clkload`` cells were ignored, the split was dropped, and an early
  buffer took the weakest size on the ladder that kept its leaf inputs under 60 ps of
  slew. 62 buffers were made weaker, and the leaf inputs of core_clk moved from 251.2 to
  278.8 ps to 255.5 to 278.8 ps. The same step widened fab_clk's leaf spread from 14.1 to
  19.8 ps, where that clock meets its budget.
- T5 proper: the second variant, for core_clk alone.

T6: T5 with leaves of 12 flops (at most 14) in place of 16 (at most 18).

T7: T5 with both balances aiming at the 75th percentile of their clock's arrivals in
place of the median, so that early branches and leaves take more delay. The branch
balance ended where T5's did (leaf inputs 255.5 to 278.8 ps), held by the slew bound, and
the leaf spread after the tree was 287.5 to 324.3 ps (5% to 95%, 296.4 to 317.5 ps),
against T5's 286.7 to 324.3 ps. T7 was stopped in the tree stage.

4. Results
==========

The leaf spread is the tree stage's own figure, the mean sink arrival of each leaf at
placement parasitics after the leaf balance. Latency at global route is OpenROAD's
``report_clock_latency`` on the global-route parasitics, with the SDC's clock derates
(the early figure derated down, the late one up). It therefore reads wider than the own
check's midway arrivals, and it serves only to compare the runs.

===========================================  ================  ================  ================
Figure                                       R9 (baseline)     T5                T6
===========================================  ================  ================  ================
core_clk leaves                              1,008             1,008             1,309
Leaf spread after the tree, core_clk (ps)    281.8 to 324.3    286.7 to 324.3    289.4 to 325.8
Same, 5% to 95% (ps)                         290.6 to 313.1    293.4 to 313.9    299.4 to 319.0
Hold buffers of the tree stage               1,332             1,423             1,616
Latency at global route, SS (ps)             255.8 to 345.3    262.2 to 345.6    265.2 to 346.7
Latency at global route, FF (ps)             152.6 to 207.5    156.7 to 207.5    157.8 to 212.6
Setup WNS / TNS at SS, global route (ps)     -17.4 / -43.2     -12.9 / -34.4     -18.0 / -83.9
Hold at SS / FF, global route (ps)           +9.2 / +7.0       +14.6 / +7.7      +13.8 / +7.0
Overflow                                     0                 0                 0
===========================================  ================  ================  ================

In T5 the early end moved by 4.9 ps (leaf spread) and 6.4 ps (global route at SS). The
late end did not move: the latest sink at global route is a queue entry of the scheduler,
as in R9 (``sched/queue_entry_n[551]`` against ``[560]``). At FF the spread fell by 4.1 ps.
T5 also improved setup at global route by 4.5 ps, and added 91 hold buffers in the tree
stage. T6's smaller leaves narrowed the leaf spread by 1.2 ps more, but added 301 leaves
and 284 hold buffers against R9, and setup TNS at global route doubled.

5. Conclusion
=============

Balancing the last buffers can take up the early tail, about 5 ps of the 11.8 ps by which
R9 misses the budget. The late tail is set above the last buffers: the tree builder
delivers the scheduler's queue-entry region about 26 ps after the earliest branch. Neither
weaker early branches, a later balance target nor smaller leaves reach it. Splitting late leaves after the tree
makes it worse (T4).

None of these changes is in the flow. T5 alone would not close the budget, and it has not
been routed in detail or signed off. The late tail needs a change to the tree above the
last buffers; that change was not tried here.
