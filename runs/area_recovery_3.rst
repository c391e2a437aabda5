.. ============================================================================
.. area_recovery_3.rst : release 1.1 against release 1.0, by unit
.. ============================================================================

============================================================
Release 1.1 against release 1.0: area, cells and power by unit
============================================================

1. What was run
===============

``make area-report`` (``flow/area_report.tcl``) on the synthesized netlist and the legal
placement of run R6, the release run of release 1.1 (runs/release_1_1_r6.rst), and the
same script on R6's final database (``make area-report-final``); ``make power-by-unit``
(``flow/power_by_unit.py``) on the per-instance power of R6's recorded sign-off run (TT,
the sign-off workload; each SRAM carries the 3 mW that the limits add to its Liberty
view). Release 1.0's figures are run R1's: at synthesis and placement from run A2
(runs/area_recovery_1.rst), at the end of the flow from the same two targets on R1's final
database and sign-off run (runs/release_1_1.rst, section 4). The reports of R6 are in
``runs/r6/area_synth.txt``, ``area_place.txt`` and ``area_final.txt``.

2. By unit
==========

Standard-cell area in um2, without the six SRAMs (4,213.4 um2):

==========================  ========  ========  ========  ========  ========  ========
Unit                        1.0       1.1       1.0       1.1       1.0       1.1
                            synth     synth     placed    placed    final     final
==========================  ========  ========  ========  ========  ========  ========
Stream scheduler            2,557.0   2,209.1   2,859.7   2,575.1   2,915.4   2,628.1
Reference builder           2,666.2   2,393.9   2,912.9   2,604.9   2,976.0   2,663.1
Predictor lanes 0 to 7      1,447.6   1,286.5   1,524.2   1,353.4   see below 1,356.3
Predictor, common rest      916.1     917.2     1,014.1   1,017.7   see below 1,060.5
Reconstruction              1,418.8   1,273.3   1,600.5   1,474.3   1,672.4   1,554.4
Neighbor memory             370.2     326.4     403.1     367.8     422.0     396.2
Line swap                   815.8     748.1     918.0     855.7     941.7     886.3
Synchronizers, wrappers,    5.6       5.4       297.9     297.5     see below see below
rest of the top
Total                       10,197.3  9,159.8   11,530.4  10,546.7
==========================  ========  ========  ========  ========  ========  ========

At the end of the flow the predictor is 2,603.8 um2 in release 1.0 and 2,416.8 um2 in
release 1.1, lanes and common rest together. The final totals hold the clock tree, hold
buffers, taps and fill, which the top carries (section 3).

By cell class at placement, in um2:

=====================  ========  ========  ========
Class                  1.0       1.1       Change
=====================  ========  ========  ========
Scan flops (SDF*)      4,944.8   4,805.9   -138.9
Flops (DFF*)           1.5       1.5       0.0
Reset gates            71.3      65.0      -6.3
Multiplexers           524.1     1,027.0   +502.9
Other logic            4,686.6   3,635.3   -1,051.3
Clock gates (ICG*)     58.8      58.8      0.0
Buffers and inverters  1,099.1   799.7     -299.4
Tie cells              4.2       13.4      +9.2
Taps                   140.0     140.0     0.0
Total                  11,530.4  10,546.7  -983.7
=====================  ========  ========  ========

The multiplexer and other-logic classes move together. The report's rule counts AO, OA,
AOI and OAI cells with two or more product terms of two or more inputs as multiplexers,
and the mapping of release 1.1 (``&nf`` and ``amap`` in place of ``map``,
runs/area_recovery_2.rst, section 2.4) chooses more such cells; the split was not broken
down further.

3. Cells and power at the end of the flow
=========================================

=================================  ========  ========  =========  =========  =======  =======
Unit                               Cells     Cells     Area       Area       Power    Power
                                   1.0       1.1       1.0 (um2)  1.1 (um2)  1.0      1.1
                                                                             (mW)     (mW)
=================================  ========  ========  =========  =========  =======  =======
Stream scheduler                   18,904    14,434    2,915.4    2,628.1    1.849    1.815
Reference builder                  23,234    18,594    2,976.0    2,663.1    3.066    2.781
Predictor, eight lanes and rest    22,729    19,803    2,603.8    2,416.8    6.781    6.318
Reconstruction                     10,238    8,108     1,672.4    1,554.4    4.886    4.406
Neighbor memory, logic             3,286     3,250     422.0      396.2      0.770    0.730
Line swap                          5,391     4,434     941.7      886.3      0.535    0.542
SRAMs (six)                        6         6         4,213.4    4,213.4    37.981   37.978
Top, with trunk, taps and fill     138,404   131,972   16,243.1   17,229.4   5.486    5.500
Total                              222,192   200,601   31,987.8   31,987.7   61.353   60.071
=================================  ========  ========  =========  =========  =======  =======

The power script counts 7 more cells in the neighbor memory and 7 fewer in the top than the
area report, from its own unit rule; its total cell count is the same. Release 1.1 places
68,641 cells at 45.2% of the core (run R6), against 83,816 at 48.2% in release 1.0 (run
R1). At the end of the flow, 72,243 cells without taps and fill stand against R1's 87,295
placed cells.

4. What was not run
===================

The class table at the end of the flow was not compared, because run R1's class report
at that stage was not kept. Power is the sign-off run's estimate at TT on its own
workload (no glitch power; the SRAMs are their Liberty views and the limits' 3 mW each).
