.. ============================================================================
.. eco_route_incremental_2.rst : ECO route trials after run E5
.. ============================================================================

==========================================================
Runs F14, E6 and E7: ECO route trials after run E5
==========================================================

1. What was run
===============

Run F14 is run P15's build folder taken on from global route: ``make route-detail
THREADS=6``, then ``make views THREADS=8`` with the ECO and route stages of commit
60ceaab. Its flow equals main's at fdb6527 in every stage script, so it holds the step
copies of 7a651d2, the ECO that sets aside every untouched wire, and the route of the
changed nets. It is a trial, not a release run: its stages up to global route ran with 4
threads.

Run E6 took run F13's ECO database (section 1 of runs/eco_route_incremental_1.rst), set
aside every wire, ran a full global route of all nets with the settings of the
global-route stage (40 s, no overflow), put the wires back and ran the route stage of
60ceaab with 6 threads. It tests whether guides that know the kept wires give the ECO's
nets fewer violations than the incremental global route, which sees an empty die.

2. Run F14
==========

The ECO changed fewer cells than on release 1.1, and no cell that it did not change
moved. Its figures are given in the following table.

==============================================  ============
Figure                                          Run F14
==============================================  ============
Cells resized                                   37
Cells swapped in threshold                      289
Buffers inserted (284 hold, 2 design)           286
Changed cells that legalization moved           298 of 323, 0.46 um mean, 9.53 um at most
Nets touched, wires removed                     647, 361 (57 clock leaves)
Wires set aside over the ECO's global route     71,347
Setup at SS, func, legal ECO                    +8.1 ps
Hold at FF, func, legal ECO                     +7.8 ps
==============================================  ============

The router's first attempt stopped in its first iteration::

  [ERROR DRT-1231] Pin sched/window.bank_address_n\[294\]_reg/D does not have access point
  eco route: pin sched/window.bank_address_n\[294\]_reg/D without access, wires of net11013 removed

The stage removed that net's wires and called the router again in the same session, as
it is written to. The second attempt went 2,102, 869, 842 and then stayed at 761
violations through iteration 64, where the router stops, so the stage failed after
4,054 s::

  router violations by iteration  2102 869 842 761 761 761 761 ... 761
  Error: eco_route.tcl, 267 eco route: 761 router violations remain

The 761 violations are all new wires against kept ones or against each other (638 new
against kept away from the changed cells, 57 at them, 65 new against new), mostly M2 and
M3 shorts and end-of-line keep-outs, the same kinds as in run E5, where the same router
cleared them in five iterations. That the second attempt changed nothing from its fourth
iteration on points to the router's state after a failed call in the same session, not to
the layout. This was not traced further. The route stage must therefore run each attempt in
a session of its own, from a written database.

On its unfinished route, with 71 kept nets routed again (719 of 71,994 in all), setup at
SS stayed at +8.1 ps in both modes and hold at FF moved from +7.8 to +5.0 ps (-2.8 ps). The
step family of runs R6 and E5 is gone from the worst paths. These figures rest on a route
with shorts and are not a result.

F14's tree also reads a clock pin slew of 78.5 ps at SS before the ECO (67.2 ps at TT
after it) at ``line_swap/core_side.fill_last_q_reg``, against 64.6 ps at SS in run F13.
The tree stage's leaf bound did not hold for that pin after the route. This was found
late and is not yet traced.

3. Run E6
=========

With guides from a full global route, the router went 2,517, 169, 82, 3, 3 and 0
violations in 4,106 s, against 1,992, 127, 107, 9, 1, 1 and 0 in 2,849 s with the
incremental global route's guides in run E5 (both with other runs on the machine). It
routed 75 kept nets again, against 77. The stage stopped after its extraction with
``[ERROR STA-0341] incomplete command at end of file``, because its script was edited
while it ran (OpenROAD reads the script as it goes), so its slack was read afterwards
from its written database and SPEF with the same views and constraints: setup at SS
+4.4 ps in mode func (-3.7 ps against the ECO) and +9.4 ps in mode shift, hold at FF
+6.9 ps (+0.7 ps) and +10.2 ps. The guides that know the kept wires gave more violations
and a longer route, and setup still moved by more than 3 ps, so the incremental global
route stays.

4. Run E7
=========

Run E7 is ``make eco-route THREADS=8`` in F14's checkout and build folder with the route
stage of commit c309777, which runs each attempt in a new session. The first attempt
stopped on the same pin as in F14 after 1,215 s, wrote the database of the second, and
the second, in a new session, ended clean::

  router attempt 1  1215 s, violations by iteration
  router attempt 2  3103 s, violations by iteration 1341 108 81 1 1 0
  nets routed again  728 of 71994 signal nets: 647 changed by the ECO, 1 for pin access, 80 by the router
  change against the ECO, func   setup SS 8.1 -> 8.1 ps (+0.0)  hold FF 7.8 -> 5.0 ps (-2.7)
  change against the ECO, shift  setup SS 8.1 -> 8.1 ps (+0.0)  hold FF 10.1 -> 10.1 ps (+0.0)

The stage took 4,740 s in all. On this trial every target of the route is met: zero
violations with no cap on the iterations, 728 of 71,994 nets routed again (the 647 that
the ECO left open, one for pin access and 80 that the router needed), setup at SS unchanged
and hold at FF 2.7 ps lower, within the 3 ps that the ECO leaves. The summary's excerpts
are in ``runs/e7/``. The clock pin slew of 67.2 ps at TT at
``line_swap/core_side.fill_last_q_reg`` (section 2) stands after the route as well, above
the own margin of 55 ps, so this layout would not pass the own margins. E7 was not taken
through the threshold swaps, fill or sign-off.

5. Left open
============

- The route stage's retry after DRT-1231 ran in the same session in F14. Since commit
  c309777 the failed attempt writes the database of the next one, which the stage runs in
  a new session, and run E7 ended clean that way.
- The clock pin slew at ``line_swap/core_side.fill_last_q_reg`` in F14's tree.
- No trial reached the threshold swaps, fill or sign-off.
- Each attempt's first two iterations take about 20 minutes whatever the size of the
  change, and a stop on a pin without access costs a whole attempt.
