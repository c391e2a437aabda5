# Lithophone-IPR

`ipr` is the intra prediction and reconstruction engine of one HEVC decoder core. It serves
16 streams of 4Kp30 4:2:0 8-bit Main-profile video through one shared eight-lane prediction
pipeline on `core_clk` (1.188 GHz), keeps every stream's neighbor samples in six
`fakeram_256x64` SRAMs, and swaps CTU windows with the SoC fabric on `fab_clk` (600 MHz). It is
hardened flat on ASAP7 as one level. Results are bit-exact against a reference model that
follows the intra prediction and reconstruction clauses of H.265.

![Routed layout](runs/layout.png)

The picture shows the final routed block of run R9, drawn by
`make layout-png` (flow/layout_png.tcl and flow/layout_png.py) from the final DEF: the six
SRAMs on the north edge, standard cells in grey, wires from M2 (dark blue) to M7 (white),
pins in red and yellow.

## Releases

A release is named by its commit. The repository carries no tags.

Release 1.3 is commit 2963153, with the layout of run R9 (runs/release_1_3_r9.rst). It
holds against release 1.2 one change of the RTL (5d6a4bc): the output credit is withheld
while a status reply waits, so that a reply under `rec_ready` back-pressure leaves behind
at most about ten unit beats (runs/status_reply_1.rst, `make status-starve-test`, which CI
runs). The documents are made true of the RTL at eleven points (76c6432). Run R9 was
`make signoff THREADS=8` in a clean clone of 5d6a4bc beside the lock, from an empty build
folder, with no change of the checkout during the run. Its sign-off run ended
`SIGNOFF FAIL ipr (not signed off): 28 passed; failed: rebuilt, record`, as a first pass
does before its views and record are committed, and its own checks failed on the listed
clock skew alone. With R9's views committed (3b7e831),
`signoff run signoff/ipr.toml -j 7 --record` in a clone of 3b7e831 beside the lock, on
R9's build folder, ended `SIGNOFF PASS ipr: 29 passed; not applicable: frozen, antenna,
levels, faults, record` and wrote `runs/signoff.csv` (76fa02a). In a clean clone of
2963153 beside the lock, on the same build folder,
`signoff run signoff/ipr.toml -j 10 --release` ended `SIGNOFF PASS ipr: 30 passed; not
applicable: frozen, antenna, levels, faults`, with lock, rebuilt and record passed
(runs/r9/signoff_release_summary.txt). ECO scripts outside the flow do not exist, since
every ECO step is a stage of the flow.

Release 1.2 is commit 3531301, with the layout of run R7 (runs/release_1_2_r7.rst). Run R7
was `make signoff THREADS=8` in a clean clone of main at dde0477 beside the lock, from an
empty build folder, with no change of the checkout during the run. Its sign-off run ended
`SIGNOFF FAIL ipr (not signed off): 28 passed; failed: rebuilt, record`, as a first pass
does before its views and record are committed: `rebuilt` found release 1.1's views, and
`record` release 1.1's recorded figures (excepted endpoints 3,490 against 3,482). Every
other check passed, with the lock compared, and so did the scan shift, the view checks,
xprop and every own check but the listed clock skew. With R7's views committed
(84096bc), `signoff run signoff/ipr.toml -j 8 --record` in R7's checkout ended `SIGNOFF
PASS ipr: 29 passed; not applicable: frozen, antenna, levels, faults, record` and wrote
`runs/signoff.csv`, which 3531301 adds with the records. The release run in that
checkout did not end before the machine stopped, and R7's build folder was lost with it.
Run R8 (runs/release_1_2_r8.rst) then rebuilt 3531301 with `make signoff THREADS=8` in a
clean clone beside the lock, from an empty build folder, with no change of the checkout
during the run. R8's stage outputs equal R7's by their MD5 sums up to the ECO's
database. On this slower machine, though, its detailed route took 12,499 s against R7's
5,966 s, and R8 was stopped in its ECO route, before its sign-off run. The release run
of release 1.2 never ran, and release 1.3 supersedes it. Releases 1.0, 1.1 and 1.2 stay
buildable from their commits.

Release 1.1 is commit 0cdf9f0, with the layout of run R6 (runs/release_1_1_r6.rst). Run
R6 was `make signoff THREADS=8` in a clean clone of main beside the lock, from synthesis
at 8e3527e; its checkout moved to later commits before the ECO, the threshold swaps and
the sign-off run, which changed only those stages' scripts, and the records give every
step. With R6's views committed, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in that
checkout (dcd6bc5) ended `SIGNOFF PASS ipr: 29 passed; not applicable: frozen, antenna,
levels, faults, record`, with the lock compared, and wrote `runs/signoff.csv`; 0cdf9f0
adds that file. In a clone of 0cdf9f0 beside the lock, with a copy of R6's build folder,
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` found every stage's inputs unchanged, and
its sign-off run, with the release bars, ended `SIGNOFF PASS ipr: 30 passed; not
applicable: frozen, antenna, levels, faults`, with lock, rebuilt and record passed
(runs/r6/signoff_release_summary.txt). Every own check passes except the clock skew
budget of 30 ps, which stays open (Status). No clean rebuild of 0cdf9f0 from an empty
build folder has run; its flow inputs are those of R6's stages, which the stage runner
compared by content.

Release 1.1 holds these changes against release 1.0:

- Area (runs/area_recovery_1.rst to runs/area_recovery_3.rst): the scheduler's window
  tables read one-hot from inverted registers, four other scheduler simplifications,
  resets only where the specification states a value (section 7.1), one index copy for
  the high bits of each lane, area mapping with setup repair at placement, and unit ports
  that the next unit never reads freed in synthesis. It places at 45.2% against 48.2%.
  `make area-report` gives area and cells by unit and cell class at synthesis and
  placement, `make area-report-final` on the final database, `make power-by-unit` the
  sign-off run's power by unit.
- Critical paths (runs/critical_paths_1.rst): the output credit takes `rec_ready` last,
  the strong smoothing test is registered in RB1, the planar base is one sum per lane from
  copies of its samples, and synthesis maps that sum on its own for delay. `make
  equiv-rtl` proves the changed units equal to their RTL before the change.
- Reproduction (runs RP1 and X7): no `optimize_mirroring` in any stage; the planar cone
  is mapped as a selection, since a module of its own gave another netlist in each run;
  `make stage-sums` records the MD5 of every stage's output in the run.
- Clock tree (runs/cts_leaves_3.rst): leaves over 60 um of wire are halved, and no leaf is
  sized past 60 ps of sink slew at SS.
- Closure to a margin (runs/eco_margins_1.rst, runs/eco_margins_2.rst): the ECO repairs on
  the extracted wires, reading the SPEF back after each step: threshold swaps first, then
  clock-leaf sizes against the skew of the paths still short, then sizing, to 8 ps of
  setup at SS, hold to 10 ps in up to three passes, and a second slew repair. The whole
  design is routed again after it. The threshold swaps that follow aim at 6 ps of setup
  at SS and of hold at SS and FF in both modes, on data cells, then on clock leaves for
  setup, then on clock leaves for hold. `make check-margins`, one of the own checks,
  fails below 5 ps of setup at SS or hold at FF, above 55 ps of clock pin slew at TT or
  above 310 ps of slew at FF (run C6).
- A directed test of the status reply after a core reset (`make status-test`), which CI
  runs.

Area, cells and power by unit at the end of the flow (runs/area_recovery_3.rst for
releases 1.0 and 1.1, runs/r7/area_final.txt and runs/r7/power_by_unit.txt for release
1.2, runs/r9/area_final.txt and runs/r9/power_by_unit.txt for release 1.3: area report on
each final database, power from each release run's sign-off run at TT, the SRAMs with the
limits' 3 mW each). Since release 1.2 the clock tree, the clock
gates, the hold buffers, taps and fill have rows of their own; in releases 1.0 and 1.1
they are in the top's row, with the clock gates in their units:

| Unit | Cells 1.0 (R1) | Cells 1.1 (R6) | Cells 1.2 (R7) | Cells 1.3 (R9) | Area 1.0 (um2) | Area 1.1 (um2) | Area 1.2 (um2) | Area 1.3 (um2) | Power 1.0 (mW) | Power 1.1 (mW) | Power 1.2 (mW) | Power 1.3 (mW) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Stream scheduler | 18,904 | 14,434 | 14,111 | 14,127 | 2,915.4 | 2,628.1 | 2,545.2 | 2,545.3 | 1.849 | 1.815 | 1.663 | 1.666 |
| Reference builder | 23,234 | 18,594 | 18,449 | 18,423 | 2,976.0 | 2,663.1 | 2,609.2 | 2,606.5 | 3.066 | 2.781 | 2.530 | 2.530 |
| Predictor, eight lanes and rest | 22,729 | 19,803 | 19,314 | 19,261 | 2,603.8 | 2,416.8 | 2,352.6 | 2,347.3 | 6.781 | 6.318 | 5.788 | 5.788 |
| Reconstruction | 10,238 | 8,108 | 7,543 | 7,554 | 1,672.4 | 1,554.4 | 1,460.7 | 1,461.5 | 4.886 | 4.406 | 3.873 | 3.951 |
| Neighbor memory, logic | 3,286 | 3,250 | 2,945 | 2,944 | 422.0 | 396.2 | 368.6 | 368.6 | 0.770 | 0.730 | 0.531 | 0.530 |
| Line swap | 5,391 | 4,434 | 4,254 | 4,236 | 941.7 | 886.3 | 848.6 | 847.7 | 0.535 | 0.542 | 0.495 | 0.495 |
| SRAMs (six) | 6 | 6 | 6 | 6 | 4,213.4 | 4,213.4 | 4,213.4 | 4,213.4 | 37.981 | 37.978 | 37.979 | 37.978 |
| Top, with trunk, taps and fill | 138,404 | 131,972 | (rows below) | (rows below) | 16,243.1 | 17,229.4 | (rows below) | (rows below) | 5.486 | 5.500 | (rows below) | (rows below) |
| Clock tree buffers and inverters |  |  | 423 | 431 |  |  | 87.8 | 83.2 |  |  | 4.942 | 4.833 |
| Clock gates (ICG) |  |  | 940 | 933 |  |  | 288.5 | 286.2 |  |  | 1.525 | 1.534 |
| Hold buffers |  |  | 1,761 | 1,772 |  |  | 128.4 | 129.2 |  |  | 0.109 | 0.098 |
| Taps |  |  | 4,802 | 4,802 |  |  | 140.0 | 140.0 |  |  | 0.000 | 0.000 |
| Fill and decaps |  |  | 123,812 | 123,318 |  |  | 16,734.5 | 16,750.9 |  |  | 0.000 | 0.000 |
| Rest of the top, with the reset synchronizers |  |  | 1,882 | 1,833 |  |  | 210.2 | 208.0 |  |  | 0.754 | 0.690 |
| Total | 222,192 | 200,601 | 200,242 | 199,640 | 31,987.8 | 31,987.7 | 31,987.7 | 31,987.7 | 61.353 | 60.071 | 60.187 | 60.094 |
| Placed cells, starting utilization | 83,816, 48.2% | 68,641, 45.2% | 68,322, 45.1% | 68,241, 45.1% |  |  |  |  |  |  |  |  |

Release 1.0 is commit 00c66b1, with the layout of run R1 (runs/closure_4.rst). Its
recorded and `--release` sign-off runs gave SIGNOFF PASS, but they ran in a clone with no
lock beside it, so the lock was not compared. On another machine of the same kind,
`make signoff THREADS=8` from a clean checkout of 00c66b1 ended
`SIGNOFF FAIL ipr (not signed off): 28 passed; failed: slack, rebuilt`: setup at SS was
-0.011 ps on one endpoint (`sched/window.stage_sid[1]` to `check_address[3]`), and the
fast Liberty view differed from the committed one in 505 entries, by up to 3%. Its stages
matched R1's up to detailed placement and parted at the scan stitching. Run RP1
(runs/reproduction_1.rst) traced this to `optimize_mirroring`, whose choice among nets of
equal length follows the process's memory layout, so a different environment gives a
different layout from there on. Release 1.0 stays buildable from its commit, and it
repeats run R1 only where the process environment matches R1's.

## Targets and measured results

The following table gives each target against the figures of release 1.0 (run R1: the
flow from a clean clone with 8 threads, its recorded sign-off run at b3f3a97 and the own
checks on its final database), of release 1.1 (run R6: its recorded sign-off run at
dcd6bc5, whose flow and checks are those of 0cdf9f0, and the own checks of the same
`make signoff`), of release 1.2 (run R7: the sign-off run and own checks of its
`make signoff` at dde0477) and of release 1.3 (run R9: its recorded sign-off run at
3b7e831 on R9's build folder, whose figures equal those of the sign-off run of its
`make signoff` at 5d6a4bc, and the own checks of that `make signoff`). Slack and slew are
sign-off's own extraction of the final layout.

| Target | Limit | Release 1.0 (run R1, b3f3a97) | Release 1.1 (run R6, dcd6bc5) | Release 1.2 (run R7, dde0477) | Release 1.3 (run R9, 3b7e831) |
|---|---|---|---|---|---|
| Setup slack, `func`, SS, extracted | not negative (own margin 5 ps) | +0.23 ps | +7.07 ps | +7.03 ps | +6.98 ps |
| Setup slack, `func`, TT and FF | not negative | +115.4 and +173.7 ps | +161.2 and +212.3 ps | +151.7 and +202.5 ps | +173.4 and +225.2 ps |
| Setup slack, `shift`, SS, TT and FF | not negative | +51.8, +258.0, +361.0 ps | +31.8, +250.5, +367.2 ps | +48.2, +263.6, +378.9 ps | +56.6, +233.4, +324.7 ps |
| Hold slack, `func` and `shift` | not negative (own margin 5 ps at FF) | +23.9 ps at SS, +13.7 ps at TT, +6.1 ps at FF | +17.8 ps at SS, +15.9 ps at TT, +8.6 ps at FF | +23.3 ps at SS, +15.2 ps at TT, +8.2 ps at FF | +18.3 ps at SS, +16.5 ps at TT, +6.7 ps at FF |
| Setup at SS, placement, ideal clocks | (no limit) | -29.2 ps, TNS -2.06 ns | +0.2 ps | -3.0 ps | -3.9 ps, TNS -0.02 ns |
| Setup at SS, global route | (no limit) | -26.2 ps, TNS -1.45 ns | -12.3 ps, TNS -0.02 ns | -8.7 ps, TNS -0.01 ns | -17.4 ps, TNS -0.04 ns |
| Global-route overflow | zero | zero | zero | zero | zero |
| Router violations after detailed route | none | 0 after 6 iterations, and 0 after 6 in the full route that follows the ECO | 0 after 9 iterations, and 0 after 8 in the full route after the ECO | 0 after 8 iterations, and 0 after 5 in the route of the 765 nets that the ECO touched | 0 after 14 iterations, and 0 after 5 in the route of the 886 nets that the ECO touched (second attempt) |
| DRC, kit deck | no class beyond a stock block's | pass | pass, 0 violations (53,406 stock markers) | pass, 0 violations (53,186 stock markers) | pass, 0 violations (53,316 stock markers) |
| LVS (metal traced to pins) | clean | clean | clean | clean | clean |
| Equivalence, synthesized to final netlist | equal | 13,570 of 13,570 registers and 143 outputs equal | 13,189 of 13,189 registers and 143 outputs equal | 13,195 of 13,195 registers and 143 outputs equal | 13,195 of 13,195 registers and 143 outputs equal |
| Equivalence, RTL to netlist | equal | pass on the final netlist: 143 outputs and 13,128 of 13,456 registers proved, 328 on 64 random runs | pass on the final netlist: 143 outputs and 12,938 of 13,320 registers proved, 382 on 64 random runs | pass on the final netlist: 143 outputs and 12,945 of 13,326 registers proved, 0 differences in 64 random runs | pass on the final netlist: 143 outputs and 12,943 of 13,326 registers proved, 383 compare points on 20,000 random cycles |
| Gate-level bench, synthesized and final netlists | passes | 12 tests from 4 start states pass on both | 12 tests pass on both (24 runs) | 12 tests pass on both (24 runs) | 12 tests pass on both (24 runs) |
| Crossings | every crossing listed and safe | pass | pass | pass | pass |
| Static IR drop per rail | at most 3% | 0.68% VDD (4.74 mV), 0.40% VSS (2.78 mV), estimate (runs/ir_report.rst) | 0.67% VDD (4.68 mV), 0.37% VSS (2.59 mV), estimate | 0.67% VDD (4.68 mV), 0.59% VSS (4.16 mV), estimate | 0.67% VDD (4.71 mV), 0.41% VSS (2.85 mV), estimate |
| Power at the workload | reported | 61.35 mW, estimate | 60.07 mW, estimate | 60.19 mW, estimate | 60.09 mW, estimate |
| SLVT share | at most 32% | 9.4% | 12.4% | 12.3% | 13.0% |
| Clock pin slew at TT | at most 60 ps (own margin 55 ps) | 57.8 ps, 0 of 13,570 pins over | 48.4 ps, 0 of 13,189 pins over | 49.6 ps, 0 pins over | 43.4 ps, 0 pins over |
| Slew at FF | at most 320 ps (own margin 310 ps) | 318.6 ps, 0 pins over | 272.7 ps, 0 pins over | 271.1 ps, 0 pins over | 278.2 ps, 0 pins over |
| Capacitance, port buffers | within limits, a buffer at every port | 16.4 fF worst against 23.0 fF; a buffer at every port | 16.6 fF worst against 23.0 fF; a buffer at every port | 13.4 fF worst against 23.0 fF; a buffer at every port | 17.9 fF worst against 23.0 fF; a buffer at every port |
| Starting utilization | 46% | 48.2% at placement, 49.8% at the end (open) | 45.2% at placement, 46.8% at the end | 45.1% at placement, 46.7% at the end | 45.1% at placement, 46.7% at the end |
| Clock skew, all sinks of a clock | 30 ps (own budget) | core_clk 48.8 ps SS, 30.9 ps FF (open); fab_clk 19.4, 13.6 ps | core_clk 40.3 ps SS, 30.5 ps FF (open); fab_clk 23.4, 15.6 ps | core_clk 32.5 ps SS, 23.7 ps FF (open); fab_clk 23.9, 17.8 ps | core_clk 41.8 ps SS, 27.4 ps FF (open); fab_clk 16.4, 13.0 ps |
| Clock insertion delay | 420 ps (own budget) | 291.9 ps core_clk, 139.5 ps fab_clk, SS | 288.0 ps core_clk, 141.5 ps fab_clk, SS | 288.3 ps core_clk, 142.3 ps fab_clk, SS | 290.3 ps core_clk, 139.3 ps fab_clk, SS |
| Reserved M7 tracks | no shape within 48 nm | 0 of 141,086 M7 shapes in the GDS | 0 of 140,939 M7 shapes in the GDS | 0 of 140,724 M7 shapes in the GDS | 0 of 141,077 M7 shapes in the GDS |
| Placed standard cells | about 50,000, ceiling 100,000 | 83,816 at placement, 87,295 at the end; 1,666 hold buffers | 68,641 at placement, 72,243 at the end | 68,322 at placement, 71,622 at the end | 68,241 at placement, 71,514 at the end |
| SRAMs | six `fakeram_256x64` | six | six | six | six |
| Outline | 1.6:1, die at most 34,265 um2 | 233.28 x 146.88 um die (34,264 um2, 1.588), 228.96 x 142.56 um core; goals pass | the same outline; goals pass | the same outline; goals pass | the same outline; goals pass |
| Sustained samples per cycle per lane | at least 0.6375 (5.1 at 8 lanes) | 0.971 (7.765 at 8 lanes) | 0.971 (7.765 at 8 lanes) | 0.971 (7.765 at 8 lanes) | 0.971 (7.765 at 8 lanes) |
| Peak 4x4 lane-cycles | at most 16 | 16 | 16 | 16 | 16 |
| Reconstruct-to-predict loop | at most 13 cycles | 10 to 11 for every 4x4 unit, 11 at the ports | 11 at the ports | 11 at the ports | 11 at the ports |
| Coverage, lines and branches | at least 90% | 99.89% and 99.78% | 99.89% and 99.78% | 99.89% and 99.79% | 99.89% and 99.79% |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30 (one listed survivor), 20 of 20 | 28 of 30 (two listed survivors), 20 of 20 |
| Scan shift through every chain | passes | 20 chains, 13,566 flops, final netlist | 20 chains, 13,185 flops, 942 shift cycles, final netlist | 20 chains, 13,191 flops, 943 shift cycles, final netlist | 20 chains, 13,191 flops, 943 shift cycles, final netlist |
| Four-state simulation after reset | no unknown control output | passes up to 907.8 ns | passes up to 907.8 ns on the synthesized netlist | passes up to 907.8 ns on the synthesized netlist | passes up to 907.8 ns on the synthesized netlist |
| LEF and Liberty views against the layout | agree | pass; Liberty within 3.0 ps of flat timing at SS, TT and FF | pass; Liberty within 3.5 ps of flat timing at SS, TT and FF | pass; Liberty within 3.4 ps of flat timing at SS, TT and FF | pass; Liberty within 2.0 ps of flat timing at SS, TT and FF |

The release 1.0 column is as recorded for that release; its own checks ran at commit
892704c, whose flow and checks are those of b3f3a97.

The ECO and its route in releases 1.1, 1.2 and 1.3 (runs/r6/, runs/r7/ and runs/r9/, the stage summaries
of each release run; slack is the flow's own extraction at each step, and sign-off's in
the last row):

| Figure | Release 1.1 (run R6) | Release 1.2 (run R7) | Release 1.3 (run R9) |
|---|---|---|---|
| Cells resized, swapped in threshold, inserted | 50, 439, 384 | 35, 405, 315 | 31, 588, 369 |
| Unchanged cells moved by the ECO | not counted | none (330 of 350 changed cells moved, 0.74 um mean, 9.64 um most) | none (380 of 400 changed cells moved, 0.52 um mean, 8.56 um most) |
| Nets routed again | every signal net (72,572), wires removed | 765 of 71,922: 699 touched by the ECO, 66 by the router | 886 of 71,844: 804 touched by the ECO, 2 for pin access, 80 by the router |
| Router attempts, iterations, violations at the first | 1, 8, 38,899 | 1, 5, 1,363 | 2 (the first stopped on pins without access), 5, 1,417 |
| Route run time, detailed route and stage | 5,590 s and 5,775 s | 2,043 s and 2,273 s | 3,526 s and 5,117 s (both attempts) |
| Setup at SS, func: ECO, route, swaps | +8.1, -9.9, +7.1 ps | +8.0, +7.0, +7.0 ps | +8.1, +7.0, +7.0 ps |
| Hold at FF, func: ECO, route, swaps | +6.2, +5.9, +8.6 ps | +9.6, +9.1, +9.1 ps | +4.0, +4.2, +6.7 ps |
| Cells swapped after the route | 9 (1 clock leaf) | 0 | 2 (1 clock leaf: the SRAM clock buffer) |
| Sign-off: setup at SS, hold at FF | +7.07 ps, +8.63 ps | +7.03 ps, +8.16 ps | +6.98 ps, +6.69 ps |

In R9 the ECO's hold repair left hold at FF at +4.0 ps, under the own margin of 5 ps, on
one SRAM data input (`nbr_mem/above_odd_bank1.macro/wd_in[53]`) that its second and third
passes did not move; the threshold swaps after the route took the SRAM's clock buffer to
SL and reached +6.7 ps (runs/release_1_3_r9.rst, section 4).


## RTL freeze

The RTL was frozen at commit 1dc3bff in the outline above (specification, section 14.3).
Every later change to `rtl/` has a reason from a report, a review or a failing test,
named in its commit. The changes up to release 1.0 (crossings, register copies for the
setup paths of run F1, tile-scan order, two directed tests) and the reset gates that
synthesis keeps apart for the four-state run added 915 um2 of synthesized cells, 630 of
them in the scheduler's tile-scan state (runs A1 and A2), which put release 1.0 at 48.2%.
The changes for release 1.1 recover area where it arose, with the function that the
locked bench checks unchanged (runs X4 and P7 to P10).

## Status

Closed in release 1.1, each with its run or test:
- Starting utilization: 45.2% at placement against 46%, by the own check in run R6's
  sign-off pass, from 48.2% in release 1.0 (runs/area_recovery_3.rst).
- Sign-off with the lock compared (G-3): run R6's recorded sign-off run, in a checkout
  beside the lock, passed the lock check.
- Margins at the end of the closure (G-2): setup +7.07 ps at SS and hold +8.63 ps at FF
  in both modes, clock pin slew at TT 48.4 ps and slew at FF 272.7 ps, by sign-off's own
  extraction; `make check-margins` passes (run R6).
- Reproduction (G-7): the two causes found of runs that differ from one another, the
  scan stitching's `optimize_mirroring` (run RP1) and the planar cone's module (run X7),
  are out of the flow, and every release run records its stage sums (runs/r6/).
- Review findings G-1 to G-7 (doc/design_review.rst, section 5).

Closed in release 1.2 (run R7, runs/release_1_2_r7.rst), each with its run or test:
- Route after the ECO (H-1): the ECO moves no unchanged cell and keeps every untouched
  wire (commit 60ceaab), and its route gives new wires to the touched nets alone, each
  attempt in a session of its own (commit c309777). In R7 the router ended at zero
  violations in one attempt (1,363, 111, 67, 2, 0), routed 765 of 71,922 signal nets
  again (699 touched by the ECO, 66 by the router) in 2,273 s against the full route's
  5,775 s in R6, and moved setup at SS by -1.0 ps and hold at FF by -0.6 ps against the
  ECO, within the 3 ps allowance. The threshold swaps after it swapped 0 cells. Trials E5,
  E6, F14 and E7 are in runs/eco_route_incremental_1.rst and
  runs/eco_route_incremental_2.rst.
- Step fanout (H-2): the reference builder's step counter has copies for the filter's
  lane selects and the DC operand selects (commit 7a651d2, run P15), proven equal to it
  by `make equiv-rtl` and `make formal`. In R7 the step family is not among the ten
  worst setup paths at SS; those and the ten worst hold paths at FF are read with their
  families and causes in the run record, section 5: every one of the setup paths
  captures on a leaf 36 to 68 ps earlier than its launch, so the tree's skew is what
  they pay.
- Clock leaves by reach: run F14's clock pin at 78.5 ps at SS and 67.2 ps at TT was a
  leaf of two flop groups 22 um apart that global route took round a detour on M2 and
  M3; leaves reaching beyond 24 um from their centre are now halved (commit dde0477, run
  C7, runs/cts_leaves_4.rst). R7's clock pin slew at TT is 49.6 ps.
- Integration notes (H-3): sections 8.1 and 10 give the figures of the release that they
  describe, named by commit.
- Tables by unit (H-4): `make area-report`, `make area-report-final` and
  `make power-by-unit` give the clock tree, the clock gates, the hold buffers, taps and
  fill rows of their own, at placement and on R7's final database and sign-off run (the
  table above).
- Own margins on R7: setup +7.03 ps at SS and hold +8.16 ps at FF, clock pin slew at TT
  49.6 ps, slew at FF 271.1 ps (`make check-margins`), starting utilization 45.1%.

Closed in release 1.3 (run R9, runs/release_1_3_r9.rst), each with its run or test:
- Status reply under back-pressure: the output credit is withheld while a reply waits
  (commit 5d6a4bc). `make status-starve-test`, which CI runs, fails on the RTL before it
  (replies after 182 to 184 beats and 368 cycles, `cmd_ready` low for 352 cycles) and
  passes after it (8 to 10 beats, 20 or 21 cycles; run D5, runs/status_reply_1.rst). The
  locked bench keeps its figures (run M7: 7.765 samples a cycle, loop 11).
- Documents: eleven statements of the interface, the specification and the integration
  notes made true of the RTL (commit 76c6432).
- Release run: release 1.3's `--release` sign-off run on 2963153 (section Releases).
- Global-route time: 349 s in R9 against 1,583 s in R7, with no other run on the machine;
  R7's long stage did not repeat, and its cause stays untraced.
- Own margins on R9: setup +6.98 ps at SS and hold +6.69 ps at FF, clock pin slew at TT
  43.4 ps, slew at FF 278.2 ps (`make check-margins`), starting utilization 45.1%.

Open:
- Clock skew: core_clk 41.8 ps at SS and 27.4 ps at FF in run R9 against the own 30 ps,
  from 32.5 and 23.7 ps in release 1.2 (R7), 40.3 and 30.5 ps in release 1.1 and 48.8 and
  30.9 ps in release 1.0; fab_clk 16.4 and 13.0 ps pass. The own check `check-clock`
  fails on the SS figure in R9's sign-off pass, and the row stays in `signoff/pending`
  after six attempts on the tree (runs/cts_balance_1.rst, runs/cts_leaves_1.rst to
  runs/cts_leaves_3.rst). R9's routed tree had the same 41.8 ps before the ECO, and
  `make skew-report` puts 12,096 of its 12,357 sinks inside one 30 ps window: the 261
  outside hang on 26 leaves, eight of them late ICGx5 leaves of the scheduler's queue
  entries under one tree buffer and five early BUFx4 leaves under two lightly loaded ones
  (runs/r9/skew_report.txt). The leaf inputs spread from 215.4 to 241.2 ps, more than the
  leaf sizes can take up. Trials T4 to T7 (runs/cts_branches_1.rst) moved the early end
  by about 5 ps by making early tree buffers weaker, but not the late end. None of them
  is in the flow. Setup and hold are
  signed off with the propagated clocks of the real tree, so the skew costs slack that
  the closure has already paid (the ten worst setup paths of R9 capture 30 to 46 ps
  early), not a failure.
- Mutants: sign-off's mutant run on R9 caught 28 of 30 (93.3% against 85%). Survivor 4
  sets the reset value of the filter's step copy to 1, and `make formal` fails on it
  (runs/step_copies_1.rst, run M6). Survivor 16 holds the new credit term at 1, which is
  the RTL before 5d6a4bc, and `make status-starve-test` fails on it (run M7). The locked
  bench sees neither.
- ECO hold repair: in R9 it left two endpoints in each pass, the worst an SRAM data input
  at +4.0 ps at FF, and the threshold swaps after the route mended it (+6.7 ps). Setup
  there had 223.1 ps of slack at SS, so why the repair left it was not traced. A delay
  cell placed by `insert_buffer -load_pins` for such endpoints is not in the flow.
- ECO route: its first attempt in R9 stopped on pins without an access point (DRT-1231)
  at the scan enables of two registers that the ECO had not changed; the second attempt routed
  them and ended clean. The stage's run time doubles when that happens.
- Excepted endpoints (3,488 in R9, 3,490 in R7, 3,482 in release 1.1): at placement the
  difference of release 1.2 against 1.1 is the step copies' D and SI pins under the two
  shift-mode reset exceptions (runs/release_1_2_r8.rst, section 5); the final figures'
  differences are not split further.

Reproduction of release 1.1: `make signoff THREADS=8` in a clean checkout of main at
1465ba7, whose flow inputs are those of 0cdf9f0, from an empty build folder beside the
lock on another machine of the same kind (15 cores, 48 GiB) wrote the MD5 sum of
runs/r6/stage_sums.txt at every stage from `1_synth.v` to `final/ipr.final.v`. Its
sign-off run ended `SIGNOFF PASS ipr: 30 passed; not applicable: frozen, antenna,
levels, faults`, with lock, rebuilt and record passed (setup +7.065 ps at SS, hold
+8.627 ps), and every own check passed except check-clock, so `make signoff` exited
non-zero on that listed item alone. Run F13 on this machine repeated the sums up to the
routed database.

## Layout of the repository

| Folder         | Content                                                                 |
|----------------|-------------------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file; `ipr.sv` is the top level       |
| `model/`       | Reference model package (H.265 intra prediction) and the Murphi models  |
| `tb/`          | Top-level self-checking testbench and simulation models of kit cells    |
| `tests/`       | Directed tests, scan shift and four-state simulations, SBY proofs       |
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
`make formal` needs SymbiYosys with z3, and `flow/profile_repair.sh` needs Linux `perf`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/ipr.toml --only lock,design,bench,coverage,mutants`, the
two directed tests of the status reply, the flow from synthesis through global placement
with the floorplan check, and `signoff run --early` on the placed database. Other
targets:

| Target              | Action                                                                      |
|---------------------|-----------------------------------------------------------------------------|
| `make sim TEST=...` | Build the testbench with Verilator and run one test                         |
| `make lint`         | Verilator lint of the RTL                                                   |
| `make model`        | Murphi models of the window protocol and the pipeline (outside CI)          |
| `make place`        | Flow through detailed placement, databases under `build/flow/`              |
| `make flow-final`   | Flow to the GDS, the final database, DEF, netlist and SPEF                  |
| `make scan-shift`   | Shift a pattern through every scan chain of the final netlist               |
| `make own-checks`   | Reserved M7 tracks, overflow, SLVT share, utilization, clock tree, margins  |
| `make views`        | Hand-off views under `build/views/`: GDS, LEF, Liberty, netlists, SPEF, SDC |
| `make views-check`  | LEF abstract against the layout, each Liberty model against flat timing     |
| `make xprop`        | Four-state simulation of the netlist through reset (Icarus)                 |
| `make formal`       | SBY proofs of the done count, the step copies and the reset synchronizers   |
| `make formal-mutated` | The same proofs on broken copies, which must fail                         |
| `make equiv-rtl`    | Yosys proofs that the changed units equal their RTL at `EQUIV_BASE`         |
| `make equiv-rtl-mutated` | The same proofs on broken copies, which must fail                      |
| `make loop-report`  | Reconstruct-to-predict loop of every unit size and component (simulation)   |
| `make ir-report RUN=...` | IR report (runs/ir_report.rst) from a finished sign-off run            |
| `make layout-png`   | The layout picture from the final DEF                                       |
| `make eco-png`      | The cells that the ECO changed and the nets that its route gave new wires   |
| `make area-report`  | Area and cells by unit and cell class at synthesis and at placement         |
| `make area-report-final` | The same on the final database                                         |
| `make power-by-unit` | The sign-off run's power by unit                                          |
| `make skew-report`  | Clock arrival of every core_clk sink at SS and the leaves outside the skew budget |
| `make stage-sums`   | MD5 of every stage's output, written to `build/flow/stage_sums.txt`         |
| `make status-test`  | Directed test of the status reply after a core reset and a disable          |
| `make status-starve-test` | Directed test of status replies under `rec_ready` back-pressure       |
| `make signoff THREADS=8` | The whole pass: flow to GDS and views, stage sums, every sign-off check and own checks |
| `make signoff SIGNOFF_FLAGS=--record` | The same, with flags for its sign-off run (`--record`, `--release`) |

`build/` holds every generated file and is not part of the repository. The files in
`views/` are copies of `build/views/` from `make views`, committed for integration, and
sign-off fails when they differ from the ones just built.
