.. ============================================================================
.. first_pass_1.rst : first full pass to GDS and sign-off
.. ============================================================================

==================================================
Run F1: first full pass to GDS, with sign-off
==================================================

1. What was run
===============

The flow ran every stage from synthesis to the GDS and the final timing summary on the RTL
of commit 721ef39, with the flow scripts of commit 1b31f40 and the fill script of commit
3958800. Stages up to global route ran with 8 threads, detailed route with 14. The stage
run times are given in the following table.

===================  ==========
Stage                Time (s)
===================  ==========
synth                71
floorplan and grid   77
scan swap            7
place_global         566
place_detail         143
scan_stitch          31
cts                  500
route_global         528
route_detail         3,987
fill                 13
gds                  12
report_final         192
===================  ==========

Then ``signoff run signoff/ipr.toml -j 10 --record`` read the final database, netlist and
GDS (about 22 minutes), and ``make own-checks``, ``make scan-shift`` and ``make xprop`` ran
on the same build. No ECO stage ran, so the final database is the routed one as it left
the router. Two earlier attempts were lost: the first detailed route was stopped after 11
iterations (about two hours) when it was clear that it would run all 64, and the second
finished but fill then stopped with this line before the database was written::

  [ERROR DPL-0050] No fillers found for SLVTN.

Fill now has decap and filler cells of both flavours and is a stage of its own, after the
routed database is written. The first sign-off run on the result stopped in four logic
checks, because the clock stage had named each leaf buffer after its net::

  ERROR: Cannot add cell `\core_clk_leaf0' because a signal with the same name was
  already created

The fill stage now renames such cells (84 here) before it writes the views, and the clock
stage names them apart.

2. Clock tree and global route
==============================

The clock leaves of section 8.1 of the specification replaced the stock tree of run T1.
The figures before and after are given in the following table.

==========================================  ==================  ==================
Figure                                      Run T1              Run F1
==========================================  ==================  ==================
Hold buffers added after the tree           11,301              7,244
Setup WNS at SS after the tree's repair     -0.4 ps             +0.6 ps
Hold WNS at SS / FF after the tree          -17.1 / -18.8 ps    +11.9 / +5.7 ps
core_clk worst hold-skew pair, SS, GR       137.3 ps            113.8 ps
core_clk arrival spread, SS, GR             n/a                 100.6 ps
fab_clk arrival spread, SS, GR              n/a                 55.9 ps
Setup WNS / TNS at SS, global route         -99.2 ps, -18.8 ns  -21.9 ps, -0.62 ns
Hold WNS at FF, global route                -18.4 ps            +2.8 ps
Global-route overflow                       0                   0
==========================================  ==================  ==================

Of the 6,871 hold buffers named by the repair, 5,285 drive a scan input and 218 a data
input. At global route the repair on routed parasitics ended with these lines::

  [INFO RSZ-0040] Inserted 239 buffers.
  [INFO RSZ-0051] Resized 1679 instances: 293 up, 0 up match, 0 down, 1386 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 284 hold buffers.

The worst setup path at global route runs from ``sched/window.packet_stage_step`` and
from the window's ``advance`` register into the drain address registers, as at placement.

3. Detailed route
=================

The router's violation count by iteration is given in the following table.

==========  ===========
Iteration   Violations
==========  ===========
0           36,689
1           7,385
2           5,618
3           962
4           567
5           450
6           349
7           313
8           276
9           254
10          233
==========  ===========

From iteration 7 on almost every violation is of kind Rect Only on M4 and M5, and 222 of
the 267 at iteration 8 lie on clock nets (tree nets ``clknet_*``, leaf nets ``*_leaf*``
and gated-clock nets)::

  violation type: Rect Only
          srcs: net:clknet_6_52_0_core_clk
          bbox = (113.9880, 108.7280) - (114.0240, 108.7520) on Layer M5

M4 to M7 carry the rule that a shape may not bend. The marked shapes are 0.024 to 0.048 um
wide, the size of a via landing, and the clock nets are the nets that are routed on M4 and
above, so each of their pins is reached through a stack of vias. Which via pair forms the
bend was not read from the layout. Each iteration
took about 3 minutes for some 250 violations. The route stops after 10 iterations, which
took 63 minutes with 14 threads and left 233 violations, 225 of them of kind Rect Only.

4. Sign-off
===========

The first run ended with the following line. Every failing item then went into
``signoff/pending`` with its figure, and a second whole run on the same files
(``signoff run signoff/ipr.toml -j 10``, about 19 minutes) read
``SIGNOFF OPEN ipr (not signed off): 20 passed``, with the record check passing against
runs/signoff.csv. The verdict lines of both runs are kept in runs/f1/::

  SIGNOFF FAIL ipr (not signed off): 19 passed; failed: rtl, crossings, routing, drc, lvs,
  slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults,
  record

The checks that failed are given in the following table with the tool's own line.

============  ==========================================================================
Check         Tool's line
============  ==========================================================================
slack         setup/func/SS: -0.054911 ns, predict/g_lane[7].u_lane.index_even[1]_reg/QN
              to predict/g_lane[7].u_lane.pi_difference[7]_reg/D; 189 of 25733 endpoints
              miss, by 1.974 ns in all
slack         hold/func/SS: -0.020849 ns, scan_in[12] to
              predict/g_lane[4].u_lane.left_sample[5]_reg/SI; 3 of 25713 endpoints miss
slack         output_setup/shift/SS: -2.3785 ns, core_rst_n to res_ready; 5 of 163
              endpoints miss
clocks        slew/func/TT: 93.977 ps (at most 60), sched/queue_entry_n[482]_reg/CLK; 309
              of 12374 pins over
electrical    slew/func/FF: 118 pins over; worst ref_build/above_line[243]_reg/SE 0.4009 ns
              (at most 0.32)
electrical    port_buffers: 69 ports meet logic with no buffer or pad between
routing       rules/Rect_Only/M4: 108, rules/Rect_Only/M5: 120, and 2 shorts on
              ref_build/_06948_ at 188.838 71.163 um
drc           rule/M4.W.3: 168, rule/M4.AUX.3: 18, rule/M5.AUX.3: 22, rule/M5.W.3: 20
              markers; stock blocks have none
lvs           shorts: VDD to ref_build/_06948_ to ref_build/_06950_
crossings     unlisted/func: 246 crossings with no [[crossing]] entry: core_rst_n to
              sched.pin_valid_reg, fab_rst_n to line_swap.swo_last_reg
crossings     reset/core_rst_n: stage 1 of 2 (core_reset.first) must feed one flip-flop
              of its own clock and nothing else
rtl           registers: 478 of 12208 registers' next states differ from the RTL
sdc           input_delay/func, output_delay/func: scan_in and scan_out have no port
              budget in the specification's limits
============  ==========================================================================

Bench, coverage (99.77% of lines and branches), mutants (29 of 30, 19 of 20), gatesim (24
of 24 on both netlists), size (74,238 cells), structure, equivalence of the final and the
synthesized netlist, placement, macros, grid, parasitics, corners, constrained, exceptions,
power (58.4 mW, of which 38.0 mW are the SRAMs' stated 3 mW each at full rate and their
Liberty power) and IR drop (0.57% on VDD and 0.65% on VSS, both estimates since the SRAM
power is stated, not modelled) passed. The flow's own extracted summary agreed with
sign-off on the worst setup slack at SS (-54.9 ps both).

5. Own checks
=============

``make own-checks`` on the final views gave the following results.

=====================  ==============================================  ==============
Check                  Figure                                          Result
=====================  ==============================================  ==============
Reserved M7 tracks     0 of 133,253 M7 shapes on the 1,192 tracks      PASS
Overflow               0, usage 24.0%                                  PASS
SLVT share             8.9% (7,553 of 84,429 cells)                    PASS
Utilization            42.0% beside the SRAMs, 49.8% with them         FAIL (46%)
core_clk skew          58.7 ps at SS, 38.2 ps at FF                    FAIL (30 ps)
fab_clk skew           30.4 ps at SS, 18.4 ps at FF                    FAIL at SS
Insertion delay        283.0 ps (core_clk, SS), 146.3 ps (fab_clk)     PASS (420 ps)
=====================  ==============================================  ==============

``make scan-shift`` passed (``PASS: 20 chains, 12365 flops, 896 shift cycles``).
``make xprop`` failed on this RTL as before (``FAIL: 2976 unknown samples, 1 stalls``,
first ``swi_ready`` unknown at 322 ns). It passes on the frozen RTL (run X1).

6. Diagnosis for the closure work
=================================

The closure work starts from these causes, in this order.

Setup at SS lost 33 ps from global route (-21.9 ps) to the extracted layout (-54.9 ps),
The worst paths run in the prediction lanes
(``index_even`` to ``pi_difference``) and from the window's ``advance`` register into the
drain addresses, as at placement. No repair has run on extracted parasitics yet. The ECO
stage that does it (repair on the routed database's SPEF, incremental global and detailed
route of the changed nets, fill) is the first job, and the same round takes the hold
misses from ``scan_in[12]`` and the router's two shorts.

The shift-mode miss from ``core_rst_n`` to ``res_ready`` is a constraint fault, not a slow
path. The shift SDC keeps the 840 ps bound from the reset pins and also gives the core
outputs an output budget of 3 ns, so the bound can never be met (840 - 3000 - 218 ps).
The bound needs the output budgets taken out of it in shift, with a written reason.

The Rect Only marks, the M4 and M5 bend and width markers of the DRC deck and the long tail
of the detailed route have one cause: via stacks of clock nets, which are routed on M4 and
above. The next trial routes clock nets from M2 or M3 upwards, or gives the leaf nets a
non-default rule with its own vias, and is judged by the router's count after iteration 5.

Clock pin slew at TT (94 ps against 60) is set by the leaf drivers. A leaf of 20 flops on
one ``BUFx4`` or ``ICGx4`` is too much over its spread, so leaves of about 12 or stronger
drivers are next. The same change should narrow the sink spread (58.7 ps at SS against the
30 ps budget). Delay buffers ahead of early leaves did not pay (run C2).

The scan enable reaches 0.40 ns of slew at FF, because the flow repairs with ``scan_en``
held by case analysis in every stage but global route. Its tree needs repair with the pin
free. The 69 ports without a buffer need ``buffer_ports`` (and ``insert_buffer`` where a
port is under case analysis) before placement.

The reset synchronizer's first stage feeds six second stages, which crossings refuses.
Each copy needs a first stage of its own, an RTL change that this report line calls for.
The raw reset pins reach port registers through the ready and valid gates by design, and
need a [[crossing]] entry with the reason. The 478 registers whose next states differ from
the RTL must be read one by one in the check's points file. Synthesis merged equal
registers (14 RTL registers and 294 netlist registers are unpaired), and gatesim passes on
the final netlist, but no mismatch has been explained yet.

The placed cell count (84,429 with 7,244 hold buffers and 128,967 fill and tap cells
apart) and the utilization with the SRAMs (49.8% after the tree and repair) stay above the
plan. The frozen outline (specification, section 14.3) gives 45.5% at placement.

7. What was not run
===================

No ECO ran. The DRC deck ran on 69 of the die's 345 windows, as sign-off chooses, and the
kit has no LVS deck, so LVS traced metal and vias to the cells' pins only. The kit has no
antenna rules. The frozen RTL (commit 1dc3bff) was placed (run F2) but not routed, so
every figure here belongs to the RTL of commit 721ef39. The four-state simulation and the
header-only fill case fail on that RTL and pass on the frozen one (runs/rtl_fixes_1.rst).
