.. ============================================================================
.. eco_slew_1.rst : run F10, the ECO of commit 7dc8374 on run F9's routed layout
.. ============================================================================

===========================================================
Run F10: stronger clock leaves and a slew margin in the ECO
===========================================================

1. What was run
===============

Run F9 missed two slew limits at sign-off: the clock pin slew at TT (63.6 ps against 60 ps
on 4 pins of one leaf) and the slew at FF (328.6 ps against 320 ps on 15 loads of two
high-fanout nets), both described in the Run F9 record, section 3. Commit 7dc8374 changed
the ECO for both: a leaf driver whose sinks see more than 64 ps at SS goes one size up, or
to the SLVT twin of the largest clock gate, and ``repair_design`` takes a 10% slew and
capacitance margin.

Run F10 took a copy of run F9's build folder, whose stages up to detailed route have the
same input hashes at commit 1d0df08, and ran ``make views THREADS=8`` at 1d0df08 on it: the
changed ECO, the full route after it, the threshold swaps, fill, GDS, the final report and
the views. The sign-off command then ran on its final database at the same commit with 4
threads, with the views and open items of run F9 committed. The run shared the machine
with run R1 and, later, run R2.

2. Results
==========

The ECO strengthened 64 leaf drivers (``runs/f10/eco_leaf_slew.txt``) and its repair added
6 buffers for slew, with 102 cells resized, 79 threshold swaps and 397 hold buffers, in
770 s. The full route reached zero violations in six iterations (37,085 at the first)
in 6,298 s, and 28 threshold swaps closed setup after it. The figures of run F10 are given
in the following table beside those of runs F9 and R1 (sign-off figures).

================================  ======================  ======================  ======================
Item                              F9 (commit c1cd2be)     F10 (commit 1d0df08)    R1 (commit b3f3a97)
================================  ======================  ======================  ======================
Setup slack, func, SS             +0.4 ps                 +0.36 ps                +0.23 ps
Hold slack, FF                    +7.6 ps                 +7.1 ps                 +6.1 ps
Clock pin slew at TT              63.6 ps, 4 pins over    60.1 ps, 1 pin over     57.8 ps, 0 pins over
Slew at FF                        328.6 ps, 15 pins over  297.1 ps, 0 pins over   318.6 ps, 0 pins over
Power at the workload             61.3 mW                 61.35 mW                61.35 mW
================================  ======================  ======================  ======================

The sign-off run ended::

  SIGNOFF FAIL ipr (not signed off): 26 passed; failed: electrical, rebuilt; open: clocks; not applicable: lock, frozen, antenna, levels, faults

Electrical failed only on F9's pending row for the FF slew, which had nothing left under
it, and rebuilt only on the Liberty models of run F9 committed at the time. The one item
still open was the clock pin slew at TT::

  fail slew/func/TT: 60.128 ps (at most 60), recon/residual.beats.entries[15][70]_reg/CLK; 1 of 13570 pins over

3. Diagnosis
============

The slew margin of the repair works: the FF slew fell from 328.6 to 297.1 ps, 23 ps under
the limit, where run R1 without the margin ends 1.4 ps under it. The leaf step does not
reach the last pin. Its flop hangs on ``recon/_16564__leaf1``, which the step moved from
``ICGx5`` to its SLVT twin, 75.5 to 69.8 ps at SS; the 22 ps that its wire adds to the
farthest flop stay, so the leaf needs fewer or nearer flops, which only the tree stage can
give.

4. Decision
===========

Release 1.0 keeps the ECO of commit 892704c, which run R1 ran and passed with, so that a
clean checkout repeats R1. Commit 7dc8374 is not in that flow. The next flow change for
the slews is the slew margin of 7dc8374 together with a split of any leaf whose wire alone
takes its sinks near the bound, in the tree stage; neither is built.

5. Excerpts
===========

The folder ``runs/f10`` holds the ECO's, the full route's and the threshold swaps'
summaries as the stages wrote them (``eco_summary.txt``, ``eco_route_summary.txt``,
``eco_vt_summary.txt``), the leaf step's lines of the ECO log (``eco_leaf_slew.txt``), the
router's counts (``eco_route_iterations.txt``) and the result lines of the sign-off run
(``signoff_summary.txt``).

6. What was not run
===================

The own checks, the scan shift and the four-state run were not run on F10's database, and
its views were not committed. Run F10 is not a release candidate: its stages before the
ECO are those of run F9, with 3 threads to global route and 10 in detailed route.
