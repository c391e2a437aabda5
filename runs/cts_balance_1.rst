.. ============================================================================
.. cts_balance_1.rst : delay buffers ahead of early clock leaves
.. ============================================================================

==================================================
Run C2: balancing the clock leaves by delay
==================================================

1. What was run
===============

flow/cts.tcl was called by hand with 3 threads on the scan-stitched placement of the
frozen RTL (run F2, ``6_1_stitch.odb``), once as committed and in six variants that balance
the leaves after the tree. Arrivals are the latest rising arrivals at the flops' clock pins
at SS, with the M5 clock wire estimate and the SDC's late derate of 1.05. The variants
stayed outside the committed flow.

2. Cause
========

On the committed tree the inputs of the leaf drivers already spread by 37.6 ps, which is
the tree builder's own skew. The leaf drivers then add 30 to 73 ps each (cell and wire to
the flops), by kind and load. In the SS library ``BUFx4`` is slower than ``BUFx3`` (39.2
against 35.3 ps at 11.5 fF).

3. Variants
===========

In each variant a ``BUFx2`` (about 20 ps) goes ahead of every leaf driver that is more than
a margin early against the latest leaf, by ``insert_buffer -load_pins``, for up to six
passes. The trim variants then resize gate clones and leaf buffers by one step. The results
are given in the following table.

===========================================  ================  ================  ========  ================
Variant                                      core_clk          fab_clk           Hold      Setup WNS at SS
                                             max-min, p95-p5   max-min, p95-p5   buffers   after repair
===========================================  ================  ================  ========  ================
Committed tree (F2 placement)                62.3, 42.5 ps     22.8, 15.4 ps     7,321     +1.4 ps
Target moves each pass, 8 ps margin          runaway           not run           not run   not run
Fixed target, 11 ps margin (1,240 buffers)   24.2, 16.9 ps     17.6, 13.4 ps     7,955     -1.1 ps
Same with a resize trim                      27.8, 11.5 ps     21.6, 15.2 ps     8,111     -8.8 ps
Trim with the gates only                     22.0, 11.5 ps     18.0, 12.4 ps     not run   not run
===========================================  ================  ================  ========  ================

With a margin below half a buffer's delay each pass overshot the latest leaf and raised the
target, so the variant ran away (latest arrival from 327 to 363 ps, about 650 buffers a pass).

4. Decision
===========

The spread fell from 62 to 22 ps, but hold repair needed more buffers, not fewer, and
setup after repair got worse. The added delay lies on the unshared part of each clock path,
where the 5% derates are not taken back by path pessimism removal, and the mean core_clk
latency rose by about 45 ps. The worst hold-skew pair moved only from 113.3 to 104.8 ps, and
the worst hold slack at the tree stayed near -63 ps in every variant, so the worst hold
paths are not set by this spread. The committed tree is kept. The next attempt should pull
the late leaves earlier (a stronger or nearer driver, clusters of equal size) rather than
delay the early ones.

5. What was not run
===================

The last variant was measured only up to the tree. No variant was routed or signed off,
and the sign-off clocks check was not run on any of them. The two full variants read the
SDC before the balance, so their port budgets counted from the earlier mean arrival.
