.. ============================================================================
.. loop_latency_1.rst : reconstruct-to-predict loop of every size
.. ============================================================================

==================================================================
Run L1: reconstruct-to-predict loop for every size and component
==================================================================

1. What was measured
====================

The loop of a unit is counted from the cycle of its first granted SRAM read in RA to the
first cycle in which the same stream's next unit of the same component can read its edge
samples. That cycle follows the cycle in which the neighbor memory writes the unit's last
write-back word, because the scheduler frees the scoreboard entry with that write and the
next unit reads in the cycle after it. The figure is therefore the W + S + B + 7 cycles of
the IPR Specification, section 12, and not an interval at the ports.

A unit is counted only when it ran without contention, which means that no other unit was
between its first read and its last write-back and none started its fetch in that time.
Edge-update units are left out. ``rec_ready`` stays high and the residual beats are never
paused. ``make loop-report`` runs the measurement on commit 8fcccb9 with
``+test=loop +seed=1``, in a wrapper of the top-level testbench that reads the neighbor
memory by hierarchical reference. The sign-off command accepts no bench that reaches
inside the design, so the wrapper is built apart from the sign-off bench and the bench
itself stays at the ports.

The run ``test=loop`` drives the traffic in three parts:

* Stream 5 sends 4x4 units in coding-unit order, as before, for the interval at the ports.
* Streams 6 to 8 send dependent units of luma size 8, 16 and 32 back to back.
* Streams 9 to 12 send luma units of size 4, 8, 16 and 32, each with its chroma units of
  half the size, and the residual port holds every unit until the output of the one before
  it has left. Every unit of these streams is alone in the pipeline.

Chroma units of 4:2:0 end at 16x16, so there is no 32x32 chroma unit to measure.

2. Results
==========

The loop of every size and component is given in the following table. The specified range
is the table of the IPR Specification, section 12. The bound of 13 cycles applies to the
4x4 units, which bind. Every figure comes from ``make loop-report`` with
``+test=loop +seed=1`` on commit 8fcccb9. The same command on the RTL and bench of release 1.0
(commit b3f3a97, whose RTL is that of 8fcccb9) gave the same table, line for line.

======  =========  =====  ===============  ==========  =======  ======
Size    Component  Units  Loop (cycles)    Specified   Bound    Result
======  =========  =====  ===============  ==========  =======  ======
4x4     Luma       193    10 to 11         10 to 11    13       PASS
4x4     Cb         64     10 to 11         10 to 11    13       PASS
4x4     Cr         64     10 to 11         10 to 11    13       PASS
8x8     Luma       32     17 to 19         17 to 19    n/a      PASS
8x8     Cb         8      17 to 18         17 to 19    n/a      PASS
8x8     Cr         8      17 to 18         17 to 19    n/a      PASS
16x16   Luma       8      42 to 46         42 to 46    n/a      PASS
16x16   Cb         8      42 to 45         42 to 46    n/a      PASS
16x16   Cr         8      42 to 45         42 to 46    n/a      PASS
32x32   Luma       8      140 to 147       140 to 149  n/a      PASS
======  =========  =====  ===============  ==========  =======  ======

The longest loop is 11 cycles for a 4x4 unit of every component, two cycles under the
bound. Chroma units are not smoothed, so they spend one RB2 cycle fewer than a smoothed luma
unit of their size, and their longest loop is one cycle shorter. No 32x32 unit with strong smoothing
ran alone, so the 149 cycles of that case were not reached.

The same run checks that the next unit really reads in the cycle counted as readable. A
pair counts when the later unit issued in the cycle after its predecessor's last write,
which means that it had waited on the scoreboard. The pairs are given in the following
table.

==========================================  =========  ==========================
Pairs                                       Size       Read in the readable cycle
==========================================  =========  ==========================
No other unit in flight                     4x4        96 of 96
Other units of the stream in flight         4x4        53 of 93
Other units of the stream in flight         8x8        31 of 31
Other units of the stream in flight         16x16      7 of 7
==========================================  =========  ==========================

The 40 late 4x4 pairs waited for the fetch of a chroma unit or for a place in the reference
builder, which is contention and outside the loop. No unit ever read before its
predecessor's write-back.

The table of the wrapper, from ``build/loop/loop_report.txt``::

  LOOP size   component  units  shortest  longest  specified  bound
  LOOP 4x4    luma       193    10        11       10..11     13
  LOOP 8x8    luma       32     17        19       17..19     -
  LOOP 32x32  luma       8      140       147      140..149   -
  LOOP dependent 4x4 pairs read in the readable cycle: 96 of 96
  LOOP units left out for contention or edge update: 271
  LOOP PASS

3. Interval at the ports
========================

The sign-off bench keeps its measurement at the ports, the interval between the first
output beats of two dependent 4x4 luma units with nothing else in flight. Its log shows::

  dependent 4x4 intervals (cycles:count): 10:82 11:14
  FIGURE loop_cycles 11

The 96 intervals are the 96 pairs of section 2 and give the same 10 and 11 cycles. For a
larger unit the interval at the ports differs from the loop whenever the two units fetch a
different number of words or spend different times in RB2, which is why the wrapper
measures inside the design.

The coverage of the loop before and after this run is given in the following table.

=================================  ===========================  ==============================
Item                               Before                       After (L1)
=================================  ===========================  ==============================
Sizes and components measured      4x4 luma                     All ten, 4x4 to 32x32
Where                              ``rec_`` port                First read to last write-back
Longest 4x4 loop (cycles)          11                           11 for luma, Cb and Cr
Longest loop of any size (cycles)  not measured                 147 (32x32 luma)
=================================  ===========================  ==============================

4. Checks
=========

``signoff run signoff/ipr.toml --only lock,design,bench -j 2`` passed on commit 8fcccb9
with ``design`` and ``bench`` at 16 of 16 items, ``lock`` not applicable, and
``bench_loop_cycles`` at 11. The twelve runs took 14.2 s of simulation, and ``test=loop``
alone 0.14 s.

The wrapper fails when a size and component has fewer than four units without contention,
when a loop lies outside the specified range, when a 4x4 loop exceeds 13 cycles, when a
waiting pair with no other unit in flight reads late, or when the bench itself fails. It
was seen to fail on two bad inputs. With ``+test=workload +seed=1``, where 16 streams keep
the pipeline full, it ends with ``LOOP FAIL`` because only eight 4x4 luma units and no
chroma unit ran alone::

  LOOP ERROR at cycle 51749: only 0 4x4 Cb units ran without contention
  LOOP FAIL

A copy of the wrapper with the 4x4 bound and the top of the 4x4 range lowered to 10
cycles, built outside the repository and run with ``+test=loop +seed=1``, also ends with
``LOOP FAIL``, because the 11-cycle units break both limits::

  LOOP ERROR at cycle 12356: 4x4 luma loop of 10 to 11 cycles is outside 10 to 10
  LOOP ERROR at cycle 12356: 4x4 luma loop of 11 cycles is over the bound of 10
  LOOP FAIL

Gate-level simulation of the new parts of ``test=loop``, coverage and mutants were not run.
Only seed 1 was measured.
