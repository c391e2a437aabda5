# Lithophone-IPR

`ipr` is the intra prediction and reconstruction engine of one HEVC decoder core. It serves
16 streams of 4Kp30 4:2:0 8-bit Main-profile video through one shared eight-lane prediction
pipeline on `core_clk` (1.188 GHz), keeps every stream's neighbor samples in six
`fakeram_256x64` SRAMs, and swaps CTU windows with the SoC fabric on `fab_clk` (600 MHz). It is
hardened flat on ASAP7 as one level. Results are bit-exact against a reference model that
follows the intra prediction and reconstruction clauses of H.265.

![Routed layout](runs/layout.png)

The picture shows the final routed block of run F9, drawn by `make layout-png`
(flow/layout_png.tcl and flow/layout_png.py) from the final DEF: the six SRAMs on the north
edge, standard cells in grey, wires from M2 (dark blue) to M7 (white), pins in red and yellow.

## Targets and measured results

The block is not signed off. Run F9 (runs/closure_3.rst) is the last full layout and the
first of main's synthesis: synthesis to detailed route with the flow of commit aaaee59,
and the ECO, the full route after it, the threshold swaps, GDS and views with commit
c1cd2be (make kept the earlier stages by their input hashes). Its recorded sign-off run
(commit daf2d12, runs/signoff.csv) ends SIGNOFF OPEN: setup, hold, the rtl check,
equivalence, the gate-level bench, DRC, LVS, IR and the goals pass, and two slew misses
are open, the clock pin slew at TT on 4 pins and the slew at FF on 15 pins. Those two and
the project's own budgets for clock skew and starting utilization are in
`signoff/pending` with their figures. The table gives each target against the measured
figure, with the run and the commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, `func`, SS, extracted | not negative | +0.4 ps (F6: +0.07 ps) | F9, c1cd2be |
| Setup slack, `func`, TT and FF | not negative | +131.5 and +187.5 ps | F9, c1cd2be |
| Setup slack, `shift`, SS, TT and FF | not negative | +39.5, +245.0, +347.4 ps | F9, c1cd2be |
| Hold slack, `func` and `shift` | not negative | +19.8 ps at SS, +15.1 ps at TT, +7.6 ps at FF (F6: -0.35 ps at SS) | F9, c1cd2be |
| Global-route overflow | zero | zero | F9, aaaee59 |
| Router violations after detailed route | none | 0 after 8 iterations, and 0 after 8 in the full route that follows the ECO | F9, aaaee59 and c1cd2be |
| DRC, kit deck | no class beyond a stock block's | pass | F9, c1cd2be |
| LVS (metal traced to pins) | clean | clean | F9, c1cd2be |
| Equivalence, synthesized to final netlist | equal | 13,570 of 13,570 registers and 143 outputs equal | F9, c1cd2be |
| Equivalence, RTL to final netlist | equal | pass: 143 outputs and 13,124 of 13,456 registers proved; the other 332, behind the two `[[retimed]]` entries, rest on 64 random runs of 20,000 cycles with no difference | F9, c1cd2be |
| Gate-level bench, synthesized and final netlists | passes | 12 tests from 4 start states pass on both | F9, c1cd2be |
| Crossings | every crossing listed and safe | pass | F9, c1cd2be |
| Static IR drop per rail | at most 3% | 0.68% VDD (4.74 mV), 0.39% VSS (2.75 mV), estimate (runs/ir_report.rst) | F9, c1cd2be |
| Power at the workload | reported | 61.3 mW, estimate | F9, c1cd2be |
| SLVT share | at most 32% | 9.0% | F9, c1cd2be |
| Starting utilization | 46% | 48.2% at placement, 49.8% at the end | F9, aaaee59 |
| Clock skew, all sinks of a clock | 30 ps (own budget) | core_clk 47.6 ps SS, 30.0 ps FF; fab_clk 19.7, 15.2 ps | F9, c1cd2be |
| Clock insertion delay | 420 ps (own budget) | 291.1 ps core_clk, 140.4 ps fab_clk, SS | F9, c1cd2be |
| Clock pin slew at TT | at most 60 ps | 63.6 ps, 4 of 13,570 pins over, on one leaf that the tree left at 75 ps at SS (F6: 114.3 ps, 100 pins) | F9, c1cd2be |
| Slew at FF | at most 320 ps (Liberty) | 328.6 ps, 15 pins over, on two nets of 72 and 100 loads | F9, c1cd2be |
| Capacitance, port buffers | within limits, a buffer at every port | pass | F9, c1cd2be |
| Reserved M7 tracks | no shape within 48 nm | 0 of 141,111 M7 shapes in the GDS | F9, c1cd2be |
| Placed standard cells | about 50,000, ceiling 100,000 | 83,816 at placement, 87,310 at the end; 1,774 hold buffers (F1: 7,244) | F9, c1cd2be |
| SRAMs | six `fakeram_256x64` | six | F9, c1cd2be |
| Outline | 1.6:1, die at most 34,265 um2 | 233.28 x 146.88 um die (34,264 um2, 1.588), 228.96 x 142.56 um core; goals pass | F9, c1cd2be |
| Sustained samples per cycle per lane | at least 0.6375 (5.1 at 8 lanes) | 0.971 (7.765 at 8 lanes) | F9 sign-off bench, c1cd2be |
| Peak 4x4 lane-cycles | at most 16 | 16 | F9 sign-off bench, c1cd2be |
| Reconstruct-to-predict loop | at most 13 cycles | 10 to 11 for every 4x4 unit, 11 at the ports | L1, 8fcccb9; F9 sign-off bench |
| Coverage, lines and branches | at least 90% | 99.89% and 99.78% | D4, fd20b21 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | D4, fd20b21; F9 sign-off, c1cd2be |
| Scan shift through every chain | passes | 20 chains, 13,566 flops, final netlist | F9, c1cd2be |
| Four-state simulation after reset | no unknown control output | passes, no unknown control output up to 907.8 ns | F9, c1cd2be |

## RTL freeze

The RTL was frozen at commit 1dc3bff in the outline above (specification, section 14.3).
Every later change to `rtl/` has a reason from a report, a review or a failing test, named
in its commit: the crossings report of run F1 (one synchronizer chain per domain, port
gates on its last stage), the setup paths of F1 (register copies in the predictor lanes and
the reference builder), the review of the tile-scan order (CTU order packets), and two
directed tests (the fabric's answer count, the dropped-fill edge). Synthesis now keeps
each reset gate apart from the next-state logic, so the four-state run passes. Together
these added about 9,000 cells, which is why the starting utilization is 48.2% (run F9).

## Status

Closed, each with its run or test:
- Setup and hold at SS, TT and FF in both modes (run F9). The ECO resizes the clock leaves
  of the worst paths, then sizes and swaps cells and repairs hold with a 10 ps margin; a
  full route follows it, and threshold swaps close what that route changed
  (runs/closure_2.rst, runs/closure_3.rst). The hold miss of run F6 at `scan_in[9]` is
  gone (+19.8 ps at SS).
- The rtl check on the final netlist (run F9): synthesis keeps state machines as written
  (`-nofsm`), and two `[[retimed]]` entries name the lane-constant bits
  (runs/rtl_points_1.rst). 332 registers behind those entries rest on random simulation,
  not on a proof.
- Equivalence, the gate-level bench, power and IR drop on the final netlist (run F9).
- Routing: 0 router violations without an iteration cap, DRC and LVS pass. The ECO's
  incremental route stalled in runs F6 and F9, so the ECO now ends at the global route of
  its changed nets and the full route from the global routes follows it (commit 892704c,
  runs/closure_3.rst).
- Hold buffers: chains visit their flops leaf by leaf after the tree, and 1,774 hold
  buffers serve where F1 needed 7,244 (runs/cts_leaves_1.rst, runs/closure_3.rst).
- Resets, ports, capacitance, crossings and constraints (runs F4, F6 and F9).
- Tile-scan order, the listed protocol weaknesses and the Murphi counterexamples, each
  with a directed test (runs/directed_tests_1.rst). Mutants 30 of 30 and 20 of 20.
- Hand-off: views from run F9 in `views/`, which the sign-off run compares with the ones
  it builds, the LEF and Liberty checks (pass on F9), the IR report (runs/ir_report.rst,
  run F9), the loop-latency report (runs/loop_latency_1.rst) and the integration notes
  (doc/integration.rst).

Open, each in `signoff/pending` with its figure:
- Clock pin slew at TT: 63.6 ps on 4 pins of one leaf, `recon/_16564__leaf1`, an `ICGx5`
  whose wire adds 22 ps at SS to its farthest flop; the tree left it at 75.3 ps at SS.
- Slew at FF: 328.6 ps against 320 ps on 15 loads of two nets that one `BUFx10` each
  drives to 72 and 100 loads; they read 301 ps after the detailed route, and threshold
  swaps of their loads took them over.
- Commit 7dc8374 changes the ECO for both: leaves over the 64 ps bound at SS get a
  stronger driver, and the slew repair takes a 10% margin. On F9's routed database it
  strengthened 64 leaves and buffered 6 nets with setup and hold still met after the
  repair; the one leaf above came down to 69.8 ps at SS only, still over the bound. No full
  layout has run it.
- Clock skew (47.6 ps at SS against the own 30 ps; 30.0 ps at FF), after five attempts
  recorded in runs/cts_balance_1.rst, runs/cts_leaves_1.rst and runs/cts_leaves_2.rst.
  The spread lies in the tree above the leaves.
- Starting utilization of 48.2% against 46%, after the post-freeze RTL changes.
- Release 1.0 is not made. Run R1, the flow from a clean clone with 8 threads in every
  stage, had reached its full route after the ECO; a run repeats exactly only with the
  same thread count in every stage (runs/closure_3.rst), so the release will name it.

## Layout of the repository

| Folder         | Content                                                                 |
|----------------|-------------------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file; `ipr.sv` is the top level       |
| `model/`       | Reference model package (H.265 intra prediction) and the Murphi models  |
| `tb/`          | Top-level self-checking testbench and simulation models of kit cells    |
| `tests/`       | Scan shift and four-state simulations of the netlist, SBY proofs        |
| `constraints/` | SDC for the modes `func` and `shift`                                    |
| `flow/`        | Yosys and OpenROAD scripts, one per stage, and the floorplan check      |
| `checks/`      | The project's own checks of the finished layout and the hand-off views  |
| `views/`       | LEF abstract and Liberty models of the last routed layout (generated)   |
| `signoff/`     | Sign-off configuration, locked limits and the list of open items        |
| `doc/`         | Specification, interface, integration notes and the design review table |
| `runs/`        | Run table, run records, report excerpts and the layout picture          |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, together
with Verilator 5, Icarus Verilog, Yosys with `read_slang`, OpenROAD, KLayout, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Tcl with the Debian package
`tcllib`, and GNU make. `make model` also needs the Debian package `rumur`, and
`make formal` needs SymbiYosys with z3.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/ipr.toml --only lock,design,bench,coverage,mutants`, the
flow from synthesis through global placement with the floorplan check, and
`signoff run --early` on the placed database. Other targets:

| Target              | Action                                                                      |
|---------------------|-----------------------------------------------------------------------------|
| `make sim TEST=...` | Build the testbench with Verilator and run one test                         |
| `make lint`         | Verilator lint of the RTL                                                   |
| `make model`        | Murphi models of the window protocol and the pipeline (outside CI)          |
| `make place`        | Flow through detailed placement, databases under `build/flow/`              |
| `make flow-final`   | Flow to the GDS, the final database, DEF, netlist and SPEF                  |
| `make scan-shift`   | Shift a pattern through every scan chain of the final netlist               |
| `make own-checks`   | Reserved M7 tracks, overflow, SLVT share, utilization, clock tree           |
| `make views`        | Hand-off views under `build/views/`: GDS, LEF, Liberty, netlists, SPEF, SDC |
| `make views-check`  | LEF abstract against the layout, each Liberty model against flat timing     |
| `make xprop`        | Four-state simulation of the netlist through reset (Icarus)                 |
| `make formal`       | SBY proofs of the done count and of the reset synchronizers                 |
| `make formal-mutated` | The same proofs on broken copies, which must fail                         |
| `make loop-report`  | Reconstruct-to-predict loop of every unit size and component (simulation)   |
| `make ir-report RUN=...` | IR report (runs/ir_report.rst) from a finished sign-off run            |
| `make layout-png`   | The layout picture from the final DEF                                       |
| `make signoff`      | The whole pass: flow to GDS and views, every sign-off check and own checks  |

`build/` holds every generated file and is not part of the repository. The files in
`views/` are copies of `build/views/` from `make views`, committed for integration, and
sign-off fails when they differ from the ones just built.
