.. ============================================================================
.. release_1_3_r9.rst : run R9, the release run of release 1.3
.. ============================================================================

=======================================
Run R9: the release run of release 1.3
=======================================

1. What was run
===============

``make signoff THREADS=8`` in a clean clone of main at commit 5d6a4bc, beside the lock,
from an empty build folder. The checkout did not change during the run, and no other run
shared the machine (15 cores, 48 GiB).

Commit 5d6a4bc holds against release 1.2 (3531301) one change of the RTL: the output
credit of ``rtl/ipr_recon_out.sv`` is withheld while a status reply waits
(``credit_q`` also requires ``!(st_valid && !st_ready_q)``), so that a reply under
``rec_ready`` back-pressure enters the output FIFO within a few cycles
(runs/status_reply_1.rst, runs D5 and M7). Every other stage input is release 1.2's; the
two scripts added since, ``flow/profile_repair.sh`` and ``flow/log_trace.sh``, are no
stage's input.

Commit 3b7e831 adds R9's views, 76fa02a the record of its sign-off figures
(``runs/signoff.csv``) and 2963153 the stage reports of ``runs/r9/`` and the layout
picture. Commit 2963153 is release 1.3: the commit on which the release sign-off run of
section 6.2 ran.

2. Run time by stage
====================

Seconds by stage (``runs/r9/runtimes.txt``) beside release 1.2's run R7
(``runs/r7/runtimes.txt``), both with 8 threads:

=====================  ==========  ==========
Stage                  Run R7      Run R9
=====================  ==========  ==========
synth                  84          79
floorplan              8           8
pdn                    89          91
scan                   7           8
place_global           689         656
place_detail           183         166
scan_stitch            42          30
cts                    370         381
route_global           1,583       349
route_detail           5,966       8,483
eco                    995         1,410
eco_route              2,273       5,117
eco_vt                 267         426
fill                   9           12
gds                    10          20
report_final           163         207
views (6 steps)        165         288
Sum                    12,903      17,731
=====================  ==========  ==========

The global route took 349 s against R7's 1,583 s, on a netlist that differs from R7's in
one term of the output credit; R7's stage shared the machine with two other runs and R9's
did not. Why R7's stage was long is still not traced (README, Status). The detailed route
took 14 iterations against R7's 8 (section 3), and the ECO route two attempts (section
4.1), which account for most of the longer sum.

3. Stages up to detailed route
==============================

The MD5 sums of the stage outputs are in ``runs/r9/stage_sums.txt``. They differ from
R7's from synthesis on, since the RTL differs.

Placement: 68,241 cells at 45.1% of the core with the SRAMs, SLVT share 12.1%
(``runs/r9/place_cells.txt``). Tree: 224 gates, 709 clones and 140 leaf buffers, 48
leaves halved for wire and 4 for reach; 64 setup repair cells and 1,332 hold buffers;
setup -0.6 ps at SS, hold +8.8 ps at SS and +6.9 ps at FF (``runs/r9/cts_summary.txt``).
Global route: overflow 0, setup at SS -80.3 ps before its repair and -17.4 ps (TNS
-0.043 ns) after it, hold +9.2 ps at SS and +7.0 ps at FF with global-route parasitics
(``runs/r9/route_global_summary.txt``). Detailed route: 0 violations after 14 iterations
(39,791, 7,701, 6,249, 376, 65, 22, 20, 25, 15, 15, 12, 11, 11, 0) in 8,483 s
(``runs/r9/route_detail_iterations.txt``). Iterations 5 to 13 removed a few violations
each; which shapes held them was not read.

4. ECO
======

The routed database read, extracted, before the ECO, and after it with the legalized
cells (``runs/r9/eco_summary.txt``):

=====================  ===================  ==================
Mode and corner        Before: setup, hold  After: setup, hold
=====================  ===================  ==================
func, SS               -31.4, -1.5 ps       +8.1, +18.7 ps
func, FF               +225.8, -3.7 ps      +225.8, +4.0 ps
shift, SS              -1.3, +28.9 ps       +8.1, +32.2 ps
shift, FF              +295.7, +7.9 ps      +301.0, +10.1 ps
=====================  ===================  ==================

Setup TNS at SS was -0.42 ns before. Slew at FF was 324.4 ps before (over the 320 ps
limit, at ``predict/_24863_/A``) and 278.0 ps after the first repair step. The clock-leaf
steps changed 29 and then 20 leaf drivers (setup -31.4 to -32.1 ps, TNS -0.42 to
-0.33 ns); the threshold swaps and sizing reached +8.1 ps. The hold repair found 367
endpoints under its target and inserted 322 buffers in its first pass, which reached
+4.0 ps at FF; its second and third passes found 2 endpoints each and did not move the
slack. The worst of them is the SRAM data input ``nbr_mem/above_odd_bank1.macro/wd_in[53]``
(from ``line_swap/fill_data[53]``), below the own margin of 5 ps. In all 31 cells were
resized, 588 swapped in threshold and 369 inserted (7 by the design repair, 362 by the
hold repair), none removed; ``runs/r9/eco_changes.txt`` lists each cell. Legalization
moved 380 of the 400 changed cells, 0.52 um on average and 8.56 um at most, and no other
cell; 804 nets were touched and 435 wires removed, 47 of them clock nets. SLVT share
13.0%.

4.1 Route of the touched nets
-----------------------------

``runs/r9/eco_route_summary.txt``:

==========================================  =============================================
Figure                                      Run R9
==========================================  =============================================
Router attempts                             2: the first stopped after 1,180 s on
                                            DRT-1231, pins without an access point, at
                                            ``sched/queue_entry_n[667]_reg/SE`` and
                                            ``recon/residual.beats.entries[4][10]_reg/SE``
Violations by iteration, second attempt     1,417, 122, 102, 2, 0
Detailed route of the second attempt        3,526 s; 3,850 s for the attempt
Nets routed again                           886 of 71,844 signal nets: 804 changed by the
                                            ECO, 2 for pin access, 80 by the router
Cells moved by the ECO                      380 changed cells, no other
Setup at SS, func, against the ECO          +8.1 -> +7.0 ps (-1.1)
Hold at FF, func, against the ECO           +4.0 -> +4.2 ps (+0.2)
Setup at SS, shift                          +8.1 -> +8.0 ps
Hold at FF, shift                           +10.1 -> +9.8 ps (-0.3)
Slew at FF                                  278.2 ps (``ref_build/_28675_/A2``)
Clock pin slew at TT                        43.4 ps
                                            (``recon/residual.beats.entries[10][21]``)
==========================================  =============================================

The second attempt, in a session of its own, took the two nets whose pins had no access
point into the nets routed again, and ended at zero violations. Setup at SS and hold at
FF moved within 1.1 ps of the ECO's own figures, against the allowance of 3 ps; 1.2% of
the signal nets were routed again.

4.2 Threshold swaps
-------------------

Before the swaps, hold at FF was +4.2 ps (``runs/r9/eco_vt_summary.txt``), under their
6 ps aim. They swapped two cells: the SRAM's clock buffer
``nbr_mem/above_odd_bank1.macro_clock_buffer`` from L to SL (its clock arrives earlier,
which gives hold at its data inputs), and the register
``recon/wb_left_odd_data[29]_reg`` from SL to L. Hold at FF rose to +6.7 ps, setup at SS
stayed at +7.0 ps, and the SLVT share stayed at 13.0%.

So the SRAM data input that the hold repair did not move was mended by the swaps'
clock-leaf step, on a routed database and with no new wire. The hold repair's failure
there (two endpoints left in each pass) is a weakness of the ECO stage. Setup at that
pin had 223.1 ps of slack at SS on the ECO route's database, so setup did not bar a
delay cell there; why the repair left the endpoint was not traced. The way that
'signoff help closing' gives for endpoints that the repair leaves, a delay cell placed by
``insert_buffer -load_pins``, is not in the flow and was not tried.

5. Worst paths of the final layout
==================================

The ten worst setup paths at SS and hold paths at FF of the flow's final report (its own
extraction of the final database, ``report_final``), read path by path. Launch and
capture are the clock latencies at the registers' clock pins; skew is capture less launch,
before the reconvergence credit (CRPR). Input ports launch at the latency of their
reference register (145.1 ps at FF), which the port budget uses.

Setup at SS, func, 7.0 to 9.3 ps:

=====  ================================================  =========  ======  ======  =====
Slack  Start -> end                                      Data (ps)  Launch  Skew    CRPR
=====  ================================================  =========  ======  ======  =====
7.0    ref_build/scan_above_avail[12] -> r1_window[474]  747.7      287.5   -44.8   +11.0
8.0    sched/window.candidate[9].active -> stage_new     746.9      286.5   -44.8   +7.1
8.2    recon/wb_sid[1] -> sched/window.bank_state[66]    762.5      278.7   -30.3   +7.1
8.4    ref_build/scan_above_avail[12] -> r1_window[466]  745.3      287.5   -45.3   +11.0
8.9    recon/rc_res_ok -> ref_build/head_q[14]           753.2      281.4   -34.4   +11.0
8.9    ref_build/step_filter[1] -> rb_ref[174]           766.5      277.0   -34.6   +15.7
9.0    recon/rc_res_ok -> ref_build/scan_left_avail[12]  753.2      281.4   -34.4   +11.0
9.0    recon/wb_sid[1] -> sched/window.bank_state[67]    761.7      278.7   -30.2   +7.1
9.2    core_reset.second -> sched/ctu64[0]               749.2      287.4   -46.3   +11.1
9.3    ref_build/r1_unit[125] -> r2_dc[7]                774.1      273.2   -33.0   +15.7
=====  ================================================  =========  ======  ======  =====

Families and causes:

- Availability scan of the reference builder (4 of 10): ``scan_above_avail[12]`` through
  a 19-load buffer and a select chain of 15 cells to ``r1_window[466]`` and
  ``r1_window[474]``, and ``recon/rc_res_ok`` across the unit boundary to
  ``ref_build/head_q[14]`` and ``scan_left_avail[12]``.
- Write-back stream to the scheduler's bank state (2): ``recon/wb_sid[1]`` to
  ``sched/window.bank_state[66]`` and ``[67]``, the longest data paths of the ten (762 ps).
- Scheduler window (1): a candidate's active flag to ``stage_new``.
- Step and DC (2): ``step_filter[1]`` to ``rb_ref[174]`` and ``r1_unit[125]`` to
  ``r2_dc[7]``, the DC sum, 766 and 774 ps.
- Reset (1): the second stage of the core reset synchronizer to ``sched/ctu64[0]``, a
  register with a stated reset value.

Every one of the ten captures on a leaf 30 to 46 ps earlier than its launch, of which the
reconvergence credit returns 7 to 16 ps. The launch registers sit on leaves near the
latest of the tree (273 to 288 ps), and the capture registers on leaves at 240 to 249 ps;
the capture leaf of the worst path, ``ref_build/_31649__leaf16``, is one that the ECO's
clock-leaf step sized down (ICGx4 to ICGx2, section 4), which delays its clock. The
planar family of global route (``planar_left_n[9]`` to lane ``pi_base``) is not among
them. As in release 1.2, the skew of the tree (the open clock skew item) is what these
paths pay.

Hold at FF, func, 6.7 to 7.4 ps:

=====  ==============================================================  =====  ======  =====
Slack  Start -> end                                                    Data   Skew    CRPR
=====  ==============================================================  =====  ======  =====
6.7    line_swap/fill_data[53] -> nbr_mem/above_odd_bank1.macro        78.2   +20.9   -9.4
       /wd_in[53]
6.8    port res_data[15] -> recon/residual.beats.push_data[6]          49.1   +26.9   0.0
6.9    port res_data[54] -> push_data[33]                              49.4   +26.9   0.0
7.1    port res_data[31] -> push_data[11]                              53.2   +30.7   0.0
7.2    port res_data[31] -> push_data[10]                              53.0   +31.0   0.0
7.2    port scan_in[2] -> recon/residual.beats.entries[5][47]/SI       65.5   +41.3   0.0
7.2    port res_data[37] -> push_data[23]                              53.0   +30.6   0.0
7.3    port res_data[100] -> push_data[58]                             45.0   +22.2   0.0
7.3    port res_data[3] -> push_data[3]                                53.3   +31.3   0.0
7.4    port res_data[15] -> push_data[5]                               49.4   +26.7   0.0
=====  ==============================================================  =====  ======  =====

Families and causes:

- SRAM data input (1): the endpoint of section 4, now at 6.7 ps. The SRAM's hold time of
  50 ps binds it; its clock arrives 20.9 ps after the launch leaf.
- Residual port to the residual buffer's push registers (8): ``res_data`` bits through
  the input buffer and two or three cells (45 to 53 ps) to registers on the gated leaf
  ``recon/_11626_``, 22 to 31 ps later than the port's reference register. The port
  budget, not a register, sets their launch.
- Scan input port (1): ``scan_in[2]`` to an ``SI`` pin in the functional mode.

The worst hold paths of release 1.2 (register to register at the ECO's 10 ps target)
stand above 7.4 ps here.

6. Sign-off
===========

6.1 First pass and recorded run
-------------------------------

The sign-off run of ``make signoff`` at 5d6a4bc (``runs/r9/signoff_first_summary.txt``)
ended::

  SIGNOFF FAIL ipr (not signed off): 28 passed; failed: rebuilt, record; not applicable:
  frozen, antenna, levels, faults

with ``PASS lock 3 of 3 items``. ``rebuilt`` compared the committed views, release 1.2's,
with R9's (1,716 to 1,758 entries of each Liberty view differ; the LEF abstract is the
same), and ``record`` compared R9's figures with release 1.2's: 23 of 24 held, and the
excepted endpoints were 3,488 against 3,490. Both are the failures of a first pass before
the new views and record are committed.

Commit 3b7e831 adds R9's views (``make views``). In a clean clone of 3b7e831 beside the
lock, with R9's build folder, ``signoff run signoff/ipr.toml -j 7 --record`` ended::

  SIGNOFF PASS ipr: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``PASS lock 3 of 3`` and ``PASS rebuilt 4 of 4``, and wrote ``runs/signoff.csv``
(``runs/r9/signoff_record_summary.txt``), which 76fa02a commits. Its figures equal those
of the first pass:

=====================================  ==========================================
Figure                                 Run R9
=====================================  ==========================================
Setup at SS, func and shift            +6.98 ps and +56.59 ps
Setup at TT and FF, func               +173.41 ps and +225.22 ps
Setup at TT and FF, shift              +233.37 ps and +324.74 ps
Hold at SS, TT and FF, both modes      +18.35, +16.54 and +6.69 ps
Clock pin slew at TT                   43.36 ps
Slew at FF                             278.2 ps (``ref_build/_28675_/A2``)
Capacitance, worst corner FF           17.89 fF (``ref_build/_17855_/Y``) against
                                       23.04 fF; a buffer at every port
Power at the workload, TT              60.09 mW (clock 6.37, SRAMs 37.98)
IR drop                                0.67% VDD (4.71 mV), 0.41% VSS (2.85 mV)
Placed cells at the end, SLVT          71,514, 13.0%
Wire length, vias                      585,918 um, 922,487
Router violations, DRC                 0, 0 (53,316 stock markers)
Equivalence, final to synthesized      143 outputs, 13,195 of 13,195 registers
Equivalence, final to RTL              143 outputs, 12,943 of 13,326 registers
                                       proved, 383 compare points on 20,000 random
                                       cycles
Gate-level bench                       12 tests on each netlist, 24 runs pass
Coverage                               99.89% lines, 99.79% branches
Mutants                                28 of 30 (two survivors), 20 of 20
=====================================  ==========================================

The survivors are mutant 4, the reset value of the filter's step copy set to 1, which
``make formal`` catches (runs/step_copies_1.rst), and mutant 16, the new credit term
stuck at 1, which is the RTL before 5d6a4bc and which ``make status-starve-test`` catches
(runs/status_reply_1.rst, run M7). The locked bench sees neither.

6.2 Release run
---------------

In a clean clone of 2963153 beside the lock, with R9's build folder,
``signoff run signoff/ipr.toml -j 10 --release --out build/signoff-release`` ended::

  SIGNOFF PASS ipr: 30 passed; not applicable: frozen, antenna, levels, faults

with ``PASS lock 3 of 3``, ``PASS rebuilt 4 of 4`` and ``PASS record 24 of 24``
(``runs/r9/signoff_release_summary.txt``). Its figures equal those of the recorded run.

7. Own checks, views and xprop
==============================

The pass ran ``make scan-shift`` (PASS: 20 chains, 13,191 flops, 943 shift cycles,
``runs/r9/scan_shift.txt``) and ``make own-checks`` (``runs/r9/own_checks.txt``). Every
own check passed except ``check-clock``:

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
Reserved M7 tracks          0 of 141,077 M7 shapes within 48 nm of a reserved track
Overflow                    0
SLVT share                  13.0% (9,318 of 71,514 cells) against 32%
Utilization at placement    45.1% (14,726 um2 with the SRAMs of 32,641 um2, 73,043 cells)
                            against 46%; 46.7% at the end
Clock tree                  core_clk skew 41.8 ps at SS against the own 30 ps: fail, listed;
                            27.4 ps at FF passes; insertion 290.3 ps at SS against 420 ps;
                            fab_clk skew 16.4 and 13.0 ps
Margins                     all 7 pass: setup 6.98 and 56.59 ps at SS, hold 6.69 ps at FF,
                            clock pin slew 43.35 ps at TT, slew 278.20 ps at FF
==========================  ==================================================================

The core_clk skew at SS is 41.8 ps against R7's 32.5 ps; its latest sink is
``sched/queue_entry_n[560]_reg`` (290.3 ps) and its earliest
``recon/writeback.column_rows[1][0]_reg`` (248.5 ps). The same check on the routed
database before the ECO (``9_route.odb``) and on the ECO route's database gave the same
41.8 ps at SS and 27.4 ps at FF with the same two sinks, so the tree and its route set
the spread, not the ECO's clock-leaf steps. ``make skew-report`` (``flow/skew_sinks.tcl``
and ``flow/skew_sinks.py``) on the final database (``runs/r9/skew_report.txt``) puts
12,096 of the 12,357 core_clk sinks (97.9%) inside one window of 30 ps, 252.9 to
282.9 ps. The 261 outside it hang on 26 leaves: late, eight gated leaves of the
scheduler's queue entries (``sched/_22251_`` to ``sched/_22337_``, 16 to 18 sinks each)
and one of the reconstruction; early, five buffered leaves of the tree
(``core_clk_leaf_buffer24`` to ``41``) and gates of the reconstruction and the
predictor. The same report gives the leaf drivers' inputs, from 215.4 to 241.2 ps, and
their own delays, 25.3 to 46.0 ps. So the budget is missed by the tails of a few
leaves, not by the bulk of the tree. Trials of the tree stage on this finding are in
runs/cts_branches_1.rst.

The view checks (``make views-check``) passed: the LEF abstract against the layout, and
each Liberty view within 2.0 ps of flat timing at SS, TT and FF
(``runs/r9/views_check.txt``). ``make xprop`` passed up to 907.8 ns
(``runs/r9/xprop.txt``). The pass ended ``make signoff: a part failed``, from the sign-off
run's ``rebuilt`` and ``record`` and from ``check-clock``.

8. Area and power by unit
=========================

``make area-report-final`` on R9's final database (``runs/r9/area_final.txt``) and
``make power-by-unit`` on the power report of the recorded sign-off run
(``runs/r9/power_by_unit.txt``):

==========================================  =========  ==========  ==========
Row                                         Cells      Area (um2)  Power (mW)
==========================================  =========  ==========  ==========
Stream scheduler                            14,127     2,545.3     1.666
Reference builder                           18,423     2,606.5     2.530
Predictor, eight lanes and rest             19,261     2,347.3     5.788
Reconstruction                              7,554      1,461.5     3.951
Neighbor memory, logic                      2,944      368.6       0.530
Line swap                                   4,236      847.7       0.495
SRAMs (six)                                 6          4,213.4     37.978
Clock tree buffers and inverters            431        83.2        4.833
Clock gates (ICG)                           933        286.2       1.534
Hold buffers                                1,772      129.2       0.098
Taps                                        4,802      140.0       0.000
Fill and decaps                             123,318    16,750.9    0.000
Rest of the top, with reset synchronizers   1,833      208.0       0.690
Total                                       199,640    31,987.7    60.094
==========================================  =========  ==========  ==========

The reconstruction's power rose by 0.078 mW against R7 (3.951 against 3.873 mW) with 11
more cells; the other units' rows are within 0.01 mW, except the clock rows (0.10 mW
less in the tree, 0.01 more in the gates) and the rest of the top (0.064 mW less).

9. Not run
==========

No run on another machine, and no second rebuild of 5d6a4bc. A local ``.ci/run`` on ac5c545,
which adds to 2963153 only records, documents and the skew report (a clean clone beside
the lock, empty HOME, 6 threads), passed in about 14 minutes. The cause of R7's long
global route (section 2) was not traced, and R9 did not repeat it. The shapes behind the
detailed route's slow last iterations were not read. The clock skew budget of 30 ps fails
at SS (section 7) and stays open.
