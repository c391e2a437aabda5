.. ============================================================================
.. closure_4.rst : run R1, the release run from a clean clone to SIGNOFF PASS
.. ============================================================================

======================================================
Run R1: the release run from a clean clone to sign-off
======================================================

1. What was run
===============

Run R1 is the flow from a clean clone of the repository into an empty build folder, with
8 threads in every stage. It ran in two steps: ``make route-detail THREADS=8`` at commit
c1cd2be, then ``make views THREADS=8`` at commit 892704c, which ends the ECO at the global
route of its changed nets (Run F9 record, section 2). The stages up to detailed route have
the same input hashes at both commits, so make kept them, and commit b3f3a97 holds the
flow of commit 892704c with the views and open items of this run. A clean checkout of
b3f3a97 or of any later commit that changes only ``runs/``, ``doc/`` and the README
therefore runs the same scripts on the same inputs.

The stage times are given in the following table (``runs/r1/runtimes.txt``, from the
flow's ``runtimes.txt``). Run R1 shared the machine's 15 cores with run F9's ECO and full
route and with run F10, so its times are longer than a run alone takes.

=======================  ===========  ===========================================================
Stage                    Time         Result
=======================  ===========  ===========================================================
Synthesis                65 s         82,507 cells
Floorplan, grid, scan    83 s
Placement                954 s        83,816 cells, 48.2% of the core with the SRAMs
Scan stitching           34 s         20 chains, 13,566 flops
Clock tree               632 s        137 setup repair cells, 1,314 hold buffers
Global route             922 s        overflow 0, setup -26.2 ps and TNS -1.45 ns at SS
Detailed route           9,250 s      0 violations after 6 iterations (38,219 at the first)
ECO                      621 s        52 leaf resizes in 2 passes, 51 cells sized, 46 swapped, 352 hold buffers
Full route after ECO     6,650 s      0 violations after 6 iterations (37,876 at the first)
Threshold swaps          219 s        30 cells from LVT to SLVT, SLVT share 9.4%
Fill, GDS, final report  191 s
Views                    183 s        LEF, netlists, Liberty at SS, TT and FF
=======================  ===========  ===========================================================

Its synthesis and placement databases are byte for byte those of run F9, and so are its
scan chains. The legalization inside the scan stitching stage mirrored one cell
differently with 8 threads than with 3, and from there on the databases differ; a run
repeats exactly only with the same thread count in every stage.

2. Global route and detailed route
==================================

Global route read -26.2 ps and TNS -1.45 ns at SS in mode ``func`` with global-route
parasitics, against -39.7 ps and -2.44 ns for run F9, with zero overflow (32
two-dimensional edges at capacity in the congestion report, none over). The detailed
route converged without an iteration cap: 38,219 violations after the first iteration,
then 6,199, 4,844, 180, 1 and 0 (``runs/r1/route_detail_iterations.txt``).

3. ECO
======

The extracted timing before the ECO and after each of its steps is given in the following
table (worst slack and TNS in mode ``func``, from ``runs/r1/eco_summary.txt``,
``eco_route_summary.txt`` and ``eco_vt_summary.txt``; hold is the worse of SS and FF).

==============================================  ==============  ==============  ============
Step                                            Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
==============================================  ==============  ==============  ============
Routed database, extracted                      -54.6           -1,986.6        -9.6 (SS)
Clock leaf resizing, 2 passes                   -49.8           -1,503.7        -9.6 (SS)
Sizing and threshold swaps, hold repair         +0.1            0.0             +10.0 (FF)
Full route after the ECO                        -44.9           -292.9          +6.1 (FF)
Threshold swaps on the routed database          +0.2            0.0             +6.1 (FF)
==============================================  ==============  ==============  ============

The leaf step resized 35 and then 17 leaf drivers toward the median arrival and took 24%
off the TNS. The resizer then closed setup with 51 sized cells and 46 threshold swaps, and
hold with 352 buffers at its 10 ps margin. The ECO ended at the global route of its
changed nets in 607 s, against 5,299 s for run F9's ECO with its incremental detailed
route.

The full route moved setup at SS by 45 ps, more than in runs F6 (6.2 ps) and F9 (9.5 ps):
the worst paths after it run from a lane's ``top_slot`` register to the predictor lanes'
``pi_difference`` registers (-44.9 ps into lane 4). The threshold swaps closed it with 30
cells, 19 of them in the predictor lanes (``runs/r1/eco_vt_summary.txt``). The hold margin fell from 10.0 to 6.1 ps
at FF in the full route and stayed positive.

4. Sign-off
===========

The sign-off command ran four times on R1's final database. The first run, at commit
892704c with 10 threads and the views and open items of run F9 committed, passed every
layout check and failed only on the views (rebuilt), the pending rows of run F9 that had
nothing left under them, and the recorded figures. Commit b3f3a97 then committed R1's
views and an open list with the two own budgets only. The second run, at b3f3a97 with
``--record``, wrote ``runs/signoff.csv`` and ended::

  SIGNOFF PASS ipr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The third run, at the same commit with ``--release``, compared the figures with the
recorded ones and ended::

  SIGNOFF PASS ipr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

A fourth run, with ``--release`` and 6 threads from a clean checkout of the release commit
00c66b1 (R1's documents and records on the flow of b3f3a97) on the same database, gave the
same line (``runs/r1/signoff_release_00c66b1_summary.txt``).

Lock was not applicable in these runs, because the run's clone had no lock beside it to compare
with; the lock check passes in the repository's own checkout. The results of the
recorded run by check are given in the following table (``runs/r1/signoff_summary.txt``).

=====================  ========================================================================
Check                  Result
=====================  ========================================================================
equiv                  pass, 13,570 registers and 143 outputs equal to the synthesized netlist
rtl                    pass, 143 outputs and 13,128 of 13,456 registers proved equal to the RTL; the other 328 (behind the two [[retimed]] entries) showed no difference in 64 random runs of 20,000 cycles, which is no proof
gatesim                pass, 12 tests from 4 start states on the synthesized and final netlists
slack                  setup and hold met in both modes at SS, TT and FF (setup +0.23 ps at SS, hold +6.1 ps at FF)
clocks                 pass, clock pin slew at TT 57.8 ps (at most 60), port skew within the limits
electrical             pass, slew at FF 318.6 ps (at most 320), capacitance 16.4 fF (at most 23.0)
power, ir              pass, 61.35 mW at the workload, 0.68% on VDD and 0.40% on VSS (estimates)
routing, drc, lvs      pass, 0 router violations, 0 opens, 0 shorts
crossings, sdc         pass
goals                  pass
rebuilt, record        pass, views and figures of run R1
=====================  ========================================================================

The slack lines of the recorded run were::

  pass setup/func/SS: 0.000233 ns (at least 0), predict/g_lane[0].u_lane.top_slot[1]_reg/QN to predict/g_lane[0].u_lane.pi_difference[6]_reg/D
  pass setup/func/TT: 0.11536 ns (at least 0), rec_ready to recon/st_ready_reg/D
  pass setup/func/FF: 0.17365 ns (at least 0), rec_ready to recon/st_ready_reg/D
  pass setup/shift/SS: 0.051815 ns (at least 0), core_rst_n to sched/ctu64[11]_reg/D
  pass hold/func/SS: 0.023932 ns (at least 0), ref_build/rb_ref[263]_reg/QN to predict/ps_dc_carry[12]_reg/SI
  pass hold/func/FF: 0.006116 ns (at least 0), line_swap/out_fifo.memory[5][39]_reg/QN to predict/pb_unit[57]_reg/SI
  pass slew/func/TT: 57.816 ps (at most 60), sched/window.bank_address[481]_reg/CLK; 0 of 13570 pins over
  pass slew/func/FF: 0 pins over; worst predict/_36584_/A1 0.3186 ns (at most 0.32)

The two slews that failed in run F9 pass here with small margins: 2.2 ps under the clock
pin bound at TT and 1.4 ps under the Liberty slew at FF. Run R1 ran the ECO of commit
892704c, without the stronger leaves and slew margin of commit 7dc8374; its final
layout has no clock pin above 57.8 ps at TT. Nothing in the flow holds those two slews with a margin, so another run can miss them
again (section 7).

5. Own checks
=============

The project's own checks on R1's final database (make scan-shift, own-checks, views-check
and xprop at commit 892704c) gave the figures in the following table
(``runs/r1/own_checks.txt`` and the files beside it).

============================  =====================================  ===========
Own check                     Result                                 Limit
============================  =====================================  ===========
Scan shift                    pass, 20 chains, 13,566 flops          passes
Four-state run after reset    pass, no unknown control output        passes
Reserved M7 tracks            0 of 141,086 M7 shapes on them         none
Global-route overflow         0                                      0
SLVT share                    9.4% (8,182 of 87,295 cells)           32%
Utilization at placement      48.2% (49.8% at the end)               46%
core_clk skew, SS and FF      48.8 and 30.9 ps                       30 ps
fab_clk skew, SS and FF       19.4 and 13.6 ps                       30 ps
Insertion delay, SS           291.9 ps core_clk, 139.5 ps fab_clk    420 ps
LEF abstract                  pass                                   as placed
Liberty models, SS, TT, FF    pass, within 3.0 ps of flat timing     10 ps
============================  =====================================  ===========

Two of the project's own budgets fail, as in every full run before it, and stay in
``signoff/pending`` with these figures: the core_clk skew (the spread lies in the tree
above the leaves, after the six attempts of runs G1, C2, C3, F6, F7 and F8 on the leaf
clusters and on the tree balance) and the utilization at placement (the post-freeze RTL
changes added about 9,000 cells to a netlist placed in the frozen outline). Neither is a
limit of the sign-off command, so its verdict does not rest on them.

6. Run R2: the release flow in one step
=======================================

Run R2 is ``make signoff THREADS=8`` in one step from a clean clone at commit b3f3a97 into
an empty build folder, sharing the machine only with shorter jobs (two CI runs and the
sign-off runs of F10 and of the release commit). The release commit 00c66b1 differs from b3f3a97 only in ``runs/``,
``doc/``, the README and the reason text of one row of ``signoff/pending``, so R2 runs
the release flow. Its flow stages took 13,054 s (``runs/r2/runtimes.txt``), 5,099 s in
the detailed route and 5,075 s in the full route after the ECO, and the whole target
14,949 s, about 4.2 hours, with the sign-off and the own checks.

Every database of R2, from synthesis to fill, is byte for byte that of R1, and so are
the final DEF, the netlists, the LEF and the three Liberty models. The GDS differs from
R1's in 1,050 bytes, all of them in the date fields of its 175 library and structure
headers, and the SPEF in its ``*DATE`` line. R2's sign-off run ended::

  SIGNOFF PASS ipr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

with a figures line equal to R1's, character for character
(``runs/r2/signoff_summary.txt``). The scan shift, the four-state run and the views
checks give R1's lines (``runs/r2/scan_shift.txt``, ``xprop.txt``, ``views_check.txt``),
and the own checks give R1's figures, with the same two fails of the own budgets
(``runs/r2/own_checks.txt``). ``make signoff`` therefore ends with ``make signoff: a part
failed`` and exit status 2: the target fails while any own check fails, and those two
fail in every run.

7. Excerpts
===========

The folder ``runs/r1`` holds copies of the run's own reports, unchanged, as the stages
wrote them under ``build/flow/reports``: ``cts_summary.txt``,
``route_global_summary.txt``, ``eco_summary.txt`` and ``eco_changes.txt``,
``eco_route_summary.txt``, ``eco_vt_summary.txt`` and ``final_summary.txt``, with the
router's ``Number of violations`` lines of the stage logs
(``route_detail_iterations.txt``, ``eco_route_iterations.txt``) and the flow's stage
times (``runtimes.txt``). ``own_checks.txt``, ``views_check.txt``, ``scan_shift.txt`` and
``xprop.txt`` are the result lines of make own-checks, views-check, scan-shift and xprop;
``signoff_summary.txt`` and ``signoff_release_summary.txt`` are the result lines of the
recorded and the release sign-off runs. The folder ``runs/r2`` holds the same result
lines of run R2 and its stage times. The layout picture ``runs/layout.png`` and the IR
report are drawn from this run's final database and recorded sign-off output.

8. What was not run
===================

- Run R2 repeats R1 at commit b3f3a97, not at the release commit itself; the two differ
  in no file that the flow or the checks read, except the reason text of one open row.
- Commit 7dc8374 (stronger leaves over the slew bound, a slew margin in the ECO's repair)
  is not in the release flow: run R1 had run the ECO of commit 892704c before it, and a
  release must repeat the run that it names, so commit b3f3a97 puts that ECO back. Run
  F10 ran 7dc8374 from run F9's routed database to sign-off (Run F10 record): the FF
  slew fell to 297.1 ps and one clock pin stayed 0.1 ps over at TT. The clock pin slew
  and FF slew margins of R1 (2.2 and 1.4 ps) are held by no step of the release flow.
- The own clock skew budget was not worked on again in this run.
