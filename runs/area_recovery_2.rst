.. ============================================================================
.. area_recovery_2.rst : runs X4, P7 to P10, area recovered at its causes
.. ============================================================================

==========================================================
Runs X4 and P7 to P10: area recovered at its causes
==========================================================

1. What was run
===============

Runs A1 and A2 (runs/area_recovery_1.rst) put release 1.0 at 729 um2 of placed cells over
the 46% budget, with the scheduler's tile-scan state (about 630 um2 at synthesis), the
register copies (209 um2) and the reset gates kept apart (129 to 174 um2) as the
post-freeze items. Each change below was judged at synthesis with ``make synth`` and the
locked bench, then at placement with ``make place`` and the own utilization check, against
release 1.0's placement (48.2%, setup at SS -29.2 ps WNS and -2.06 ns TNS with ideal
clocks). Every kept change passed ``make lint``, the locked bench (16 of 16 runs) and
``make xprop``.

Run X4 is the series of synthesis runs of the RTL changes, with 4 threads. Runs P7 to P9
are placements with 4 threads, without ``optimize_mirroring`` (run RP1), of release 1.0's
netlist (P7), with fewer register copies (P8), and with the new mapping and placement
repair (P9). Run P10 is the placement of all changes together, with 8 threads, as the
first stages of run F12.

2. Changes
==========

2.1 Scheduler
-------------

The scheduler's flops, about 1,210 um2, are state that the specification requires. Most of
its other area is the per-stream table reads, at about 0.16 um2 per entry bit when built
as binary multiplexers. The changes are given in the following table, with the
scheduler's synthesized area after each.

========  =====================================================  ============  =========
Commit    Change                                                 Scheduler     Saving
========  =====================================================  ============  =========
5543c5c   ``bank_address``, ``last`` and ``next_address`` held   2,488.2 um2   68.8 um2
          inverted and read through one-hot AND-OR selects, as
          the command queue already was
73da854   Stage two reads ``width_m1`` with the other tables;    2,468.9 um2   19.3 um2
          16 ``narrow_two`` comparators go
9324a4b   ``start_held_sid`` removed, since the waiting command  2,448.6 um2   20.3 um2
          stays in the decode register and ``dec_sid`` names
          its stream
fbf3d1b   An enable no longer loads bank 1 with the last         2,402.9 um2   45.7 um2
          address; the first request of a stream takes CTU 0
========  =====================================================  ============  =========

An inductive Yosys proof against release 1.0's scheduler holds for the first three
commits. The fourth changes ``req_address`` and ``drn_address`` inside the block while
their valid is low, before bank 1's first request, so it was judged by the bench and by
8.6 million cycles of the old and new scheduler side by side on random inputs, with no
difference at any block port. Reading one bank in stage two, and computing ``last`` from
the width and height (two multipliers of about 85 um2 each), were measured and dropped.

2.2 Resets
----------

Specification section 7.1 now lists the registers that keep a reset. Only 35 bits were
data registers written before they are read (``queue_live``, ``rerr_early``,
``rerr_late``, ``out_last``), and their resets went after the changed section had been
read against the requirements. The saving is 2.6 um2. The other 1,036 reset bits are
control state, configuration or sticky errors that the status reply shows.

2.3 Register copies
-------------------

In run R1's placed path report, index bits 3 to 5 of each lane had 143 to 264 ps of slack
behind their four copies, against 50 to 140 ps for bits 0 to 2. Commit c1013b8 holds bits
3 to 5 once per lane and keeps the copies of bits 0 to 2, which removes 144 flops. The
scan copies of the availability bits had only 23.6 to 110 ps of slack and stay.

2.4 Synthesis and placement repair
----------------------------------

The scheduler's reset and clear gates are mapped in the main ABC run (commit 6e24c33),
which passes the four-state run there. Merged in the other units, they left
``rec_valid``, ``res_ready`` or ``swo_valid`` unknown, so 681 of 1,439 gates stay apart.

Commit 83aec7e maps for area and leaves the slack to placement. The delay mapper ``&nf``
replaces ``map`` in the stock script, the reconstruction and the line swap take the area
mapper ``amap``, and ABC builds buffer trees only above 24 loads. Detailed placement then
runs ``repair_timing -setup`` before legalization, which swapped 226 cells to SLVT, upsized
65 and added 21 buffers in run P9. The ``-D 841`` option was dropped, because the script
has no ``{D}`` and the netlist is the same without it.

Commit d4603f1 adds ``opt_hier`` passes after the coarse synthesis. The units are kept as
modules, so register bits that the next unit never reads (245 in run X3) and the logic in
front of them stayed in the netlist. The rtl check pairs registers on flattened designs,
which drop the same bits.

3. Results
==========

The placements are given in the following table.

=====  ================================  ==========  ============  ===========  ============
Run    Netlist                           Synthesis   Placed cells  Utilization  WNS / TNS
=====  ================================  ==========  ============  ===========  ============
R1     Release 1.0                       10,197 um2  11,531 um2    48.2%        -29.2 / -2.06
P7     Release 1.0, no mirroring         10,197 um2  11,530 um2    48.2%        -31.2 / -2.65
P8     Fewer copies                      n/a         n/a           48.0%        -31.1 / -2.27
P9     Copies, gates, mapping, repair    9,324 um2   10,832 um2    46.1%        -13.5 / -0.20
P10    All, with scheduler and opt_hier  9,068 um2   10,525 um2    45.2%        -5.3 / -0.04
=====  ================================  ==========  ============  ===========  ============

The mirroring had been worth about 2 ps of WNS and 0.6 ns of TNS at placement. Run P10
places 68,982 cells, against 83,816 in run R1, with 11.2% of them SLVT (6.9% in R1). Its
rtl check on the synthesized netlist passes, with 311 of 40,228 compare points resting on
20,000 random cycles rather than a proof, and so does ``make xprop``.

The placed area by unit is given in the following table (``place_cells.txt`` of each
run).

===================  ==========  ==========  ==========
Unit                 R1 (um2)    P10 (um2)   Change
===================  ==========  ==========  ==========
Stream scheduler     2,859.7     2,571.6     -288.1
Reference builder    2,912.9     2,640.0     -272.9
Predictor            2,538.3     2,314.1     -224.2
Reconstruction       1,600.5     1,474.7     -125.8
Line swap            918.0       853.5       -64.5
Neighbor memory      404.9       370.7       -34.2
Top                  296.0       300.1       +4.1
===================  ==========  ==========  ==========

4. Tried and dropped
====================

Each of the following was placed, except the last, which failed at synthesis.

- No buffering in ABC: placement buffered the nets back with 646 um2 more, 47.9% at
  -52.8 ps and -9.58 ns.
- ``&nf`` everywhere without placement repair: 46.6% at -63.6 ps and -10.3 ns.
- ``amap`` on the neighbor memory as well: paths from the scheduler to the neighbor memory
  reached -230 ps, and -95 ps after repair.
- Global placement's resizer changes discarded: -158 ps after repair.
- No ABC upsizing, alone or with ``&nf -R 10``: global placement added 511 to 518 um2
  back, 46.5 to 46.6%.
- ``amap`` on the line swap with its reset gates merged: ``make xprop`` failed.

``amap`` on the reconstruction alone gave 46.2% at -5.7 ps and -0.04 ns, 31 um2 more than
run P9. The same netlist moves by about 10 ps a unit and 30 um2 of repair between
placements.
