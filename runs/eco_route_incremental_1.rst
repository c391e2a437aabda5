.. ============================================================================
.. eco_route_incremental_1.rst : route of the ECO's nets alone
.. ============================================================================

==================================================
Run E5: the ECO of release 1.1, routed in place
==================================================

1. What was run
===============

Run F13 is ``make eco THREADS=8`` in the checkout of main at 1465ba7, from an empty build
folder. Its stage outputs from ``1_synth.v`` to ``9_route.odb`` have the MD5 sums of run
R6 (runs/r6/stage_sums.txt), so its routed database is release 1.1's. Its ECO stage ran
the ECO of R6 with the checks and lists that commit 60ceaab adds to ``flow/eco.tcl``
(no other cell moved, displacement, slack of the legal ECO, ``eco_cells.tsv``), and it
wrote R6's ECO figures again: setup at SS +8.1 ps and hold at FF +6.2 ps after the repair.

Run E5 then ran ``flow/eco_route.tcl`` with 8 threads on that database. Both scripts
were those of commit 60ceaab without two changes that came from E5 and that the commit
holds: the wires of every untouched net are set aside over the ECO's global route
(section 2), and a net counts as routed again by its shapes, not by its wire code
(section 4). The figures below are counted as the committed scripts count them.

2. What the ECO changes
=======================

The ECO's changes are given in the following table, from ``eco_changes.txt`` and the
stage's log.

==============================================  ============
Change                                          Count
==============================================  ============
Cells resized (43 ICG leaf drivers one size
down, 7 data cells)                             50
Cells swapped in threshold                      439
Buffers inserted (381 hold, 3 design)           384
Changed cells that legalization moved           401 of 434
Displacement in legalization                    0.74 um mean, 8.44 um at most
Unchanged cells moved                           0
Nets touched by the changed cells               877
Wires removed by the ECO                        493, 64 of them clock leaves
Wires that the global router dropped as well    58
Nets without wires at the route's start         935 of 72,572
==============================================  ============

The 58 further nets had no changed cell on them. Their cells were tried with another
master and put back (the leaf step and the threshold swaps), and the incremental global
router takes such a net as changed and removes its wire. The ECO now detaches the wire of
every net that it did not touch over its global route and attaches it again, as it did
before for the nets of swapped cells only.

The picture shows the changed cells over the die: inserted buffers in green, resized cells
in yellow, threshold swaps in blue, the pin boxes of the 935 nets without wires as blue
frames and those of the 77 kept nets that the router changed as red frames. It was drawn
by ``flow/eco_png.py`` from E5's lists (``runs/e5/eco.png``). The hold buffers gather at
the SRAM pins along the top and at the reference builder's window registers, and the
threshold swaps in the predictor's lanes along the bottom.

3. The router's violations
==========================

The router kept the wires of every routed net in its first two iterations and routed the
935 open nets. Its log gives::

  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 1992.
  [INFO DRT-0267] cpu time = 02:37:50, elapsed time = 00:20:22, memory = 17463.34 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 127.
  [INFO DRT-0267] cpu time = 02:29:42, elapsed time = 00:19:16, memory = 17406.05 (MB)
  [INFO DRT-0195] Start 2nd optimization iteration.
  [INFO DRT-0199]   Number of violations = 107.
  [INFO DRT-0267] cpu time = 00:12:50, elapsed time = 00:01:50, memory = 17278.18 (MB)

It ended at zero after seven iterations (1,992, 127, 107, 9, 1, 1, 0) in 2,849 s, against
5,590 s for R6's full route from 38,899. The two iterations that keep the routed nets each
visit the whole die and take 20 minutes, however few nets are open; the later ones visit
only the places of violations and take one to two minutes.

The router writes no report of its first iteration. The report of the second
(``eco_route_drc.rpt-1.rpt``, 127 violations) was sorted by ``flow/eco_drc_causes.py``
into rules and causes, as given in the following two tables. A violation lies at a changed
cell when its box is within one site of an inserted or resized cell.

=======================  =====  =====
Rule                     Layer  Count
=======================  =====  =====
Short                    M2     62
Lef58EolKeepOut          M2     18
Metal Spacing            M3     16
Short                    M3     8
Metal Spacing            M2     4
Metal Spacing            M4     4
Lef58EolKeepOut          M3     4
Lef58SpacingEndOfLine    M2     4
Lef58CutSpacingTable     V3     4
Lef58CutSpacingTable     V5     2
Lef58SpacingEndOfLine    M3     1
=======================  =====  =====

===========================  ==================  =====
Sources                      Place               Count
===========================  ==================  =====
New net against kept net     at a changed cell   62
New net against kept net     elsewhere           52
New nets only                elsewhere           13
===========================  ==================  =====

Every violation involves a new wire. About half lie at the inserted and resized cells, where
a kept M2 wire runs over the new cell's pins, so that the pin's access to M2 crosses it.
The other half lie along the new nets' routes, away from the cells. The ECO's global route
saw an empty die (demand 5,932 of 3,067,100 resources, 0.19%), because the incremental
global router on a read database knows only the nets that it routes, so its guides led the
new nets through places that the kept wires fill. No cell that the ECO did not change
moved, and no pin lacked an access point, so the rows themselves were not the cause.

4. Nets routed again and timing
===============================

Of the 71,637 nets that kept their wires, 77 were routed again by the router where it
repaired a violation, so 1,012 of 72,572 signal nets carry new wires. The first count of the
script compared the wire code, in which 1,278 kept nets differed only in how the router
wrote the same shapes. The stage's summary gives::

  change against the ECO, func   setup SS 8.1 -> 1.8 ps (-6.3)  hold FF 6.2 -> 6.2 ps (+0.0)
  change against the ECO, shift  setup SS 10.3 -> 10.2 ps (-0.0)  hold FF 10.2 -> 10.2 ps (+0.0)
  router violations by iteration  1992 127 107 9 1 1 0
  eco route run time  3142 s, detailed route 2849 s

Hold at FF and the shift mode stayed within 0.1 ps. Setup at SS lost 6.3 ps, more than the
3 ps that the ECO leaves for the route, on the step family of the reference builder: the
worst path runs from ``ref_build/step[0]`` through ``ref_build/place11960`` (44 loads).
That buffer's net lost its wire in the ECO because one of its loads was resized, and its
new route reads 115.2 ps to one OR3x1 load against 105.5 ps on R6's wire (total
resistance 6,461 to 6,645 ohm in the SPEF). In R6's full route the same family lost 18 ps.
Commit 7a651d2 splits that net at its cause (runs/step_copies_1.rst).

5. Result
=========

The full route and the route of the ECO's nets compare as given in the following table.

==========================  ==================  ==================
Figure                      R6, full route      E5, ECO nets
==========================  ==================  ==================
Nets routed again           72,572 (all)        1,012
Router violations           38,899 to 0, 8 it.  1,992 to 0, 7 it.
Detailed route              5,590 s             2,849 s
Setup at SS, func           +8.1 -> -9.9 ps     +8.1 -> +1.8 ps
Hold at FF, func            +6.2 -> +5.9 ps     +6.2 -> +6.2 ps
Clock pin slew at TT        48.4 ps             48.8 ps
==========================  ==================  ==================

Not run: the threshold swaps, fill and sign-off on E5's route. The route of E5 kept
every wire that it was not forced to touch, but it met neither the 3 ps target on setup
nor a run time in proportion to the change. The next trial takes the step copies and the
wires set aside over the global route through the same stages.
