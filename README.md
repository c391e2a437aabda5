# Lithophone-IPR

`ipr` is the intra prediction and reconstruction engine of one HEVC decoder core. It serves
16 streams of 4Kp30 4:2:0 8-bit Main-profile video through one shared eight-lane prediction
pipeline on `core_clk` (1.188 GHz), keeps every stream's neighbor samples in six
`fakeram_256x64` SRAMs, and swaps CTU windows with the SoC fabric on `fab_clk` (600 MHz). It is
hardened flat on ASAP7 as one level. Results are bit-exact against a reference model that
follows the intra prediction and reconstruction clauses of H.265.

![Routed layout](runs/layout.png)

The picture shows the final routed block of run R1, drawn by `make layout-png`
(flow/layout_png.tcl and flow/layout_png.py) from the final DEF: the six SRAMs on the north
edge, standard cells in grey, wires from M2 (dark blue) to M7 (white), pins in red and yellow.

## Release 1.0

Release 1.0 is commit 00c66b1, tagged `v1.0`, with the layout of run R1
(runs/closure_4.rst). Commits after it change only the README and `runs/`.

- Sign-off: the sign-off command gives SIGNOFF PASS on R1's layout, in the recorded run
  (`runs/signoff.csv`) and in the `--release` runs at commit b3f3a97 and at the release
  commit.
- Own checks: all pass except two of the project's own budgets, which stay open below.
  Against those two own targets the block is not signed off: the core_clk skew of 30 ps,
  missed after six attempts on the tree, and the starting utilization of 46%, which the
  fixed outline cannot regain after the RTL changes that followed the freeze.
- Views: the hand-off views in `views/` are R1's.
- Reproduction: `make signoff THREADS=8` from a clean checkout of the release commit runs
  the flow of run R1 and its sign-off. The thread count is part of the run, since the
  legalization inside scan stitching depends on it (runs/closure_3.rst, section 5). Run
  R1 itself ran in two steps at two commits with the same stage inputs up to detailed
  route (runs/closure_4.rst, section 1); run R2, `make signoff THREADS=8` in one step from a clean
  checkout of b3f3a97 (the release flow), gave R1's databases byte for byte, the same
  sign-off figures and SIGNOFF PASS, in 4.2 hours, 2.8 of them in the two detailed routes
  (runs/closure_4.rst, section 6). `make signoff` itself exits with a failure, since the
  two own budgets below fail in every run.

## Targets and measured results

Every figure in the following table is from run R1: the flow from a clean clone with 8
threads in every stage, its recorded sign-off run at commit b3f3a97 (the flow of commit
892704c with R1's views and open items), and the own checks on its final database. The
table gives each target against the measured figure, with the run and the commit that
gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, `func`, SS, extracted | not negative | +0.23 ps | R1, b3f3a97 |
| Setup slack, `func`, TT and FF | not negative | +115.4 and +173.7 ps | R1, b3f3a97 |
| Setup slack, `shift`, SS, TT and FF | not negative | +51.8, +258.0, +361.0 ps | R1, b3f3a97 |
| Hold slack, `func` and `shift` | not negative | +23.9 ps at SS, +13.7 ps at TT, +6.1 ps at FF | R1, b3f3a97 |
| Global-route overflow | zero | zero | R1, b3f3a97 |
| Router violations after detailed route | none | 0 after 6 iterations, and 0 after 6 in the full route that follows the ECO | R1, b3f3a97 |
| DRC, kit deck | no class beyond a stock block's | pass | R1, b3f3a97 |
| LVS (metal traced to pins) | clean | clean | R1, b3f3a97 |
| Equivalence, synthesized to final netlist | equal | 13,570 of 13,570 registers and 143 outputs equal | R1, b3f3a97 |
| Equivalence, RTL to final netlist | equal | pass: 143 outputs and 13,128 of 13,456 registers proved; the other 328, behind the two `[[retimed]]` entries, rest on 64 random runs of 20,000 cycles with no difference | R1, b3f3a97 |
| Gate-level bench, synthesized and final netlists | passes | 12 tests from 4 start states pass on both | R1, b3f3a97 |
| Crossings | every crossing listed and safe | pass | R1, b3f3a97 |
| Static IR drop per rail | at most 3% | 0.68% VDD (4.74 mV), 0.40% VSS (2.78 mV), estimate (runs/ir_report.rst) | R1, b3f3a97 |
| Power at the workload | reported | 61.35 mW, estimate | R1, b3f3a97 |
| SLVT share | at most 32% | 9.4% | R1, b3f3a97 |
| Clock pin slew at TT | at most 60 ps | 57.8 ps, 0 of 13,570 pins over | R1, b3f3a97 |
| Slew at FF | at most 320 ps (Liberty) | 318.6 ps, 0 pins over | R1, b3f3a97 |
| Capacitance, port buffers | within limits, a buffer at every port | 16.4 fF worst against 23.0 fF; a buffer at every port | R1, b3f3a97 |
| Starting utilization | 46% | 48.2% at placement, 49.8% at the end (open) | R1, b3f3a97 |
| Clock skew, all sinks of a clock | 30 ps (own budget) | core_clk 48.8 ps SS, 30.9 ps FF (open); fab_clk 19.4, 13.6 ps | R1, b3f3a97 |
| Clock insertion delay | 420 ps (own budget) | 291.9 ps core_clk, 139.5 ps fab_clk, SS | R1, b3f3a97 |
| Reserved M7 tracks | no shape within 48 nm | 0 of 141,086 M7 shapes in the GDS | R1, b3f3a97 |
| Placed standard cells | about 50,000, ceiling 100,000 | 83,816 at placement, 87,295 at the end; 1,666 hold buffers (F1: 7,244) | R1, b3f3a97 |
| SRAMs | six `fakeram_256x64` | six | R1, b3f3a97 |
| Outline | 1.6:1, die at most 34,265 um2 | 233.28 x 146.88 um die (34,264 um2, 1.588), 228.96 x 142.56 um core; goals pass | R1, b3f3a97 |
| Sustained samples per cycle per lane | at least 0.6375 (5.1 at 8 lanes) | 0.971 (7.765 at 8 lanes) | R1 sign-off bench, b3f3a97 |
| Peak 4x4 lane-cycles | at most 16 | 16 | R1 sign-off bench, b3f3a97 |
| Reconstruct-to-predict loop | at most 13 cycles | 10 to 11 for every 4x4 unit, 11 at the ports | L1, 8fcccb9; R1 sign-off bench |
| Coverage, lines and branches | at least 90% | 99.89% and 99.78% | R1 sign-off, b3f3a97 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | R1 sign-off, b3f3a97 |
| Scan shift through every chain | passes | 20 chains, 13,566 flops, final netlist | R1, 892704c |
| Four-state simulation after reset | no unknown control output | passes, no unknown control output up to 907.8 ns | R1, 892704c |
| LEF and Liberty views against the layout | agree | pass; Liberty within 3.0 ps of flat timing at SS, TT and FF | R1, 892704c |

The own checks (scan shift, four-state simulation, views, reserved tracks, overflow, SLVT
share, utilization, clock tree) ran at commit 892704c, whose flow and checks are those of
b3f3a97.

## RTL freeze

The RTL was frozen at commit 1dc3bff in the outline above (specification, section 14.3),
which the frozen netlist filled to 45.5% at placement. Every later change to `rtl/` has a
reason from a report, a review or a failing test, named in its commit: the crossings
report of run F1 (one synchronizer chain per domain, port gates on its last stage), the
setup paths of F1 (register copies in the predictor lanes and the reference builder), the
review of the tile-scan order (CTU order packets), and two directed tests (the fabric's
answer count, the dropped-fill edge). Synthesis now keeps each reset gate apart from the
next-state logic, so the four-state run passes. Together these added about 9,000 cells,
which is why the starting utilization is 48.2% (runs F9 and R1).

## Status

Closed, each with its run or test:
- Sign-off: SIGNOFF PASS on run R1, recorded and `--release` (runs/closure_4.rst).
- Setup and hold at SS, TT and FF in both modes (run R1). The ECO resizes the clock leaves
  of the worst paths, then sizes and swaps cells and repairs hold with a 10 ps margin; it
  ends at the global route of its changed nets, a full route follows it, and threshold
  swaps close what that route changed (runs/closure_2.rst to runs/closure_4.rst).
- Slews: the clock pin slew at TT (57.8 ps) and the slew at FF (318.6 ps) pass in run R1;
  run F9 had missed both, on one clock leaf and two high-fanout nets.
- The rtl check on the final netlist (run R1): synthesis keeps state machines as written
  (`-nofsm`), and two `[[retimed]]` entries name the lane-constant bits
  (runs/rtl_points_1.rst). 328 registers behind those entries rest on random simulation,
  not on a proof.
- Equivalence, the gate-level bench, power and IR drop on the final netlist (run R1).
- Routing: 0 router violations without an iteration cap, DRC and LVS pass (run R1).
- Hold buffers: chains visit their flops leaf by leaf after the tree, and 1,666 hold
  buffers serve where F1 needed 7,244 (runs/cts_leaves_1.rst, runs/closure_4.rst).
- Resets, ports, capacitance, crossings and constraints (runs F4, F6, F9 and R1).
- Tile-scan order, the listed protocol weaknesses and the Murphi counterexamples, each
  with a directed test (runs/directed_tests_1.rst). Mutants 30 of 30 and 20 of 20.
- Hand-off: views from run R1 in `views/`, which the sign-off run compares with the ones
  it builds, the LEF and Liberty checks (pass on R1), the IR report (runs/ir_report.rst,
  run R1), the loop-latency report (runs/loop_latency_1.rst) and the integration notes
  (doc/integration.rst).

Open, each in `signoff/pending` with its figure; neither is a limit of the sign-off
command, and both are the project's own targets:
- Clock skew: core_clk 48.8 ps at SS and 30.9 ps at FF against the own 30 ps, after six
  attempts on the tree (runs/cts_balance_1.rst, runs/cts_leaves_1.rst,
  runs/cts_leaves_2.rst). The tree builder spreads the leaf drivers' inputs by about
  38 ps before the leaves add their own 30 to 73 ps; delaying the early leaves brought the
  spread to 22 ps but cost hold buffers and setup slack, and sizing, splitting or
  bounding the late leaves did not narrow it. Setup and hold
  are signed off with the propagated clocks of the real tree, so the skew costs slack
  that the closure has already paid, not a failure.
- Starting utilization: 48.2% at placement against 46%, after the post-freeze RTL changes
  in the fixed outline.

Margins that no step of the flow holds: setup at SS +0.23 ps, hold at FF +6.1 ps, the
clock pin slew at TT 2.2 ps under its bound and the slew at FF 1.4 ps under its bound. A
run with other threads or another commit of the flow can miss them. Commit 7dc8374
(stronger leaves over the slew bound, a slew margin in the ECO) was taken out of the
release flow so that the release repeats run R1. Run F10 ran it from run F9's routed
database to sign-off (runs/eco_slew_1.rst): the slew at FF fell to 297.1 ps, but one
clock pin stayed at 60.1 ps at TT, on a leaf whose wire alone adds 22 ps, which only a
split in the tree stage can cure.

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
| `make signoff THREADS=8` | The whole pass: flow to GDS and views, every sign-off check and own checks; 8 threads repeat run R1 |

`build/` holds every generated file and is not part of the repository. The files in
`views/` are copies of `build/views/` from `make views`, committed for integration, and
sign-off fails when they differ from the ones just built.
