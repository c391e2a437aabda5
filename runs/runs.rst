.. ============================================================================
.. runs.rst : table of flow and sign-off runs
.. ============================================================================

========
Runs
========

Every run that decided something is listed in the following table, with its record.
Slacks are at SS in mode ``func``, with ideal clocks and placement parasitics before the
clock tree, global-route parasitics at global route, and extracted after detailed routing
(run F1). Hold is the worst hold slack that the run's record gives. DRC is the count of
the kit's deck.

=====  ==============  ==========  ========  =========  ========  ========  =======  ======  ==========  ==========================
Run    Stage reached   Commit      WNS (ps)  TNS (ns)   Hold      Overflow  DRC      Cells   Area (um2)  Record
=====  ==============  ==========  ========  =========  ========  ========  =======  ======  ==========  ==========================
P1     placement       9bcae99+    -561.8    n/a        n/a       n/a       not run  103723  13,891      trial_placement_1.rst
P2     placement       d9bdcc4+    -121.7    n/a        n/a       n/a       not run  77755   n/a         trial_placement_2.rst
P3     placement       1431d41+    -55.1     -4.7       -11.6     0         not run  75580   n/a         trial_placement_3.rst
P4     placement       8f5eb78     -56.6     -0.86      -11.6     0         not run  74687   10,462      trial_placement_4.rst
P5     placement       8f5eb78     -21.7     -0.21      -11.6     0         not run  75797   10,676      trial_placement_5.rst
IR1    placement       1431d41+    n/a       n/a        n/a       n/a       n/a      75580   n/a         ir_floorplan_1.rst
M1     RTL             0e76195     n/a       n/a        n/a       n/a       n/a      n/a     n/a         mutants_1.rst
M2     RTL             3401ab4     n/a       n/a        n/a       n/a       n/a      n/a     n/a         mutants_2.rst
M3     RTL             1431d41     n/a       n/a        n/a       n/a       n/a      n/a     n/a         mutants_2.rst
C1     own checks      0fa8577     n/a       n/a        n/a       n/a       n/a      n/a     n/a         own_checks.rst
T1     global route    f4a5c57     -99.2     -18.8      -17.1     0         not run  n/a     n/a         cts_trial_1.rst
X1     synthesis       721ef39+    n/a       n/a        n/a       n/a       n/a      73751   9,282       rtl_fixes_1.rst
M4     RTL             721ef39+    n/a       n/a        n/a       n/a       n/a      n/a     n/a         rtl_fixes_1.rst
M5     RTL             1dc3bff+    n/a       n/a        n/a       n/a       n/a      73751   9,282       rtl_fixes_1.rst
F2     global route    3a9279d     -29.4     -2.44      -3.0      0         not run  75154   10,648      rtl_fixes_1.rst
C2     clock tree      2bfe8c3+    n/a       n/a        n/a       n/a       n/a      n/a     n/a         cts_balance_1.rst
F1     sign-off        1b31f40+    -54.9     -1.97      -20.8     0         228      84429   11,344      first_pass_1.rst
V1     hand-off views  f362bc5+    n/a       n/a        n/a       n/a       n/a      84429   n/a         views_1.rst
E1     ECO (stopped)   f362bc5+    n/a       n/a        n/a       0         n/a      84620   n/a         eco_trial_1.rst
P6     placement       b5d19bf     -17.1     -0.35      -11.4     n/a       not run  77418   10,880      register_copies_1.rst
D1     RTL             394d9a7+    n/a       n/a        n/a       n/a       n/a      n/a     n/a         directed_tests_1.rst
X2     synthesis       385d590+    n/a       n/a        n/a       n/a       n/a      78324   9,662       reset_mapping_1.rst
D2     RTL             23cf77e     n/a       n/a        n/a       n/a       n/a      n/a     n/a         directed_tests_1.rst
D3     RTL             baabf61     n/a       n/a        n/a       n/a       n/a      n/a     n/a         directed_tests_1.rst
D4     RTL             fd20b21     n/a       n/a        n/a       n/a       n/a      n/a     n/a         directed_tests_1.rst
L1     RTL             8fcccb9     n/a       n/a        n/a       n/a       n/a      n/a     n/a         loop_latency_1.rst
G1     global route    684c886+    -21.3     -1.52      +2.4      0         not run  n/a     n/a         cts_leaves_1.rst
C3     clock tree      684c886+    n/a       n/a        n/a       n/a       n/a      n/a     n/a         cts_leaves_1.rst
F3     global route    385d590     -19.7     -0.49      +0.3      0         not run  n/a     n/a         closure_1.rst
F4     sign-off        823cefa+    -46.0     -1.22      -9.7      0         0        87405   12,030      closure_1.rst
F4b    clock tree      6976b3e     n/a       n/a        n/a       n/a       n/a      n/a     n/a         closure_1.rst
X3     synthesis       5e9bcc8+    n/a       n/a        n/a       n/a       n/a      82513   10,197      rtl_points_1.rst
F5     global route    5e9bcc8     -27.9     -1.15      +4.5      0         not run  87392   n/a         cts_leaves_2.rst
F6     sign-off        6443b6f     +0.07     0.0        -0.35     0         0        87379   11,925      closure_2.rst
F7     clock tree      3dfe7a4+    n/a       n/a        n/a       n/a       n/a      n/a     n/a         cts_leaves_2.rst
F8     clock tree      3dfe7a4+    n/a       n/a        n/a       n/a       n/a      n/a     n/a         cts_leaves_2.rst
F9     sign-off        c1cd2be     +0.4      0.0        +7.6      0         0        87310   11,914      closure_3.rst
R1     sign-off        b3f3a97     +0.23     0.0        +6.1      0         0        87295   11,912      closure_4.rst
R2     sign-off        b3f3a97     +0.23     0.0        +6.1      0         0        87295   11,912      closure_4.rst
F10    sign-off        1d0df08     +0.36     0.0        +7.1      0         0        87341   11,918      eco_slew_1.rst
RP1    scan stitching  e670cbb     n/a       n/a        n/a       n/a       n/a      n/a     n/a         reproduction_1.rst
A1     synthesis       1dc3bff..   n/a       n/a        n/a       n/a       n/a      82513   10,197      area_recovery_1.rst
A2     placement       4f92f02     -29.2     -2.06      n/a       n/a       not run  83816   11,530      area_recovery_1.rst
C4     global route    e670cbb+    -20.6     -0.25      n/a       0         not run  n/a     n/a         cts_leaves_3.rst
C5     global route    eb7e5bb     -13.5     -0.08      n/a       0         not run  n/a     n/a         cts_leaves_3.rst
X4     synthesis       fbf3d1b     n/a       n/a        n/a       n/a       n/a      n/a     9,998       area_recovery_2.rst
P7     placement       571cdf5     -31.2     -2.65      n/a       n/a       not run  n/a     11,530      area_recovery_2.rst
P8     placement       c1013b8     -31.1     -2.27      n/a       n/a       not run  n/a     n/a         area_recovery_2.rst
P9     placement       83aec7e     -13.5     -0.20      n/a       n/a       not run  n/a     10,832      area_recovery_2.rst
P10    placement       d4603f1     -5.3      -0.04      n/a       n/a       not run  68982   10,525      area_recovery_2.rst
F11    detailed route  c59553c+    -43.6     -1.67      +6.7      0         not run  n/a     n/a         trial_flow_1.rst
F12    global route    d4603f1     -45.5     -0.46      +8.0      0         not run  n/a     n/a         trial_flow_1.rst
E2     ECO             d492fd2+    +8.4      0.00       +8.0      n/a       not run  n/a     n/a         eco_margins_1.rst
C6     own checks      d492fd2+    n/a       n/a        n/a       n/a       n/a      n/a     n/a         own_checks_2.rst
R3     swaps           311a424     -2.6      -0.00      +3.3      0         0        72155   n/a         release_1_1.rst
R4     global route    4f223e3     -35.4     -0.19      +6.3      0         not run  68590   n/a         release_1_1.rst
X5     synthesis       ffdcb64..   n/a       n/a        n/a       n/a       n/a      n/a     9,042       critical_paths_1.rst
X6     synthesis       06dc47f+    n/a       n/a        n/a       n/a       n/a      n/a     n/a         critical_paths_1.rst
P11    placement       79c1b75     -3.3      -0.02      n/a       n/a       not run  68352   10,464      critical_paths_1.rst
P12    placement       06dc47f     -3.6      -0.05      n/a       n/a       not run  68468   10,480      critical_paths_1.rst
P13    placement       7077247     +2.0      0.00       n/a       n/a       not run  68523   10,533      critical_paths_1.rst
P14    placement       7077247+    -4.0      -0.02      n/a       n/a       not run  68523   10,534      critical_paths_1.rst
X7     synthesis       8e3527e     n/a       n/a        n/a       n/a       n/a      n/a     n/a         reproduction_2.rst
R5     global route    8f2461d     -27.8     -0.22      +8.0      0         not run  68772   10,550      reproduction_2.rst
E3     ECO             c83b6ef..   +8.0      0.00       +10.0     0         not run  n/a     n/a         eco_margins_2.rst
E4     swaps           76fd295     -2.6      -0.00      +5.7      0         0        n/a     n/a         eco_margins_2.rst
R6     sign-off        8e3527e..   +7.1      0.00       +8.6      0         0        68641   10,547      release_1_1_r6.rst
F13    ECO             1465ba7+    +8.1      0.00       +6.2      0         0        68641   10,547      eco_route_incremental_1.rst
P15    global route    7a651d2     -8.0      -0.02      +8.1      0         not run  68322   10,522      step_copies_1.rst
M6     RTL             7a651d2     n/a       n/a        n/a       n/a       n/a      n/a     n/a         step_copies_1.rst
E5     ECO route       60ceaab+    +1.8      0.00       +6.2      n/a       0        n/a     n/a         eco_route_incremental_1.rst
F14    ECO route       fdb6527     +8.1      0.00       +5.0      0         761      68322   10,522      eco_route_incremental_2.rst
E6     ECO route       60ceaab     +4.4      0.00       +6.9      0         0        n/a     n/a         eco_route_incremental_2.rst
E7     ECO route       c309777     +8.1      0.00       +5.0      0         0        68322   10,522      eco_route_incremental_2.rst
C7     global route    dde0477     -8.7      -0.01      +8.0      0         not run  68322   10,522      cts_leaves_4.rst
R7     sign-off        dde0477     +7.0      0.00       +8.2      0         0        68322   10,522      release_1_2_r7.rst
T2     global route    0cdf9f0     -12.3     -0.02      +7.9      0         not run  68641   10,547      release_1_2_r8.rst
T3     global route    3531301     -8.7      -0.01      +8.0      0         not run  68322   10,522      release_1_2_r8.rst
R8     ECO             3531301     +8.0      0.00       +9.6      0         not run  68322   10,522      release_1_2_r8.rst
D5     RTL             5d6a4bc     n/a       n/a        n/a       n/a       n/a      n/a     n/a         status_reply_1.rst
M7     RTL             5d6a4bc     n/a       n/a        n/a       n/a       n/a      n/a     n/a         status_reply_1.rst
R9     sign-off        5d6a4bc     +7.0      0.00       +6.7      0         0        68241   10,513      release_1_3_r9.rst
T4     tree            ac5c545+    n/a       n/a        n/a       n/a       not run  68241   10,513      cts_branches_1.rst
T5     global route    ac5c545+    -12.9     -0.03      +7.7      0         not run  68241   10,513      cts_branches_1.rst
T6     global route    2109f74+    -18.0     -0.08      +7.0      0         not run  68241   10,513      cts_branches_1.rst
T7     tree            ac5c545+    n/a       n/a        n/a       n/a       not run  68241   10,513      cts_branches_1.rst
=====  ==============  ==========  ========  =========  ========  ========  =======  ======  ==========  ==========================

A commit with a plus sign means the working tree after that commit, with changes that a
later commit holds. Area is the standard-cell area without the SRAMs. Run F1 used the
fill script of commit 3958800, and its cell count includes 7,244 hold buffers but no fill
or tap cells. Run E1 started from the routed database of F1 and was stopped in its
detailed route, so its slacks were never extracted. Run P5 used the
flow scripts of commit 0fa8577. Run V1 built the views from the final database of run F1.
Run G1 placed the frozen RTL with the flow of 684c886, before the RTL changes of the
closure. Run F3 was stopped in its detailed route, after its first pass, to give its cores
to run F4. Run F4 was judged on its routed database before the ECO, whose route was
stopped; its DRC column gives the router's count, and its netlist is wrong in three
registers (closure_1.rst). Run F4b rebuilt F4's tree with the fixed chain order. Runs F5 to F8
rebuilt the tree on F4's stitched placement, and only F6 went on to routing. Run F6's
ECO, full route after the ECO and threshold swaps ran with the later commits named in
closure_2.rst. Runs F7 and F8 tried tree stages that were not committed. Run F9 took the
synthesis of run X3 through global route with the flow of aaaee59 (closure_2.rst), and
from the ECO on with the commit given, later commits adding only its views and open
items. Run R1 is the flow from a clean clone with 8 threads in every stage, up to detailed
route at c1cd2be and from the ECO on at 892704c, whose flow commit b3f3a97 holds with R1's
views and open items; its recorded and release sign-off runs at b3f3a97 pass. It is the
run of release 1.0. Run R2 is ``make signoff THREADS=8`` in one step from a clean clone
at b3f3a97; its databases are R1's, byte for byte. Run F10 took run F9's build folder from its routed database through the
ECO of commit 7dc8374 to sign-off; it is a trial of that ECO, not a release run.
Run RP1 ran single stages of release 1.0's flow on R1's databases in changed process
environments. Run A1 is the synthesis of each post-freeze change from 1dc3bff to 4f92f02,
each at its own commit, and run A2 the area report on the frozen RTL and on R1. Runs C4
and C5 took R1's placement, stitched again without ``optimize_mirroring``, through the
tree and global route. Runs P7 to P9 placed with 4 threads on the branches that hold their
commits, and run P10 is the placement of run F12. Run F11 is the flow of commit c59553c with the
scheduler commits up to 9324a4b merged, before the synthesis changes; run F12 is main's flow at d4603f1 to global route. Both give global
route figures in the WNS, TNS and hold columns.
Run E2 tried the ECO stages on run F11's routed database; its WNS and hold columns give
the extracted wires after its repair with estimates for the nets that the repair
created, before any route. Run C6 ran the margin check on run R1's sign-off report.
Run R3 is the release run of release 1.1, ``make signoff THREADS=8`` from a clean clone,
up to detailed route at d492fd2 and from the ECO on at the commits that its record
names, and was stopped during its sign-off run; its columns give its own extraction after the
threshold swaps, its DRC column the router's count, and its cell count is that of the
ECO, without taps.
Run X5 is the synthesis of commits ffdcb64 to 79c1b75 together and then of commit
06dc47f, whose area it gives. Run X6 tried ways of mapping the planar cone on its own, with copies of the
synthesis script that differ from commit 7077247 only there. Runs P11 to P14 placed with
4 threads on the branch that holds their commits.
Run R4 is the next release run, stopped in its detailed route; its cell count is that of
placement.
Run X7 ran the synthesis stage alone in fresh clones, before and after commit 8e3527e.
Run R5 is a release run from a clean clone at 8f2461d, stopped in its detailed route when
its synthesis was found to differ from R4's; its cells and area are those of placement.
Run E3 routed run R4's global route in R4's checkout and tried the ECO stage of the commit
given on it three times; its columns are those of E2. Run E4 ran the threshold swaps of
76fd295 on run R3's database after its full route.
Run R6 is the release run of release 1.1, ``make signoff THREADS=8`` from a clean clone,
up to the ECO at 8e3527e and from the ECO on at the commits that its record names, with
its recorded sign-off run at dcd6bc5; its slack columns are sign-off's, its DRC column
the deck's count, and its cells and area are those of placement.
Run F13 is main's flow at 1465ba7 from an empty build folder up to the ECO, whose stage
outputs up to the routed database equal R6's; its columns are the ECO's after the repair,
with the router's count of its detailed route, and its cells and area are those of
placement. Run P15 took the step copies of 7a651d2 to global route with 4 threads; its
cells are those of placement. Run M6 is the mutant run on 7a651d2. Run E5 routed F13's
ECO with the route stage of 60ceaab before two of its changes; its columns are its own
extraction after the route.
Run F14 took P15's build on through the ECO route of 60ceaab, whose route stopped at 761
violations; its columns are its extraction of that unfinished route, its DRC column the
router's count, and its cells and area those of placement. Run E6 routed F13's ECO with
guides from a full global route; its columns are its own extraction after the route.
Run E7 repeated F14's ECO route with the route stage of c309777 in F14's checkout; its
columns are its own extraction after the route, with cells and area of placement.
Run C7 took F14's stitched database through the tree stage and global route of dde0477
with 6 threads; its columns are global route's, with cells and area of placement.
Run R7 is the release run of release 1.2, ``make signoff THREADS=8`` from a clean clone at
dde0477 with no change of the checkout; its slack columns are sign-off's, its DRC column
the deck's count, and its cells and area are those of placement.
Runs T2 and T3 timed the global-route stage with 4 threads, T2 from an empty build
folder at 0cdf9f0 (its databases have run R6's sums) and T3 on run R8's tree database;
their columns are global route's, with cells and area of placement. Run R8 rebuilt
release 1.2 with ``make signoff THREADS=8`` from an empty build folder; its databases
equal R7's up to the ECO's database, where it was stopped, and its columns are the ECO's
own extraction.
Run D5 is the status test under back-pressure on the RTL before and after 5d6a4bc, and
run M7 the mutant run on 5d6a4bc.
Run R9 is the release run of release 1.3, ``make signoff THREADS=8`` from a clean clone at
5d6a4bc with no change of the checkout, with its recorded sign-off run at 3b7e831 and its
release sign-off run at 2963153 on the same build folder; its slack columns are
sign-off's, its DRC column the deck's count, and its cells and area are those of
placement.
Runs T4 to T7 took R9's stitched database through tree stages that were not committed,
T4 and T7 stopped in the tree stage, T5 and T6 through global route; their columns are global
route's, with R9's cells and area of placement.
