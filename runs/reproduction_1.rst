.. ============================================================================
.. reproduction_1.rst : run RP1, where a clean run parts between machines
.. ============================================================================

========================================================
Run RP1: the stage at which a clean run parts from R1
========================================================

1. What was run
===============

A clean checkout of release 1.0 (commit 00c66b1), run with ``make signoff THREADS=8`` on
another machine of the same kind, ended with setup at -0.011 ps at SS on one endpoint and
with Liberty views that differ from the committed ones by up to 3%. The MD5 sums of its
stage outputs were given with that result. The same sums were taken here from the build
folders of runs R1 and R2, which are byte for byte equal.

Each stage from the first that differs was then run again here on run R1's input
database, in its own build folder, with the scripts of release 1.0 and with the process
environment changed in size or content (the session's own environment, ``env -i`` with
only ``PATH`` and ``HOME``, the same with ``LANG``, and either of these with one added
variable of 1,200 bytes). Thread counts of 1, 4 and 8 were tried on the scan stitching
stage.

2. First stage that differs
===========================

The sums of the other machine's run and of run R1 are given in the following table.

===================  ==========  ==========
Stage output         Other       R1 and R2
===================  ==========  ==========
1_synth.v            56da132c    56da132c
2_floorplan.odb      70a736e5    70a736e5
3_pdn.odb            7a02e5f6    7a02e5f6
4_scan.odb           19436fc2    19436fc2
5_global.odb         4c389985    4c389985
6_detail.odb         32c01998    32c01998
6_1_stitch.odb       305af6d6    57cc3db4
7_cts.odb            32919d0a    ab6d66b2
8_route_global.odb   5daef449    ff486efd
9_route.odb          fdeb1d81    9030af41
===================  ==========  ==========

Scan stitching is the first stage that differs. Run again here on R1's placement
(``6_detail.odb``, 32c01998), it gave four different databases. The results are given in
the following table.

=================================================  =======  ==============
Environment                                        Threads  6_1_stitch.odb
=================================================  =======  ==============
Session environment                                8        e159ee53
Session environment                                1, 4     57cc3db4 (R1)
``env -i``, with or without ``LANG``               8        305af6d6 (other)
``env -i`` with a 1,200-byte variable              8        88a797d2
Session environment without ``LANG``               8        88a797d2
``env -i``                                         1        88a797d2
Session environment with a 1,200-byte variable     1        305af6d6 (other)
=================================================  =======  ==============

Two runs with the same environment and thread count always gave the same database. The
other machine's result is repeated here exactly by a smaller environment, so nothing in
that machine's hardware is needed to explain it.

3. Cause
========

Between R1's database and e159ee53 only six cells differ, all in their orientation and
none in place: ``predict/_40617_``, ``predict/_40741_``, ``predict/_41155_``,
``predict/pb_unit[112]_reg``, ``predict/pi_unit[115]_reg`` and
``predict/ps_unit[112]_reg``. The stage log differs in one line, the wire length after
``optimize_mirroring`` (467,236.0 um against 467,236.1 um).

``optimize_mirroring`` takes the nets in order of their half-perimeter wire length and
mirrors cells greedily. Nets of equal length keep the order of a hash table keyed by the
net's address, and the sort is not stable, so the order among them follows the heap
layout. The environment's size moves that layout, and the thread count changes the
allocations before it. The OpenROAD change titled "dpl: make optimize_mirroring
deterministic" describes the same mechanism and adds a tie-break by net id. The installed
OpenROAD does not have it.

With the ``optimize_mirroring`` line removed, the stage gave the same database
(2e2c4b46) in the session environment, in ``env -i`` and with the added variable, with 8
threads, and with 1 and 4 threads in the session environment. The mirroring had shortened the wire by 1.3% in this stage (473,222.6 to
467,236.1 um) and by 1.3% in detailed placement (448,270.7 to 442,642.8 um in run R1).

4. Later stages
===============

The global route stage, run on R1's tree database with the added variable, gave R1's
database (ff486efd). The clock tree stage of release 1.0 also calls
``optimize_mirroring``, after its last legalization. Without that call it was run twice
with 4 threads on the stitched database of section 3, once with the added variable and
once in ``env -i``, and both runs gave the same database (1cf7dc1e). The ECO stage of
release 1.0, run with 4 threads on R1's routed database with the added variable and in
``env -i``, gave R1's own ECO database (82c2a973), which R1 made with 8 threads.

5. Fix
======

``optimize_mirroring`` is removed from detailed placement, scan stitching and the clock
tree stage, which were its only uses. The cause lies inside the tool, and no setting makes
it deterministic. The flow keeps ``detailed_placement``, which gave the same result in
every environment tried.

``make stage-sums`` writes the MD5 of every stage's output to ``stage_sums.txt`` in the
build folder, and ``make signoff`` runs it after the views, so each release run's record
carries the sums and a rerun can show the first stage at which it parts.

6. Not run
==========

The detailed route, the full route after the ECO and the threshold swaps were not run in a
changed environment. Their own inputs differ as soon as the stitched database does, so the release
run on another machine did not show whether they depend on the environment as well.
