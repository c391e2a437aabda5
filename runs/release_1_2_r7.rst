.. ============================================================================
.. release_1_2_r7.rst : run R7, the release run of release 1.2
.. ============================================================================

=======================================
Run R7: the release run of release 1.2
=======================================

1. What was run
===============

``make signoff THREADS=8`` in a clean clone of main at commit dde0477, beside the lock,
from an empty build folder, started at 13:06 UTC. The checkout did not change during the
run. Run C7 (runs/cts_leaves_4.rst) ran the tree stage and global route of the same
commit beside it with 6 threads from run F14's stitched database, and its
``7_cts.odb`` and R7's have the same MD5. A local ``.ci/run`` on 1b090ff (a clean clone,
empty HOME, 6 threads) also shared the machine during R7's global route and passed.

Commit dde0477 holds against release 1.1 (0cdf9f0): the step copies of the reference
builder (7a651d2, runs/step_copies_1.rst), the ECO that moves no unchanged cell and keeps
every untouched wire (60ceaab), the ECO route of the touched nets with each attempt in a
session of its own (c309777, runs/eco_route_incremental_1.rst and
runs/eco_route_incremental_2.rst), the tables by unit (d8af9d2) and the clock leaves
bounded by their reach (dde0477).

2. Run time by stage
====================

Seconds by stage (``runs/r7/runtimes.txt``) beside release 1.1's run R6
(``runs/r6/runtimes.txt``), both with 8 threads on this machine:

=====================  ==========  ==========
Stage                  Run R6      Run R7
=====================  ==========  ==========
synth                  55          84
floorplan              5           8
pdn                    61          89
scan                   5           7
place_global           493         689
place_detail           124         183
scan_stitch            28          42
cts                    262         370
route_global           422         1,583
route_detail           5,448       5,966
eco                    1,104       995
eco_route              5,775       2,273
eco_vt                 394         267
fill                   8           9
gds                    10          10
report_final           146         163
views (6 steps)        152         165
Sum                    14,492      12,903
=====================  ==========  ==========

R7's stages up to its global route shared the machine with run C7 (6 threads) and the
CI run (6 threads). Global route took 1,583 s against R6's 422 s; on the same netlist run
P15 took 1,452 s with 4 threads and C7 1,423 s with 6, so the stage is longer with the
step copies' placement and not only from the sharing. Its setup repair started from 825
endpoints under zero (-57.3 ps); where the time goes inside the stage was not traced. The
ECO route took 2,273 s against the full route's 5,775 s in R6.

3. Stages up to detailed route
==============================

The MD5 sums of the stage outputs are in ``runs/r7/stage_sums.txt``; up to
``6_1_stitch.odb`` they equal run F14's (P15's build), and ``7_cts.odb`` equals run C7's.

Placement: 68,322 cells at 45.1% of the core with the SRAMs, SLVT share 11.6%
(``runs/r7/place_cells.txt``). Tree: 224 gates, 716 clones and 142 leaf buffers, 55
leaves halved for wire and 5 for reach; 1,363 hold buffers; setup +0.1 ps at SS, hold
+9.7 ps at SS and +8.0 ps at FF (``runs/r7/cts_summary.txt``). Global route: overflow 0,
setup at SS -8.7 ps (TNS -0.009 ns), hold +10.4 ps at SS and +8.0 ps at FF with
global-route parasitics. Detailed route: 0 violations after 8 iterations (39,903, 7,499,
6,122, 393, 46, 4, 4, 0) in 5,966 s.

4. ECO
======

The routed database read, extracted, before the ECO, and after it with the legalized
cells (``runs/r7/eco_summary.txt``):

=====================  ==================  ==================
Mode and corner        Before: setup, hold After: setup, hold
=====================  ==================  ==================
func, SS               -13.5, -13.2 ps     +8.0, +21.1 ps
func, FF               +204.7, -4.3 ps     +204.7, +9.6 ps
shift, SS              -1.7, +29.5 ps      +8.0, +29.9 ps
shift, FF              +310.8, +7.7 ps     +324.0, +10.0 ps
=====================  ==================  ==================

Setup TNS at SS was -0.09 ns before. The clock-leaf steps changed 32 and then 22 leaf
drivers (setup -13.5 to -10.8 ps); the threshold swaps and sizing reached +8.1 ps. The
hold repair found 317 endpoints under its target and reached +9.6 ps at SS and FF in its
first pass on the extracted wires. In all 35 cells were resized, 405 swapped in
threshold and 315 inserted (4 by the design repair, 311 by the hold repair), none
removed; ``runs/r7/eco_changes.txt`` lists each cell. Legalization moved 330 of the 350
changed cells, 0.74 um on average and 9.64 um at most, and no other cell; 699 nets were
touched and 384 wires removed, 56 of them clock nets. SLVT share 12.3%. Clock pin slew
at SS 64.1 ps before and after (``ref_build/above_line[70]``), against 78.5 ps in run
F14.

4.1 Route of the touched nets
-----------------------------

``runs/r7/eco_route_summary.txt``:

==========================================  =============================================
Figure                                      Run R7
==========================================  =============================================
Router attempts                             1 (no stop on a pin without access)
Violations by iteration                     1,363, 111, 67, 2, 0
Detailed route, whole stage                 2,043 s, 2,266 s
Nets routed again                           765 of 71,922 signal nets: 699 changed by the
                                            ECO, 0 for pin access, 66 by the router
Cells moved by the ECO                      330 changed cells, no other
Setup at SS, func, against the ECO          +8.0 -> +7.0 ps (-1.0)
Hold at FF, func, against the ECO           +9.6 -> +9.1 ps (-0.6)
Setup at SS, shift                          +8.0 -> +9.3 ps (+1.3)
Hold at FF, shift                           +10.0 -> +10.0 ps
Slew at FF                                  271.1 ps (``predict/_24862_/A1``)
Clock pin slew at TT                        49.6 ps (``sched/queue_entry_n[535]``)
==========================================  =============================================

So the route targets of the release are met on the release run: zero violations with no
iteration cap, 765 nets routed again (1.1% of the signal nets), and setup at SS and hold
at FF within 1.0 ps of the ECO's own figures, against the allowance of 3 ps. The picture
of the changed cells and the new wires is ``runs/r7/eco.png``.

4.2 Threshold swaps
-------------------

The swaps after the route found nothing to do: setup +7.0 ps at SS and hold +9.1 ps at FF
before them already met their 6 ps aim, so 0 cells were swapped and
``9_eco_vt.odb`` has the MD5 of ``9_eco_route.odb`` (``runs/r7/eco_vt_summary.txt``).

5. Worst paths of the final layout
==================================

The ten worst setup paths at SS and hold paths at FF of the flow's final report (its own
extraction of the final database, ``report_final``), read path by path. Clock figures
are the launch and capture latencies at the registers' clock pins; skew is capture less
launch, before the reconvergence credit (CRPR).

Setup at SS, func, 7.0 to 9.3 ps:

=====  ===============================================  ==========  ======  ======
Slack  Start -> end                                     Data (ps)   Skew    CRPR
=====  ===============================================  ==========  ======  ======
7.0    ref_build/r1_unit[124] -> g_projection[11]       763.4       -43.4   +10.9
       .candidate[55]
7.2    predict/bank_odd[228] -> g_lane[7]               740.1       -49.1   +7.1
       .pi_difference[8]
8.1    ref_build/step_dc_top[0] -> r2_dc[9]             766.1       -36.5   +15.0
8.8    ref_build/r1_unit[124] -> g_projection[13]       763.7       -42.2   +10.9
       .candidate[55]
8.9    predict/g_lane[0].ps_size[0] -> g_lane[3]        741.7       -45.8   +15.0
       index_even_low[1]
8.9    sched/config_cmd[58] -> ICG _22251__leaf3/ENA    700.6       -67.7   +15.2
8.9    ref_build/r1_unit[124] -> g_projection[10]       758.1       -38.6   +10.9
       .candidate[54]
8.9    ref_build/r1_unit[124] -> g_projection[10]       761.3       -43.6   +10.9
       .candidate[55]
9.1    ref_build/scan_above_avail[8] -> r1_window[402]  744.8       -46.2   +10.9
9.3    recon/rc_res_ok -> ref_build/scan_left_avail[10] 743.8       -48.8   +10.9
=====  ===============================================  ==========  ======  ======

Families and causes:

- Projection candidates of the reference builder (4 of 10): from ``r1_unit[124]`` through
  the angular projection's select and compare cone (21 to 25 pins) to the candidate
  registers of projections 10, 11 and 13. The data path is 758 to 764 ps of a period of
  841.8 ps, and each capture leaf is 38.6 to 43.6 ps earlier than the launch leaf.
- Predictor lane operands (2): ``bank_odd[228]`` to lane 7's planar difference (18 pins,
  134.2 ps on the register's own output, which drives the lanes' operand buffers) and
  lane 0's ``ps_size[0]`` to lane 3's index (20 pins). The capture leaves are 45.8 and
  49.1 ps early.
- Step copy to the DC sum (1): ``step_dc_top[0]``, the DC operand select's copy of the
  step, to ``r2_dc[9]`` (19 pins, 91.7 ps on the copy's output). The step family of
  release 1.1 (``step[0]`` through a 44-load buffer) is not among the worst paths.
- Clock gate enable (1): ``sched/config_cmd[58]`` through a BUFx12f (92.5 ps) to the
  enable of a scheduler clock gate, which is clocked at the gate's own clock pin, 67.7 ps
  before the launch register's leaf: a gate's enable is checked at the tree level above
  its leaf by construction.
- Availability scan (2): ``scan_above_avail[8]`` to ``r1_window[402]`` inside the
  reference builder, and ``recon/rc_res_ok`` across the unit boundary to
  ``ref_build/scan_left_avail[10]``, whose largest stage is one OA21x2 driving a long
  wire (122.1 ps).

Every one of the ten captures on a leaf 36 to 68 ps earlier than its launch, of which the
reconvergence credit returns 7 to 15 ps. The launch registers sit on leaves near the
latest of the tree (281.7 to 296.5 ps), and the skew of the tree (the open clock skew
item) is what these paths pay; the logic depth itself fits the period with 30 to 40 ps to
spare.

Hold at FF, func, 9.1 to 10.0 ps:

=====  =============================================================  =======  =====  ======
Slack  Start -> end                                                   Data     Skew   CRPR
=====  =============================================================  =======  =====  ======
9.1    recon/residual.beats.entries[6][49] -> entries[15][28]/SI      37.5     +26.8  -14.9
9.5    port scan_in[10] -> predict/pb_pred[2]                         n/a      n/a    n/a
9.5    sched/window.order_address[114] -> next_address_n[114]         34.6     +24.3  -14.6
9.7    sched/window.order_address[187] -> next_address_n[187]         30.7     +23.1  -18.1
9.7    sched/window.order_address[177] -> next_address_n[177]         30.6     +23.1  -18.1
9.8    sched/window.order_address[189] -> next_address_n[189]         30.3     +22.5  -18.1
9.9    sched/window.order_address[213] -> next_address_n[213]         32.0     +24.4  -18.1
9.9    predict/bank_even[2] -> planar_left_n[4]/SI                    32.4     +24.0  -18.3
10.0   sched/window.order_address[223] -> next_address_n[223]         30.6     +22.8  -18.1
10.0   sched/window.order_address[41] -> next_address_n[41]           31.8     +23.9  -17.9
=====  =============================================================  =======  =====  ======

Families and causes:

- Register to register with no gate between (9 of 10): seven of the scheduler's address
  order registers, each feeding its own next-address register directly, and two scan
  hops (``SI`` pins) in the reconstruction and the predictor. The data is one register's
  clock-to-output (30 to 38 ps at FF), and each capture leaf is 22.5 to 26.8 ps later than
  the launch leaf, less 14.6 to 18.3 ps of reconvergence credit. These endpoints stand at
  the ECO's hold target of 10 ps, where its repair stops.
- Scan input port (1): ``scan_in[10]`` to ``predict/pb_pred[2]`` in the functional mode,
  timed against the port budget of the scan ports.

6. Sign-off
===========

The sign-off run of ``make signoff`` at dde0477 (``runs/r7/signoff_first_summary.txt``)
ended::

  SIGNOFF FAIL ipr (not signed off): 28 passed; failed: rebuilt, record; not applicable:
  frozen, antenna, levels, faults

with ``PASS lock 3 of 3 items``. ``rebuilt`` compared the committed views, which were
release 1.1's, with R7's (about 1,750 entries of each Liberty view differ; the LEF
abstract is the same), and ``record`` compared R7's figures with release 1.1's recorded
``runs/signoff.csv``: 23 of 24 held, and the excepted endpoints were 3,490 against 3,482.
The netlist has six more registers than release 1.1's (13,195 against 13,189, the step
copies among them), and the func SDC's only exceptions are hold false paths from the
resets and between the two clocks; which eight endpoints are new under them was not
traced. Both failures are those of a
first pass before the new views and record are committed, as in release 1.1 (run R6's
first sign-off run failed on ``rebuilt``).

The figures of that run:

=====================================  ==========================================
Figure                                 Run R7
=====================================  ==========================================
Setup at SS, func and shift            +7.03 ps and +48.20 ps
Setup at TT and FF, func               +151.69 ps and +202.50 ps
Hold at SS, TT and FF, both modes      +23.32, +15.21 and +8.16 ps
Clock pin slew at TT                   49.59 ps
Slew at FF                             271.1 ps (``predict/_24862_/A1``)
Capacitance at FF                      13.39 fF worst against 23.04 fF
Power at the workload, TT              60.19 mW (clock 6.47, SRAMs 37.98)
IR drop                                0.67% VDD (4.68 mV), 0.59% VSS (4.16 mV)
Placed cells at the end, SLVT          71,622, 12.3%
Wire length, vias                      585,657 um, 920,959
Router violations, DRC                 0, 0 (53,186 stock markers)
Equivalence, final to synthesized      143 outputs, 13,195 of 13,195 registers
Equivalence, final to RTL              143 outputs, 12,945 of 13,326 registers
                                       proved; 0 differences in 64 random runs
Gate-level bench                       12 tests on each netlist, 24 runs pass
Coverage                               99.89% lines, 99.79% branches
Mutants                                29 of 30 (one survivor), 20 of 20
=====================================  ==========================================

The survivor is mutant 4, the reset value of the filter's step copy set to 1
(``rtl/ipr_ref_build.sv``, line 246), the survivor that run M6 found; the locked bench
does not see it, and ``make formal`` fails on it (runs/step_copies_1.rst). Commit 84096bc
adds R7's views (``make views``), so that ``rebuilt`` compares them.

6.1 Recorded and release sign-off runs
--------------------------------------

After the pass, R7's checkout was moved to 84096bc, which adds R7's views and changes no
stage input, and ``signoff run signoff/ipr.toml -j 8 --record`` there ended::

  SIGNOFF PASS ipr: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``PASS lock 3 of 3`` and ``PASS rebuilt 4 of 4``, and wrote ``runs/signoff.csv``
(``runs/r7/signoff_record_summary.txt``). Its figures equal those of the first run above.
Commit 3531301 adds that file and the records up to it; it is release 1.2. In the same
checkout moved to 3531301, ``signoff run signoff/ipr.toml -j 8 --release`` was started,
but it did not end before the machine stopped, and R7's build folder was lost with the
machine. Run R8 (runs/release_1_2_r8.rst) rebuilds 3531301 for that run.

7. Own checks, views and xprop
==============================

The same pass ran ``make scan-shift`` (PASS: 20 chains, 13,191 flops, 943 shift cycles,
``runs/r7/scan_shift.txt``) and ``make own-checks`` (``runs/r7/own_checks.txt``). Every
own check passed except ``check-clock``:

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
Reserved M7 tracks          0 of 140,724 M7 shapes within 48 nm of a reserved track
Overflow                    0
SLVT share                  12.3% (8,819 of 71,622 cells) against 32%
Utilization at placement    45.1% (14,736 um2 with the SRAMs of 32,641 um2, 73,124 cells)
                            against 46%; 46.7% at the end
Clock tree                  core_clk skew 32.5 ps at SS against the own 30 ps: fail, listed;
                            23.7 ps at FF passes; insertion 288.3 ps at SS against 420 ps;
                            fab_clk skew 23.9 and 17.8 ps
Margins                     all 7 pass: setup 7.03 and 48.20 ps at SS, hold 8.16 ps at FF,
                            clock pin slew 49.59 ps at TT, slew 271.10 ps at FF
==========================  ==================================================================

The view checks (``make views-check``) passed: the LEF abstract against the layout, and
each Liberty view within 3.4 ps of flat timing at SS, TT and FF
(``runs/r7/views_check.txt``). ``make xprop`` passed up to 907.8 ns
(``runs/r7/xprop.txt``). The pass ended ``make signoff: a part failed``, from the
sign-off run's ``rebuilt`` and ``record`` and from ``check-clock``.

8. Area and power by unit
=========================

``make area-report-final`` on R7's final database (``runs/r7/area_final.txt``) and
``make power-by-unit`` on the power report of the sign-off run above
(``runs/r7/power_by_unit.txt``) give the clock network, the hold buffers, taps and fill
rows of their own (H-4):

==========================================  =========  ==========  ==========
Row                                         Cells      Area (um2)  Power (mW)
==========================================  =========  ==========  ==========
Clock tree buffers and inverters            423        87.8        4.942
Clock gates (ICG)                           940        288.5       1.525
Hold buffers                                1,761      128.4       0.109
Taps                                        4,802      140.0       0.000
Fill and decaps                             123,812    16,734.5    0.000
Rest of the top, with reset synchronizers   1,882      210.2       0.754
==========================================  =========  ==========  ==========

The clock rows include the switching power of the clock nets that their cells drive, so
the clock network takes 6.47 mW (4.942 + 1.525), which is sign-off's clock power. The
units' rows are in the README's table by unit.

9. Not run
==========

No run on another machine. ``flow/leaf_report.tcl`` read global routes only; the leaf
reach after detailed route is seen through the clock pin slew of the margins. The
clock skew budget of 30 ps fails at SS (section 7) and stays open. The cause of the
longer global route stage (section 2) was not traced.
