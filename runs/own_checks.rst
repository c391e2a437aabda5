.. ============================================================================
.. own_checks.rst : the project's own checks, each seen to fail once
.. ============================================================================

=================================================
Run C1: the project's own checks on bad inputs
=================================================

1. What was run
===============

Each check that the project writes was run once on a deliberately damaged input, in a
scratch copy outside the repository, and once on the real design.

2. Result
=========

The results are given in the following table.

=======================  =====================================  ==============================
Check                    Bad input                              Result on the bad input
=======================  =====================================  ==============================
flow/check_floorplan     One SRAM turned and moved down 1 um,   8 FAIL lines, exit code 1
                         one reserved M7 blockage removed,
                         ``res_valid`` moved to the east edge
Synthesis implicit-net   A signal used in a generate block      An implicit-net error,
stop (flow/synth.tcl)    before its declaration                 synth FAILED
Reset gate mapping       A port not written as one AND with     Synthesis stops with an error
(flow/synth.tcl)         its reset                              (by construction, not run)
make model               Each model with one rule broken        Every variant fails, 12 in all
                         (table in the specification,
                         section 15)
make xprop               The netlist synthesized with the       ``swo_abort`` unknown from
(four-state Icarus,      reset of ``out_abort_q`` removed       fab_rst_n release (43.6 ns),
synthesized netlist)     (line-swap fab side)                   162 samples, exit code 2
checks/m7_reserved.py    Small GDS files with one M7 wire on    1 FAIL line each, exit code 1
                         a reserved track, one M7 wire 4 nm
                         into a keep-out, one M7 pin shape on
                         a reserved track
checks/route_overflow    The router's log with its Total row    1 FAIL line, exit code 1.
                         set to 2 / 1 / 5, and the same log     Cut log: input FAIL, exit
                         cut before the final report            code 2
checks/slvt_share        Run T1's database with 25,000 LVT      35.5% against 32%, exit
                         cells swapped to their SLVT twins      code 1
checks/utilization       Run T1's database with 4,000 BUFx12    2 FAIL lines (47.4% and
                         cells added                            54.4%), exit code 1
checks/clock_tree        Run T1's database with 24 BUFx2 in     fab_clk skew at SS and FF and
                         front of one fab_clk flop's clock pin  insertion at SS fail, exit
                                                                code 1
make own-checks          A build folder without the final       5 input FAIL lines, exit
                         database, GDS and router log           code 2
=======================  =====================================  ==============================

On the real design ``check_floorplan`` passes on run P5's global and detailed placement,
synthesis finds no implicit net, and both models find no error.

3. Commands and failures on the bad inputs
==========================================

The damaged inputs were made in a scratch folder, by KLayout for the GDS files, by ``sed``
for the log and by OpenROAD on a copy of run T1's ``8_route_global.odb`` for the
databases. Each check was then called as ``make own-checks`` calls it::

  $PYTHON_EXE checks/m7_reserved.py bad_wire.gds
  FAIL  M7 70/0        1 of 43 shapes on reserved tracks, first x 0.320 to 0.352 y 3.000 um
  $PYTHON_EXE checks/m7_reserved.py bad_pin.gds
  FAIL  M7.PIN 70/251  1 of 1 shapes on reserved tracks, first x 4.984 to 5.016 y 7.900 um

  tclsh checks/route_overflow.tcl logs/route_global.log
  FAIL  overflow       5 (largest edge 2 horizontal, 1 vertical), usage 23.60%   limit 0

  CHECK_DB=slvt.odb openroad -no_init -no_splash -exit checks/slvt_share.tcl
  FAIL  slvt_share     35.5% (31974 of 90038 cells)                              limit 32%

  CHECK_DB=area.odb openroad -no_init -no_splash -exit checks/utilization.tcl
  FAIL  utilization              47.4% (12951 um2 of 27326 um2 beside macros)    limit 46%
  FAIL  utilization_with_macros  54.4% (17164 um2 with macros of 31539 um2)      limit 46%

  CHECK_DB=clock.odb openroad -no_init -no_splash -exit checks/clock_tree.tcl
  FAIL  fab_clk ss skew          417.6 ps over 849 sinks                         limit 30 ps
  FAIL  fab_clk ss insertion     566.2 ps latest, 162.9 mean, 148.6 earliest     limit 420 ps
  FAIL  fab_clk ff skew          232.8 ps over 849 sinks                         limit 30 ps

4. Result on the development inputs
===================================

No final database, GDS or router log of the final flow exists yet. The checks were run
through ``make own-checks`` on the inputs given in the following table.

==================  ================================================  =====================
Check               Input                                             Result
==================  ================================================  =====================
m7_reserved         A small GDS with legal M7 wires and via pads      PASS, 42 shapes
route_overflow      The router's log of the earlier trial in          PASS, overflow 0
                    ``build/flow-cts``, since run T1 kept no log
slvt_share          Run T1's ``8_route_global.odb``                   PASS, 7.7%
utilization         Run T1's ``8_route_global.odb``                   44.0% PASS, 51.5% with
                                                                      macros FAIL
clock_tree          Run T1's ``8_route_global.odb``, placement RC     core_clk skew FAIL
==================  ================================================  =====================

The clock figures of run T1 are given in the following table. They are the spread and the
latest of the sinks' arrivals of the rising clock edge, midway between early and late.

==========  ======  =========  ============  ==========
Clock       Corner  Skew (ps)  Latest (ps)   Sinks
==========  ======  =========  ============  ==========
core_clk    SS      64.0       382.7         11,531
core_clk    FF      50.2       246.6         11,531
fab_clk     SS      22.8       171.3         849
fab_clk     FF      12.5       102.6         849
==========  ======  =========  ============  ==========

The latest core_clk sink at both corners is the clock pin of an SRAM, which is hung on the
register tree after the tree is built. The two-dimensional congestion markers of the same
router log list 8 edges over capacity, while its final total is 0. The check prints them
and judges the total.

The extraction branch of ``checks/clock_tree.tcl`` and the reading of a GDS streamed by the
platform's layer map were tried on a small routed ASAP7 design outside the repository. The
GDS check failed there as it should, on a layout without any M7 shape.

5. What was not checked
=======================

The reset gate mapping's error was not triggered on a bad input. The reserved-track check
has not yet seen a GDS of the block, and the SRAM has no GDS of its own, so only the
abstract shows that it holds no M7. ``check_floorplan`` cannot read routed M7 wires, which
only the GDS check covers. The clock and utilization checks have not run on a detail-routed
database of the block. No clock transition limit is set, so no clock slew check exists.

Run F1 then ran every own check on the block's final views, the reserved-track check on
its GDS among them, with the results of runs/first_pass_1.rst, section 5.
