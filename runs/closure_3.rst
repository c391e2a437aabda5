.. ============================================================================
.. closure_3.rst : run F9 from the ECO to sign-off, and run R1 from a clean clone
.. ============================================================================

=============================================================
Run F9: main's synthesis from the ECO to sign-off, and run R1
=============================================================

1. What was run
===============

Run F9 is the first full layout of main's synthesis with ``-nofsm`` (run X3,
runs/rtl_points_1.rst). Synthesis, floorplan, placement, scan stitching, the clock tree and
global route ran with the flow of commit aaaee59 and 3 threads, and detailed route with 10
threads (runs/closure_2.rst). The ECO, the full route after it, the threshold swaps, fill,
GDS, the final report and the views then ran with commit c1cd2be and 12 threads. The
stages up to detailed route have the same input hashes at both commits, so make kept
them. The stage times are given in the following table. Run F9 shared the machine's 15
cores with run R1 from its ECO on, so its times are longer than run F6's.

=======================  ===========  ===========================================================
Stage                    Time         Result
=======================  ===========  ===========================================================
Clock tree               596 s        3 threads
Global route             770 s        overflow 0, setup -39.7 ps and TNS -2.44 ns at SS
Detailed route           4,203 s      0 violations, 10 threads
ECO                      5,299 s      62 leaf drivers resized, 68 cells sized, 51 swapped, 372 hold buffers, 142 router violations
Full route after ECO     6,835 s      0 violations after 8 iterations (37,429 at the first)
Threshold swaps          216 s        19 cells from LVT to SLVT, SLVT share 9.0%
Fill, GDS, final report  227 s
Views                    213 s        LEF, netlists, Liberty at SS, TT and FF
=======================  ===========  ===========================================================

Run R1 is the flow from a clean clone of main (commit c1cd2be) into an empty build
folder, with 8 threads in every stage: ``make route-detail THREADS=8``, then, at commit
892704c, ``make views THREADS=8``. The stages up to detailed route have the same inputs at
both commits. Run R1 had reached its ECO when this record was written; section 5 gives
where it stood.

2. ECO of run F9
================

The extracted timing of the routed database before the ECO and after each of its steps
is given in the following table (worst slack and TNS at SS in mode ``func``, hold over
both corners, from the stages' summaries).

==============================================  ==============  ==============  ============
Step                                            Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
==============================================  ==============  ==============  ============
Routed database, extracted                      -50.2           -3,302.3        -8.3 (SS)
Clock leaf resizing, 3 passes (62 drivers)      -50.2           -2,690.7        -8.2 (SS)
Sizing and threshold swaps, hold repair         -0.3            -0.3            +7.5 (FF)
Full route after the ECO                        -9.8            -60.1           +7.6 (FF)
Threshold swaps on the routed database          +0.4            0.0             +7.6 (FF)
==============================================  ==============  ==============  ============

The leaf step, now bounded to a sink slew of 64 ps at SS, resized 62 leaf drivers (34
clock gates one size weaker, 20 two sizes) and took 19% off the TNS, but not the worst
path. The resizer then closed setup with 68 sized cells and 51 threshold swaps, and hold
with 372 buffers at its 10 ps margin. Setup at SS was 50.2 ps short after the detailed
route, against -39.7 ps at global route; in run F6 the detailed route had given -22.4 ps
against -43.2 ps.

The incremental route of the changed nets stalled again. After 3,080 and 142 violations
in its first two iterations, it stopped with ``DRT-1231`` on
``predict/pb_unit[28]_reg/SE``, removed that scan enable net's wires and started again;
it then stayed at 142 violations to its twentieth iteration, after 77 minutes. The full
route of the next stage reached zero in eight iterations, as it had in run F6. Both runs
that went through the incremental route lost between 50 and 77 minutes in it, so commit
892704c ends the ECO at the global route of its changed nets and leaves the detailed
route to the full route: on F9's routed database with 3 threads the changed ECO took 20
minutes and gave the same leaf step and repair results, with overflow 0.

The full route moved setup at SS by 9.5 ps (6.2 ps in run F6), and the hold margin of
10 ps held: hold stayed at +7.6 ps at FF and +12.6 ps at SS in the flow's extraction. The
threshold swaps closed setup with 19 cells, 12 of them flops of the predictor lanes, the
scheduler and the reference builder.

3. Sign-off
===========

The sign-off command ran twice on F9's final database, with 6 threads. The first run, at
commit c1cd2be with the committed views and open items of run F6, ended SIGNOFF FAIL: the
views differed from the rebuilt ones, the recorded figures were those of F6, and the
pending rows for hold and the rtl check had nothing left under them. Besides those, only
the clock pin slew at TT and the slew at FF failed. Its results by check are given in the
following table.

=====================  ========================================================================
Check                  Result of the first run
=====================  ========================================================================
equiv                  pass, 13,570 registers and 143 outputs equal to the synthesized netlist
rtl                    pass, 143 outputs and 13,124 of 13,456 registers proved equal to the RTL; the other 332 (behind the two [[retimed]] entries) showed no difference in 64 random runs of 20,000 cycles, which is no proof
gatesim                pass, 12 tests from 4 start states on the synthesized and final netlists
slack                  setup and hold met in both modes at SS, TT and FF (setup +0.4 ps at SS, hold +7.6 ps at FF)
clocks                 open, clock pin slew at TT 63.6 ps on 4 of 13,570 pins
electrical             fail, slew at FF 328.6 ps against 320 ps on 15 pins
power, ir              pass, 61.3 mW, 0.68% on VDD and 0.39% on VSS (estimates)
routing, drc, lvs      pass
crossings, sdc         pass
goals                  pass
rebuilt, record        fail, the views and recorded figures of run F6
=====================  ========================================================================

The slack lines of the first run were::

  pass setup/func/SS: 0.0004 ns (at least 0), sched/queue_read[5]_reg/QN to sched/window.bank_state[3]_reg/D
  pass hold/func/SS: 0.019761 ns (at least 0), scan_in[9] to sched/window.bank_address[88]_reg/SI
  pass hold/func/FF: 0.007634 ns (at least 0), recon/wb_above_data[24]_reg/QN to nbr_mem/above_even_bank0.macro/wd_in[24]
  fail slew/func/TT: 63.552 ps (at most 60), recon/residual.beats.entries[15][70]_reg/CLK; 4 of 13570 pins over
  fail slew/func/FF: 15 pins over; worst predict/_36584_/A1 0.3286 ns (at most 0.32), predict/_29849_/A 0.3285 ns (at most 0.32)

The views of run F9 and a renewed open list were then committed (daf2d12), and the second
run, at that commit with ``--record``, wrote runs/signoff.csv. Section 7 gives its result.

Both slew misses were read on F9's databases in OpenROAD with the flow's extraction:

- Clock pin slew at TT: the four pins hang on ``recon/_16564__leaf1``, an ``ICGx5`` (the
  largest size) that drives 16 flops over 14 by 19 um. Its output slew is 44.3 ps at SS
  and its wire adds 22 ps to the farthest flop, 75.3 ps at SS. It read the same after the
  first detailed route, before the ECO, so the tree left it there; the ECO's leaf step
  bounds only the leaves that it resizes.
- Slew at FF: nine of the pins are loads of ``predict/net12868``, which one ``BUFx10``
  from placement repair drives to 72 loads over 35 by 20 um, with 160 ps of wire delay to
  the farthest; the other four are loads of ``recon/net12085``, one ``BUFx10`` to 100
  loads. After the first detailed route the worst pin read 301 ps at FF. The ECO's
  resizer then swapped loads of that net to SLVT (``NOR2x2``, ``OA21x2``), whose pins
  load it more, and the ECO's slew repair had no margin to see it coming.

Commit 7dc8374 fixes both in the ECO. Leaf drivers over the 64 ps bound at SS go one size
up, or to the SLVT twin of the largest size, where the slew falls and hold stays within
the reach of the repair; ``repair_design`` takes a 10% slew and capacitance margin, and
the full route after the ECO routes its buffers. Tried on F9's routed database with 3
threads, the changed ECO strengthened 64 leaf drivers (33 ``ICGx2`` to ``ICGx3``, 2
``ICGx4`` to ``ICGx5``, 29 ``ICGx5`` to SLVT), buffered 6 nets, and left setup at +0.1 ps
at SS and hold at +10.0 ps after its repair, in 16 minutes. The leaf of
``recon/_16564__leaf1`` came down from 75.5 to 69.8 ps at SS only, still over the bound,
since its wire dominates; splitting that leaf in the tree stage is the fix there. No full
layout has run commit 7dc8374.

4. Own checks
=============

The project's own checks on F9's final database (make scan-shift, own-checks, views-check
and xprop, with commit c1cd2be) gave the figures in the following table.

============================  =====================================  ===========
Own check                     Result                                 Limit
============================  =====================================  ===========
Scan shift                    pass, 20 chains, 13,566 flops          passes
Four-state run after reset    pass, no unknown control output        passes
Reserved M7 tracks            0 of 141,111 M7 shapes on them         none
Global-route overflow         0                                      0
SLVT share                    9.0%                                   32%
Utilization at placement      48.2% (49.8% at the end)               46%
core_clk skew, SS and FF      47.6 and 30.0 ps                       30 ps
fab_clk skew, SS and FF       19.7 and 15.2 ps                       30 ps
Insertion delay, SS           291.1 ps core_clk, 140.4 ps fab_clk    420 ps
LEF abstract                  pass                                   as placed
Liberty models, SS, TT, FF    pass, within 2.9 ps of flat timing     10 ps
============================  =====================================  ===========

The core_clk skew at SS is 10.3 ps lower than in run F6 (57.9 ps), from the same tree
stage on F9's placement, and still over the own budget.

5. Run R1
=========

Run R1 took 9,250 s for its detailed route with 8 threads, beside F9's ECO. Its
synthesis and placement databases are byte for byte those of F9, and so are its scan
chains, but the legalization inside the scan stitching stage mirrored one cell fewer with
8 threads than with 3, and from there on the databases differ. Its global route read
-26.2 ps and TNS -1.45 ns at SS, against -39.7 ps and -2.44 ns for F9. Its ECO ran with
commit 892704c in 607 s (no detailed route of its own): setup -54.6 ps and TNS -1.99 ns
at SS on the routed database, +0.1 ps after the repair, hold +10.0 ps. Its full route
after the ECO was still running when this record was written. A run repeats exactly only
with the same thread count in every stage, so the release run must name it. Run R1 has not run commit 7dc8374, so its sign-off is expected to show the
slew at FF and the clock pin slew at TT as F9 did.

6. Excerpts
===========

The folder runs/f9 holds copies of the run's own reports, unchanged, as the stages wrote
them under ``build/flow/reports``: ``cts_summary.txt`` (flow/cts.tcl),
``route_global_summary.txt`` (flow/route_global.tcl), ``eco_summary.txt`` and
``eco_changes.txt`` (flow/eco.tcl), ``eco_route_summary.txt`` (flow/eco_route.tcl),
``eco_vt_summary.txt`` (flow/eco_vt.tcl) and ``final_summary.txt``
(flow/report_final.tcl). The router's counts by iteration are the ``Number of
violations`` lines of the stage logs (``route_detail_iterations.txt``,
``eco_route_incremental_iterations.txt`` with the restart, ``eco_route_iterations.txt``).
``own_checks.txt``, ``views_check.txt``, ``scan_shift.txt`` and ``xprop.txt`` are the
result lines of make own-checks, views-check, scan-shift and xprop.

7. Recorded sign-off run
========================

The second sign-off run, at commit daf2d12 with 6 threads and ``--record``, ended::

  SIGNOFF OPEN ipr (not signed off): 26 passed; open: clocks, electrical; not applicable: lock, frozen, antenna, levels, faults, record

The rebuilt check passed on F9's committed views, and no pending row was left without a
failure under it. Lock was not applicable because the run's working tree had no lock to
compare with. Its result lines are in runs/f9/signoff_summary.txt.

8. What was not run
===================

Commit 7dc8374 (stronger leaves over the slew bound, a slew margin in the ECO's repair) ran
on F9's routed database only, up to the ECO's global route. No full layout has run it,
so neither slew miss is shown closed. The leaf of ``recon/_16564__leaf1`` stays over the
bound even with it, and needs a split in the tree stage, which no run has tried. Run R1
had not finished its full route after the ECO, so the release run from a clean clone has
no result yet. The own clock skew budget was not worked on again in this run.
