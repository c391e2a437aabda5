.. ============================================================================
.. eco_margins_2.rst : runs E3 and E4, hold margins of the ECO and of the swaps
.. ============================================================================

==================================================================
Runs E3 and E4: hold margins of the ECO and of the threshold swaps
==================================================================

1. What was run
===============

Run R4's build folder (commit 4f223e3, whose flow inputs equal those of main at
8f2461d) held its stages up to global route. ``make eco THREADS=8`` in R4's checkout
routed it in detail (0 violations after 9 iterations: 38,839, 7,667, 6,450, 481, 67, 12,
6, 6, 0; 5,586 s) and ran the ECO stage three times, each with another
``flow/eco.tcl``. Only the hold repair differed between the three.

The routed database read, extracted, before the ECO:

=====================  ==========  ==========  ==========
Mode and corner        Setup WNS   Setup TNS   Hold WNS
=====================  ==========  ==========  ==========
func, SS               -28.3 ps    -1.27 ns    -9.0 ps
func, FF               +214.4 ps   0           -6.5 ps
shift, SS              -3.3 ps     -0.01 ns    +28.8 ps
shift, FF              +326.4 ps   0           +7.4 ps
=====================  ==========  ==========  ==========

2. Result
=========

=======  ==========================================  =====================================
Try      Hold repair                                 End
=======  ==========================================  =====================================
E3a      one pass to 14 ps (commit c83b6ef)          3,106 endpoints under 14 ps; 1,529
                                                     buffers, then RSZ-0060 (buffer limit
                                                     of 2%), and the stage failed
E3b      one pass to 10 ps                           330 endpoints, 320 buffers; +10.0 ps
                                                     at FF with the extracted wires read
                                                     back
E3c      up to three passes to 10 ps, each judged    the first pass reached +10.0 ps, so
         on the extracted wires (commit e4f5274)     no second ran; the same database as
                                                     E3b
=======  ==========================================  =====================================

The setup repair was the same in all three: threshold swaps by the resizer, then 109, 1
and 1 cells to SLVT on the extracted wires, to +8.0 ps at SS. After E3c's repair, with the
extracted wires of unchanged nets and estimates for new ones:

=====================  ==========  ==========
Mode and corner        Setup WNS   Hold WNS
=====================  ==========  ==========
func, SS               +8.0 ps     +18.3 ps
func, FF               +214.4 ps   +10.0 ps
shift, SS              +8.9 ps     +32.6 ps
shift, FF              +326.4 ps   +10.4 ps
=====================  ==========  ==========

E3c changed 40 cells in size and 464 in threshold, and inserted 332 cells (6 from the
slew repair, 326 from the hold repair); its global route of the changed nets had no
overflow. Slew at FF was 251.6 ps after the repair.

3. What was not run
===================

No try went on to the full route after the ECO or to the threshold swaps, so the hold
figure after the route was not measured on R4's layout. R4's synthesis is not that of
main (runs/reproduction_2.rst); E3 judged only the hold repair, which the release run
R6 then ran on its own routes.

4. Run E4: hold steps of the clock leaves after the route
=========================================================

The release run R6's ECO (runs/release_1_1_r6.rst) left an SRAM address input at +6.2 ps of
hold at FF, on LVT cells only, which the resizer read as +10.0 ps on its own estimates and
left alone. The threshold swaps after the route had no step for such paths: their hold
step only takes SLVT cells back to LVT, and run R3 ended the same way at +3.3 ps (scan
inputs to a scheduler flop). Commit 76fd295 adds a step for them: for each
path under the 6 ps margin at FF or SS, the capture leaf takes the next faster threshold
and the launch leaf the next slower, kept where the hold shortfall falls and setup keeps
its figures. The leaf of an SRAM is its clock buffer.

Run E4 ran that ``flow/eco_vt.tcl`` with 2 threads on run R3's database after its full
route (``9_eco_route.odb`` and its SPEF) in a build folder of its own:

=====================================  ==================  ==================
Figure                                 R3's swaps          Run E4
=====================================  ==================  ==================
Setup at SS, func                      -2.6 ps             -2.6 ps
Hold at FF, func; shortfall under 6 ps +3.3 ps; -11.6 ps   +5.7 ps; -0.3 ps
Hold at FF, shift                      +8.2 ps             +8.2 ps
Cells swapped, clock leaves            7, 0                11, 4
SLVT share                             14.0%               14.1%
Clock pin slew at TT                   45.8 ps             45.8 ps
=====================================  ==================  ==================

The four leaves, each from LVT to SLVT at the capture end: ``sched/_22327__leaf1`` and
``sched/_22307__leaf2`` (ICGx5), ``recon/_11612__leaf5`` (ICGx4) and
``nbr_mem/left_odd_group.macro_clock_buffer`` (BUFx12). Setup at SS stays at R3's -2.6 ps,
which no hold step can change.
