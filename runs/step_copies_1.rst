.. ============================================================================
.. step_copies_1.rst : copies of the reference builder's step counter
.. ============================================================================

===================================================
Run P15: copies of the reference builder's step
===================================================

1. What was run
===============

Run F13 is ``make eco THREADS=8`` in the checkout of main at 1465ba7, from an empty build
folder. Its stage outputs up to ``8_route_global.odb`` have the MD5 sums of run R6
(runs/r6/stage_sums.txt), so it stands for release 1.1's layout. Run P15 is
``make route-global THREADS=4`` in a clone of 1465ba7 with the reference builder of commit
7a651d2, also from an empty build folder. Both were read with OpenSTA at SS in mode
``func``, with placement parasitics, ideal clocks at placement and the built tree at global
route. The global-route figures of the table come from the flow's own report, on global
route parasitics.

2. Cause
========

In run R6 the route after the ECO took setup at SS from +8.1 ps to -9.9 ps on ten paths
that start at ``ref_build/step[0]`` and pass through ``ref_build/place11960`` (BUFx6f,
44 loads, 46.4 fF), whose wire to one OR3x1 load took 154.5 ps with that gate
(runs/release_1_1_r6.rst, section 3.1). Run F13's placement shows the tree of that bit::

  ref_build/place11962  BUFx6f_ASAP7_75t_L -> ref_build/net11962 (15 loads)
    ref_build/place11960  BUFx5_ASAP7_75t_L  -> ref_build/net11960 (42 loads)
      ref_build/place11959  BUFx6f_ASAP7_75t_L -> ref_build/net11959 (25 loads)
        ref_build/_29679_  OR3x1_ASAP7_75t_L -> ref_build/_10228_ (1 loads)
        ...

``step[0]`` and ``step[1]`` each reach about 100 loads behind five buffers. Nearly all are
legs of the four-way selects by which the step picks the filter's 17 lanes and the 16 DC
operands of a chunk, and those selects lie over the whole unit, beside the window
registers that they read. Every route of such a tree moves the far legs' wire delay, and
the worst path through the step had 9.4 ps of slack at placement.

3. Fix
======

Commit 7a651d2 gives the filter's lane selects and the top and left DC operands a copy of
the step each (``step_filter``, ``step_dc_top``, ``step_dc_left``). The counter and its
copies are loaded by one block with the keep attribute, because synthesis merges a copy
whose twin lacks it. The step itself keeps the stage control. ``make equiv-rtl`` proves
the unit equal to its base commit with each copy paired with the step, and
``signoff run --only lock,design,bench`` passes (16 of 16 items, 7.765 samples a cycle).

4. Result
=========

The two runs compare as given in the following table.

=========================================  ============  ============
Figure                                     Run F13       Run P15
=========================================  ============  ============
ref_build area at synthesis (um2)          2,393.9       2,400.9
Loads of step[0] and step[1]               97, 102       10, 8
Largest load of a copy                     n/a           48
Worst slack through the step, placement    +9.4 ps       +24.6 ps
Worst slack through the step, global
route (placement parasitics, built tree)   +21.7 ps      +26.2 ps
Worst slack through a copy, global route   n/a           +32.1 ps
Setup WNS at global route                  -12.3 ps      -8.0 ps
Setup TNS at global route                  -24.9 ps      -17.6 ps
Hold WNS at FF at global route             +7.9 ps       +8.1 ps
Utilization at placement                   45.2%         45.1%
Cells at placement                         68,641        68,322
=========================================  ============  ============

The worst placement path of run P15 (-3.0 ps with ideal clocks) runs from
``predict/ps_dc_sum[6]`` to the lanes' ``pi_base`` registers, a family that the tree stage
closes in every run. It is not on the step. Run F14 took P15's build on through the ECO
(runs/eco_route_incremental_2.rst): the step family is gone from the worst paths after the
ECO's route, but that route did not finish clean, so the release run gives the result.

5. Mutants
==========

Run M6 is ``signoff run signoff/ipr.toml --only lock,design,bench,coverage,mutants`` on
commit 7a651d2. It passed, with one survivor in the new copies::

  survivor 4 (all): rtl/ipr_ref_build.sv:246: bit 0 of a constant inverted in
  'if (!rst_n) begin', in the logic of ref_build.step_filter

That mutant resets the filter's copy to 1, which the first RB2 step after the reset puts
right. Why that step's result does not reach the bench's checks was not traced. The bench
is locked, so the answer is the
proof ``make formal``, which now also asserts that every copy equals the step in each
cycle after reset (``tests/formal/ref_done.sv``). It passes on the RTL (abc pdr, 145 s) and
fails on a copy with that mutant within three cycles (``make formal-mutated``, task
``step_mutated``).
