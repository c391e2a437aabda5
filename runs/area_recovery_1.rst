.. ============================================================================
.. area_recovery_1.rst : where the area after the freeze went
.. ============================================================================

=====================================================
Runs A1 and A2: where the area after the freeze went
=====================================================

1. What was run
===============

Run A1 ran ``make synth THREADS=2`` at the frozen RTL (commit 1dc3bff) and at each of the
seven changes after the freeze, each in its own copy of its commit with that commit's own
scripts.
The changes sit on separate branches, so the four merge commits of the main line where
they met (385d590, 87c75ff, 0c964d6 and 5e9bcc8) were synthesized in the same way. Every
change therefore has a synthesized parent with the same RTL and scripts as its own
parent. ``make area-report-synth`` then read each of the twelve netlists.

Run A2 ran ``make area-report`` on the frozen RTL and on release 1.0. The frozen RTL is
read as run A1's netlist of 1dc3bff and the legal placement of run F2. The netlist under
run F2's placement is byte for byte the one of run A1, and run R1's netlist is byte for
byte run A1's netlist of 4f92f02. Release 1.0 is read as run R1's netlist and legal
placement.

The report's header gives its rules, wrapped here::

  Lane rule: an anonymous cell under predict/ is in lane k when every register, SRAM pin
    or port that its output reaches through logic is in g_lane[k], else in the common rest
  Reset gate rule: a logic cell of a unit with an input on a net that a reset
    synchronizer drives through buffers and inverters alone
  Multiplexer rule: AO, OA, AOI and OAI cells with two or more product terms of two or
    more inputs

Areas are LEF footprints. At synthesis they agree with the Liberty areas of the synthesis
report to 0.1 um2 (10,197.3 um2 for release 1.0). The six SRAMs (4,213.4 um2 as
footprints, 4,127.8 um2 in Liberty) are left out of every figure below.

The report was seen to fail on two bad inputs. A copy of run R1's netlist with one flop
made a latch stopped it, and so did a missing placement::

  Error: area_report.tcl, 260 area report: cannot classify line_swap/core_request_reg (DHLx1)
  make: *** [flow/flow.mk:247: area-report-synth] Error 1
  Error: area_report.tcl, 13 area report: missing or empty input build/flow/6_detail.odb
  make: *** [flow/flow.mk:253: area-report-place] Error 1

2. Synthesis at each change (run A1)
====================================

The synthesized standard-cell area of every unit at each commit is given in the following
table, in um2. The lanes column is the sum of the eight lanes, the common column is the
rest of the predictor, and the rest column holds the reset synchronizers, the clock-gate
wrappers and the top.

==========================  =======  =========  =======  ======  =======  =======  =========  ====  ========
Commit                      sched    ref_build  lanes    common  recon    nbr_mem  line_swap  rest  Total
==========================  =======  =========  =======  ======  =======  =======  =========  ====  ========
1dc3bff, frozen RTL         1,916.1  2,564.4    1,327.1  896.0   1,392.4  368.0    809.1      8.8   9,281.9
08f4d6f, reset and ports    1,917.4  2,575.3    1,325.3  906.9   1,392.1  368.0    811.7      5.6   9,302.1
b5d19bf, register copies    1,916.1  2,641.8    1,442.7  911.9   1,392.4  368.0    809.1      8.8   9,490.7
e13e312, tile-scan order    2,499.3  2,606.6    1,323.2  903.7   1,394.6  366.4    809.1      8.8   9,911.5
385d590, merge              1,917.4  2,627.9    1,442.7  911.9   1,403.0  368.0    811.7      5.6   9,488.2
87bc9fc, answer count       1,917.4  2,689.0    1,444.8  904.5   1,392.6  368.0    781.4      5.6   9,503.1
16513a0, reset gates apart  1,965.6  2,663.0    1,457.5  918.3   1,423.9  368.9    859.6      5.6   9,662.5
23cf77e, dropped fill       1,906.5  2,609.2    1,444.8  904.5   1,392.6  368.0    783.2      5.6   9,414.2
87c75ff, merge              2,504.0  2,666.3    1,447.9  907.6   1,396.7  366.4    812.6      5.6   10,107.2
0c964d6, merge              2,552.4  2,677.2    1,444.0  918.7   1,416.8  370.2    851.8      5.6   10,236.6
5e9bcc8, merge              2,557.0  2,663.9    1,444.0  918.7   1,416.8  370.2    818.8      5.6   10,194.9
4f92f02, ``-nofsm``, R1     2,557.0  2,666.2    1,447.6  916.1   1,418.8  370.2    815.8      5.6   10,197.3
==========================  =======  =========  =======  ======  =======  =======  =========  ====  ========

The delta of each change against its parent is given by unit in the following table, in
um2. The other column holds the neighbor memory, the synchronizers, the wrappers and the
top. Rounding can leave 0.2 um2 between a row and its total.

=======  =======  ======  =========  ======  ======  =====  =========  =====  ======
Change   Parent   sched   ref_build  lanes   common  recon  line_swap  other  Total
=======  =======  ======  =========  ======  ======  =====  =========  =====  ======
08f4d6f  1dc3bff  +1.3    +10.9      -1.8    +10.9   -0.3   +2.6       -3.2   +20.2
b5d19bf  1dc3bff  0.0     +77.4      +115.6  +15.9   0.0    0.0        0.0    +208.8
e13e312  1dc3bff  +583.2  +42.2      -3.9    +7.7    +2.2   0.0        -1.6   +629.6
87bc9fc  385d590  0.0     +61.1      +2.1    -7.4    -10.4  -30.3      0.0    +14.9
16513a0  385d590  +48.2   +35.1      +14.8   +6.4    +20.9  +47.9      +0.9   +174.3
23cf77e  87bc9fc  -10.9   -79.8      0.0     0.0     0.0    +1.8       0.0    -88.9
4f92f02  5e9bcc8  0.0     +2.3       +3.6    -2.6    +2.0   -3.0       0.0    +2.4
=======  =======  ======  =========  ======  ======  =====  =========  =====  ======

The same deltas are given by cell class in the following table, in um2.

=======  ======  ===========  ============  ===========  ===========  =======  ======
Change   Flops   Reset gates  Multiplexers  Other logic  Clock gates  Buffers  Total
=======  ======  ===========  ============  ===========  ===========  =======  ======
08f4d6f  -1.9    +0.8         -22.0         +40.3        0.0          +2.8     +20.2
b5d19bf  +94.4   -0.1         -77.5         +167.3       0.0          +24.5    +208.8
e13e312  +257.5  -1.3         +51.4         +240.4       +12.6        +68.9    +629.6
87bc9fc  -4.4    -4.3         -14.4         +44.0        0.0          -6.1     +14.9
16513a0  0.0     -1.5         +0.6          +149.4       0.0          +25.8    +174.3
23cf77e  -1.5    +1.1         +14.3         -94.1        0.0          -8.6     -88.9
4f92f02  -2.0    -0.3         +12.9         -8.4         0.0          +0.1     +2.4
=======  ======  ===========  ============  ===========  ===========  =======  ======

The main line took the changes in the order 385d590 (+206.3 um2), 87c75ff (+619.0),
0c964d6 (+129.4), 5e9bcc8 (-41.7) and 4f92f02 (+2.4), which adds up to the 915.4 um2
between 9,281.9 and 10,197.3 um2. The deltas against the parents add up to 961.3 um2.

Changes 87bc9fc and 23cf77e touch only the line swap and the window, yet the reference
builder moves by +61.1 and -79.8 um2 with them. One mapping run covers every unit, so a
unit can move by about 80 um2 with no change of its own RTL. A delta of that size in a
unit that a change does not touch is mapping spread, and so is the 45.9 um2 between the
two sums above.

3. Frozen RTL against release 1.0 (run A2)
==========================================

3.1 By unit and class
---------------------

The area of each unit at synthesis and at placement is given in the following table, in
um2. The frozen RTL is placed in run F2 and release 1.0 in run R1.

==========================  =======  ========  ======  ========  ========  ======
Unit                        Frozen   R1        Delta   F2        R1        Delta
                            synth    synth             placed    placed
==========================  =======  ========  ======  ========  ========  ======
Stream scheduler            1,916.1  2,557.0   +640.9  2,190.4   2,859.7   +669.3
Reference builder           2,564.4  2,666.2   +101.8  2,834.2   2,912.9   +78.7
Predictor lanes 0 to 7      1,327.1  1,447.6   +120.5  1,402.3   1,524.2   +121.9
Predictor, common rest      896.0    916.1     +20.1   979.2     1,014.1   +34.9
Reconstruction              1,392.4  1,418.8   +26.4   1,562.8   1,600.5   +37.7
Neighbor memory             368.0    370.2     +2.2    400.9     403.1     +2.2
Line swap                   809.1    815.8     +6.7    913.8     918.0     +4.2
Synchronizers and wrappers  6.9      3.8       -3.1    7.4       4.1       -3.3
Rest of the top             1.9      1.8       -0.1    356.4     293.8     -62.6
Total                       9,281.9  10,197.3  +915.4  10,647.6  11,530.4  +882.8
==========================  =======  ========  ======  ========  ========  ======

Each lane grows by 9.7 to 22.3 um2 at placement, lane 4 is the largest in both (241.1 and
254.2 um2), and the common rest holds 3,133 cells (266.8 um2) in release 1.0 that reach
the registers of at least one lane. The area of each cell class is given in the
following table, in um2.

=====================  =======  ========  ======  ========  ========  ======
Class                  Frozen   R1        Delta   F2        R1        Delta
                       synth    synth             placed    placed
=====================  =======  ========  ======  ========  ========  ======
Flops (DFF*)           3,615.2  3,957.4   +342.2  3.4       1.5       -1.9
Scan flops (SDF*)      0.0      0.0       0.0     4,514.7   4,944.8   +430.1
Reset gates            73.9     71.3      -2.6    73.9      71.3      -2.6
Multiplexers           576.9    524.1     -52.8   576.9     524.1     -52.8
Other logic            4,170.3  4,686.6   +516.3  4,170.3   4,686.6   +516.3
Clock gates (ICG*)     46.2     58.8      +12.6   46.2      58.8      +12.6
Buffers and inverters  799.1    898.7     +99.6   1,124.7   1,099.1   -25.6
Tie cells              0.4      0.4       0.0     4.4       4.2       -0.2
Taps                   0.0      0.0       0.0     133.2     140.0     +6.8
Total                  9,281.9  10,197.3  +915.4  10,647.6  11,530.4  +882.8
=====================  =======  ========  ======  ========  ========  ======

3.2 Where the 915 um2 went
--------------------------

The synthesized growth is split by unit and class in the following table, in um2. The
other column holds the neighbor memory, the synchronizers, the wrappers and the top.

============  ======  =========  ======  ======  =====  =========  =====  ======
Class         sched   ref_build  lanes   common  recon  line_swap  other  Total
============  ======  =========  ======  ======  =====  =========  =====  ======
Flops         +255.8  +10.5      +84.6   -0.9    0.0    -5.8       -1.9   +342.2
Reset gates   +0.5    +0.2       0.0     +0.1    +0.7   -4.0       -0.1   -2.6
Multiplexers  +52.4   +3.1       -103.4  +0.5    -5.2   0.0        -0.1   -52.8
Other logic   +257.3  +79.3      +135.3  +8.2    +27.5  +8.1       +0.6   +516.3
Clock gates   +12.6   0.0        0.0     0.0     0.0    0.0        0.0    +12.6
Buffers       +62.4   +8.7       +3.6    +12.3   +3.5   +8.5       +0.8   +99.6
Total         +640.9  +101.8     +120.5  +20.1   +26.4  +6.7       -1.0   +915.4
============  ======  =========  ======  ======  =====  =========  =====  ======

3.3 Scan swap and placement repair
----------------------------------

What the flow adds between synthesis and the legal placement is given in the following
table. Run F2 ran the flow of commit 3a9279d in the core of 224.64 x 140.40 um that
preceded the freeze, and run R1 the release flow in the frozen core of 228.96 x 142.56 um.

==========================================  =====================  =====================
Step                                        Run F2 (frozen RTL)    Run R1
==========================================  =====================  =====================
Synthesized cells                           9,281.9 um2            10,197.3 um2
Scan swap, DFFHQNx1 to SDFHx1               +902.9 (12,386 flops)  +988.9 (13,566 flops)
Buffers and inverters added at placement    +325.6 (1,325 cells)   +200.4 (1,224 cells)
Taps                                        +133.2 (4,569)         +140.0 (4,802)
Tie cells                                   +4.0 (90)              +3.8 (85)
Placed cells                                10,647.6 um2           11,530.4 um2
Utilization of the run's own core           47.1% of 31,539.5 um2  48.2% of 32,640.5 um2
==========================================  =====================  =====================

The headers of the placed reports of runs R1 and F2 read::

  Core 32640.5 um2, filled to 48.2% by the cells and macros.
  Core 31539.5 um2, filled to 47.1% by the cells and macros.

Each scan swap adds 0.0729 um2. In the frozen core, run F2's cells and the SRAMs fill
45.5%, which is the figure of the freeze. The frozen RTL has not been placed by the
release flow, so the difference in repair buffers (125.2 um2 fewer in R1) belongs to the
flow and the outline as much as to the RTL.

4. Diagnosis
============

Two thirds of the growth is the tile-scan order of commit e13e312. The scheduler gains
883 flops (257.5 um2, and 321.9 um2 once they are scan flops) and about 370 um2 of
logic, selects, clock gates and buffers to read and write them. The window's CTU
addresses (``bank_address``, ``order_address``, ``next_address`` and ``last``) are 1,280
flops in release 1.0, against the 512 of ``current`` and ``last`` in the frozen netlist.

The register copies of commit b5d19bf add 208.8 um2. The 324 flops are 94.4 um2, and
each lane loses about 11 um2 of and-or selects and gains about 15 um2 of other logic,
because a 2-bit slice of the select no longer shares its decode. The reference builder's
share (+77.4 um2) lies within the mapping spread of section 2.

Keeping the reset and clear gates apart (16513a0) adds 174.3 um2 against its parent and
129.4 um2 on the main line, almost all of it other logic and buffers. The reset gate class
hardly moves (73.9 to 71.3 um2), because the frozen netlist already held 726 gates with an
input on the reset distribution, in which ABC had merged the reset with the next-state
logic. Release 1.0 holds 810 such gates, while the second ABC run in run A1's log of
4f92f02 maps 1,387 gates and 328 inverters. The other gates of that run apply clears,
which do not take the reset as an input, so the report counts them as other logic.

The two fixes from the directed tests together take 74.0 um2 away (87bc9fc and 23cf77e
against 385d590), and the single reset synchronizer 3.1 um2. ``-nofsm`` adds 2.4 um2.

The 46% starting utilization of the frozen core allows 0.46 x 32,640.5 - 4,213.4 =
10,801.2 um2 of cells at placement. Run R1 places 11,530.4 um2, so 729.2 um2 must go.

5. Candidates for recovery
==========================

The candidates that the figures support are ranked in the following table. No saving has
been measured, so each figure is the area that the item costs now, not what a change
would recover.

====  ==============================  ===================================  ===========================
Rank  Unit and class                  Area now                             Source
====  ==============================  ===================================  ===========================
1     Scheduler, window CTU           +669.3 um2 placed since the freeze.  Run A2, netlist counts
      addresses, scan flops and       The 1,280 address flops are 466.6
      their selects                   um2 as scan flops, of which 768
                                      (279.9 um2) are new
2     Lanes and reference builder,    +208.8 um2 synthesized, 324 flops    Run A1, b5d19bf
      register copies, flops and      (118.1 um2 as scan flops)
      other logic
3     Every unit, reset and clear     +174.3 um2 synthesized (+129.4 on    Run A1, 16513a0
      gates kept apart, other logic   the main line)
      and buffers
4     Top and units, buffers added    +200.4 um2 placed, 1,224 cells       Run A2, R1
      at placement
5     Predictor, reference builder,   245 flops that the next unit never   Run X3 count, 0.3645 um2
      neighbor memory, unread         reads, 89.3 um2 as scan flops        per SDFHx1
      register bits
====  ==============================  ===================================  ===========================

Items 2 to 5 together cost 672.8 um2, less than the 729.2 um2 needed. Items 2 to 4 were
each added to meet a target: setup at SS (item 2), the four-state run (item 3) and the
port buffers, slew and capacitance (item 4). Without item 1 the growth since the freeze
cannot give back the 729.2 um2, and the rest would have to come from logic that predates
the freeze. The scan swap (988.9 um2) and the taps (140.0 um2) are set by full scan and
by the kit.

6. Not run
==========

No candidate was tried. None of run A1's netlists was placed, and the frozen RTL was not
placed by the release flow or in the frozen core, so the placed deltas of section 3 mix
the RTL with the flow and the outline. The lane rule was not checked against the RTL
beyond the lane registers' names. The clear gates are not found by the reset gate rule.
The unread bits of item 5 come from run X3's count, and their input logic is not
counted.
