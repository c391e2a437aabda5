.. ============================================================================
.. reproduction_2.rst : run X7, synthesis that changed from run to run
.. ============================================================================

==========================================================
Run X7: a synthesis that gave another netlist in each run
==========================================================

1. What was run
===============

Release runs R4 and R5 ran the same flow inputs (commits 4f223e3 and 8f2461d differ only
in records and documents) in two checkouts on this machine. Their ``make stage-sums``
figures parted at the first stage: ``1_synth.v`` was fff9a6e7 in R4 and bccf118a in R5,
and the 1,562 lines of difference all lay in the planar cone of the predictor, which
commit 7077247 maps on its own with a delay target (runs/critical_paths_1.rst).

``make synth THREADS=2`` was then run at 8f2461d in two fresh clones, side by side, each
with its own build folder (runs X7a and X7b). After the change below it ran again in
those two clones and in a third, X7c, with 4 threads and an added environment variable
of 3,000 bytes.

2. Result
=========

=====================  ============  ==========  ====================================
Run                    Commit        Threads     ``1_synth.v``
=====================  ============  ==========  ====================================
R4                     4f223e3       8           fff9a6e7
R5                     8f2461d       8           bccf118a
X7a                    8f2461d       2           85dd959b
X7b                    8f2461d       2           fc8bf17b
X7a, after the change  8e3527e       2           e08e73d1
X7b, after the change  8e3527e       2           e08e73d1
X7c, after the change  8e3527e       4           e08e73d1, with a 3,000-byte variable
=====================  ============  ==========  ====================================

Four runs of one commit gave four netlists. The synthesis log shows the cause: the
module that ``submod`` made of the planar cone listed its ports and wires in another
order in each run, so ABC read the cone in another order and mapped it differently.
The order follows the process, not the inputs, as with the scan stitching of release
1.0 (runs/reproduction_1.rst).

3. Change
=========

Commit 8e3527e maps the cone as a selection inside the predictor with the same ABC
script, and no longer makes a module of it. ABC then reads the cells in the module's own
order. The three runs after the change give one netlist; its cell area is 13,287.6 um2
against 13,282.1 um2 for R4's and R5's netlists (``synth_area.txt``).

Run R5 was stopped in its detailed route when its synthesis was found to differ from
R4's, and the release run R6 started again from synthesis at 8e3527e
(runs/release_1_1.rst).

4. What was not run
===================

Three runs on one machine show that the netlist no longer changes between runs and with
the environment's size; they are no proof that no other pass of the synthesis depends on
the process. The sums of each release run's stages (``make stage-sums``) are the
standing check.
