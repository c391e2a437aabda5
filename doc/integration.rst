.. ============================================================================
.. integration.rst : rules and views for placing ipr in the SoC
.. ============================================================================

=======================
IPR Integration Notes
=======================

1. Block
========

``ipr`` is the intra prediction and reconstruction block of one HEVC decoder core. The SoC
carries one instance in each of its two decoder cores, and each instance serves 16
streams. The block is hardened flat on ASAP7 as one level. Its timing corner is SS,
0.63 V and 100 C, and it is also checked at TT and FF. The die is 233.28 um by 146.88 um
around a core of 228.96 um by 142.56 um, and this outline is fixed since RTL freeze (IPR
Specification, section 14.3). Six ``fakeram_256x64`` SRAMs are placed along the north
edge.

Unit commands and residuals enter at the west edge, reconstructed beats leave at the east
edge for the deblocking filter, and CTU windows are swapped with the fabric at the north
edge. Ports, packets and ordering rules are specified in the IPR Interface, and function,
resets and floorplan in the IPR Specification.

2. Clocks and resets
====================

2.1 Clocks
----------

The block has two clock ports, which are asynchronous to each other in all modes. Their
timing is given in the following table.

=============  ======================  =========  =============  =============
Clock          Func                    Shift      Setup          Hold
                                                  uncertainty    uncertainty
=============  ======================  =========  =============  =============
``core_clk``   1.188 GHz (841.75 ps)   100 MHz    25 ps          10 ps
``fab_clk``    600 MHz (1666.7 ps)     100 MHz    50 ps          10 ps
=============  ======================  =========  =============  =============

``core_clk`` is 8 times the 148.5 MHz pixel clock that the display path shares.
``fab_clk`` clocks only the line-swap ports and the fabric side of their FIFOs. Inside the
block each signal between the domains passes a two-flop synchronizer or an asynchronous
FIFO with Gray-coded pointers, and these paths are bounded to 840 ps without a hold check.
The SoC can therefore run the two clocks from unrelated sources. In shift both clocks come
from the tester at 100 MHz, without a fixed phase.

The block gates its clocks internally and needs no clock enable from outside. No clock
leaves the block. Each clock port drives a ``BUFx12`` tree over the leaf drivers of small
groups of flops (IPR Specification, section 8.1). The smallest and largest insertion delay
of each port are given in the Liberty models (section 8.3), and the SoC must take them
into its clock tree, because the port budgets of section 4 count from the clock at the
block's registers.

2.2 Resets
----------

``core_rst_n`` and ``fab_rst_n`` are active low. Each may be asserted at any time without
regard to either clock, and the two may be released in either order. Each pin drives one
synchronizer of two flops in its domain. The pin clears the first stage and sets the
second without a clock, and the second stage alone resets the units of the domain, so all
units of a domain leave reset at the same edge. The domain is released at the second edge
of its clock after the pin rises, or at the third when the rise falls within the
resolution window of an edge. The SoC needs no reset synchronizer for the block.

The SoC must keep the following rules:

* Each reset is held low for at least 16 cycles of the slower clock, which is 26.7 ns at
  the rated frequencies, alone or together with the other. The functional flops have
  synchronous resets, so the clock of the domain must run during its reset.
* Both clocks run whenever either side is to leave reset, because the two sides of the
  line swap complete a handshake before any window is requested.
* The neighbors on the ``cmd_``, ``res_`` and ``rec_`` ports are reset with
  ``core_rst_n``, and the fabric's side of the ``swi_`` and ``swo_`` ports with
  ``fab_rst_n``. A word in transfer when a reset asserts can be taken by one side and not
  by the other, and only a reset of both sides keeps the framing.

What each reset does is given in the following table (IPR Specification, sections 7.2 to
7.4).

=================  ==========================================  ==========================================
Reset              Effect in the block                         What the SoC must do
=================  ==========================================  ==========================================
``core_rst_n``     Clears the command queues, scoreboard,      Configure the streams again and restart
alone              residual and output FIFOs, configuration    each at a picture that it can decode
                   and error bits. All streams are disabled    from. The fabric still answers each
                   and all window banks are empty. The         request that it accepted before the
                   fabric side aborts a packet in progress     reset. The block drops these answers,
                   on ``swo_`` and drops the rest of an        and a new enable of the stream waits
                   incoming fill. SRAM contents are kept but   until they have arrived
                   are not used before they are written again
``fab_rst_n``      Clears the fabric side of the line swap.    Reset the fabric's side of the line-swap
alone              The core side requests each window being    ports with it, which forgets its
                   filled again, oldest first with its first   accepted requests. Expect ``cmd_ready``
                   address and without a wait, and sends       to stay low for all streams while a CTU
                   again each drain that was not complete.     start command waits for its request,
                   Units, queues and configuration are kept,   until the link runs again
                   and decoding goes on
Both               Both effects apply                          Release in either order
=================  ==========================================  ==========================================

2.3 Port outputs in and after reset
-----------------------------------

No port accepts a transfer while the logic behind it is in reset. Each ready and valid
output is the AND of a flop of its domain and the synchronizer's second stage. It falls
without a clock shortly after the pin of its domain falls, and it rises only on an edge of
the port's clock. The pin reaches these outputs only through the asynchronous set of
the second stage, so no timed path runs from a reset pin to a port, and the SoC must treat
their fall in reset as asynchronous. ``swi_ready`` and ``swo_valid`` depend on
``core_rst_n`` only through the link of the line swap, with ``fab_clk`` flops between.

The outputs after each release are given in the following table, with edges counted on
the port's clock from the release of the pin (IPR Interface, section 7).

=======================  ============================================================
Output                   After the release
=======================  ============================================================
``cmd_ready``            High after the third ``core_clk`` edge, so the fourth edge
                         is the first that can take a transfer
``res_ready``            As ``cmd_ready``
``rec_valid``            Low until the first status reply or unit beat
``swi_ready``            Low until the link of both sides runs again, and after a
                         fabric reset low through at least the second ``fab_clk`` edge
``swo_valid``            After a core reset, the word held through the reset and the
                         abort word of a cut packet, then low until the link runs
                         again. After a fabric reset, low through at least the second
                         ``fab_clk`` edge
=======================  ============================================================

A pin released within the resolution window of an edge can add one edge. In test mode
(``scan_mode`` high) ``cmd_ready`` and ``res_ready`` rise one edge earlier, after the
second edge.

3. Ordering rules
=================

3.1 Rules for correct decoding
------------------------------

The block decodes correctly only when its neighbors keep the following rules:

* Unit commands arrive in the same unit order as the units on the residual port.
  Configuration and status packets may stand anywhere between them, and CTU order
  packets where section 3.3 allows.
* Each unit sends its full beat count on the residual port, ending with ``res_last``,
  also when it has no coded residual.
* The fabric answers each fill request with one fill packet, in the order of the
  requests, and answers from the drains that it accepted before the request. It must not
  wait for a further drain.
* The fabric answers all requests that it accepted, also across a core reset or a
  disable of the stream, and forgets its accepted requests when ``fab_rst_n`` is asserted.
  A fabric that cannot take a third request of a stream holds ``swo_ready`` low and
  does not refuse the request.
* The fabric drops a packet on ``swo_`` that ends with ``swo_abort``.
* Pictures with more than one tile column carry CTU order packets (section 3.3).

An enable of a stream waits at the command port until the fills still owed for that
stream have arrived. A fabric that stops answering therefore stops the command port for
all streams.

3.2 Residual order for the stated rate
--------------------------------------

Any order that keeps the rules of section 3.1 gives bit-exact output. The stated rates
hold only when the residual source also keeps the rules given in the following table,
together with the cost of breaking each (IPR Specification, sections 4.3 and 11.6).

==========================================  ==================================================
Rule                                        When it is broken
==========================================  ==================================================
Units of different streams are sent in      A unit waits in the issue stage for the write-back
turn. Between two units of one stream and   of the unit before it, and the units of the other
component, other units with at least 8 or   streams queue behind it. Sending each coding unit
9 beats in total come before a 4x4 unit,    whole before the next stream gives about 4.7
and 9 to 11 before an 8x8 unit              samples a cycle on the sustained workload instead
                                            of 7.8, below the 5.1 that the block must
                                            sustain. With 8x8 coding units alone the rate
                                            falls from 8.0 to about 2.6
Consecutive units come from streams of      Fetches meet write-backs on one above SRAM more
opposite parity wherever the mix allows     often and lose a cycle at each meeting. This cost
                                            has not been measured
The fabric answers a fill request within    The stream's next CTU start waits in the issue
one CTU time of its stream, 16.2 us for a   stage. Units issue in residual order, so the other
CTU of 64 and 4.1 us for a CTU of 32 with   streams stop behind it until the fill arrives
16 streams active
==========================================  ==================================================

The inverse transform must therefore buffer enough units to send the streams in turn.

3.3 Tile-scan order
-------------------

In a picture with more than one tile column the CTU that follows another in decoding
order is not always its raster successor. The decoder then names it in a CTU order packet
on the command port (IPR Interface, section 2.4). The packet for CTU k, which names CTU
k + 1 in decoding order, must be sent after the stream's start command of CTU k - 1 and
before its start command of CTU k. Other commands may stand between them. The packet
never waits at the port and never enters the stream's queue. Where no packet is sent, the
block takes the raster successor, so pictures with one tile column need none.

A unit command with ``ctu_start`` can wait in the block's decode register until the
stream's pending window request is written, and ``cmd_ready`` falls once one more word has
been taken behind it. In normal decoding the request is written long before, and the
wait is long only when the fabric is slow to take drains, during a fabric reset, and in
pictures one or two CTUs wide.

The block cannot check that an address inside the picture is the true successor. The
outcome of each fault is given in the following table. In none of these cases does a port
or the window order stop, but a CTU predicted from a wrong window is not bit-exact.

=========================================  ====================================================
Fault                                      Outcome
=========================================  ====================================================
Packet missing where it is needed          Not detected. The raster successor is requested,
                                           and the following CTUs are predicted from wrong
                                           above rows. At the end of a tile row in tiles T
                                           CTUs wide, up to T CTUs are affected
Packet sent after its own start command    Not detected. It is kept for the next start
                                           command. Its CTU gets the raster successor, and
                                           each later window is one CTU behind its true place
                                           up to the next packet
Wrong address inside the picture           Not detected. The named window is requested and
                                           used for the next CTU, and each later window is
                                           the raster successor of the one before, up to the
                                           next packet
``next_address`` outside the picture       Packet dropped, packet error bit set, and the raster
                                           successor is taken
Two packets before one start command       The later one is kept, packet error bit set
Packet for a disabled stream               Dropped, disabled-stream command bit set
=========================================  ====================================================

The status reply reports the window of the active bank as ``ctu_address``, so the wrong
windows of these cases can be seen there. Sending a packet for each CTU of a tiled
picture limits the damage of a lost packet to one CTU.

4. Port timing
==============

Every input is registered next to its pins, and every output comes from a flop, through
an AND with the synchronized reset for a ready or valid. The budgets are the part of the
clock period taken outside the block, counted from the mean clock arrival at the block's
registers. The neighbor must meet its part, and the block meets the rest of the period
less the setup uncertainty. The minimum delays are zero on all ports, so an input must
hold until the mean clock arrival and an output does not change before it. The budgets in
the func mode are given in the following table.

==================  ======  ==========  ========  =========  =====================  ========
Interface           Edge    Clock       Input     Output     Driver                 Load
==================  ======  ==========  ========  =========  =====================  ========
``cmd_``            West    core_clk    300 ps    300 ps     ``BUFx4_ASAP7_75t_L``  4 fF
``res_``            West    core_clk    300 ps    300 ps     ``BUFx4_ASAP7_75t_L``  4 fF
``rec_``            East    core_clk    400 ps    400 ps     ``BUFx4_ASAP7_75t_L``  10 fF
``swi_``            North   fab_clk     750 ps    750 ps     ``BUFx4_ASAP7_75t_L``  4 fF
``swo_``            North   fab_clk     750 ps    750 ps     ``BUFx4_ASAP7_75t_L``  4 fF
Scan chains 0       South   core_clk    300 ps    300 ps     ``BUFx4_ASAP7_75t_L``  4 fF
to 17
Scan chains 18      South   fab_clk     300 ps    300 ps     ``BUFx4_ASAP7_75t_L``  4 fF
and 19
==================  ======  ==========  ========  =========  =====================  ========

The ``rec_`` port has more budget and load because the deblocking filter sits across a
routing channel, and the other ports abut their neighbors. The ends of the scan chains are
functional registers that stay live in the func mode, so ``scan_in`` and ``scan_out`` keep
a budget like the core ports. The clocks, resets, ``scan_en`` and ``scan_mode`` are timed
with the same driver. ``scan_en`` and ``scan_mode`` are held at 0 in the func mode and at 1
in shift. The paths from each reset pin are bounded to 840 ps inside the block, without a
hold check.

In shift the data and scan ports have 3 ns in and out against the clock of their
domain, with the same drivers and loads. The ``cmd_``, ``res_`` and ``rec_`` ports and
chains 0 to 17 belong to ``core_clk``, and the ``swi_`` and ``swo_`` ports and chains 18
and 19 to ``fab_clk``.

5. Pins and routing
===================

5.1 Pin edges
-------------

The pins are placed on the edges given in the following table, on M4 at the west and
east edges and on M5 at the north and south edges.

=========  ==================================================================================
Edge       Pins
=========  ==================================================================================
West       ``cmd_`` in the north half, ``res_`` in the south half
East       ``rec_``
North      ``fab_clk``, then ``swi_``, ``fab_rst_n`` between ``swi_ready`` and ``swo_valid``,
           and ``swo_``, all east of the SRAM band, which ends about 156 um from the west
           core edge
South      ``core_clk`` and ``core_rst_n`` in the middle, ``scan_in`` west of them,
           ``scan_en``, ``scan_mode`` and ``scan_out`` east of them
=========  ==================================================================================

5.2 Reserved M7 tracks
----------------------

One third of the M7 tracks over the block is left to the SoC for its frame-buffer buses.
The reserved tracks are every third track of the platform's M7 grid, counted from the
die's left edge, at x = 0.016 + 0.064 (3k + 2) um. No block shape on M7 (signal, clock,
power, pin or fill) comes within 48 nm of a reserved track's centre line, which is half
the minimum width plus the minimum spacing. The SoC may route minimum-width wires on these
tracks across the whole block. The block routes its signals on M2 to M7 and its clocks on
M4 to M7, and uses M7 otherwise only for power via stacks between the keep-outs.

6. Power
========

The block has one supply, ``VDD`` and ``VSS``, and no power gating. Its pins are the
straps on M8 and M9 given in the following table, which run across the core.

=======  ===========  ========  ========  ============================================
Layer    Direction    Width     Pitch     Order
=======  ===========  ========  ========  ============================================
M8       East-west    2.0 um    10.8 um   ``VSS`` first from the south, ``VDD``
                                          2.7 um north of it
M9       North-south  2.0 um    10.8 um   ``VSS`` first from the west, ``VDD`` 5.4 um
                                          east of it
=======  ===========  ========  ========  ============================================

The M8 straps lie over M6 straps of the same net and are joined to them by via stacks
through M7. M8 and M9 carry no other block metal and are not blocked between the straps.

The block's static IR drop is held to 3% of each rail at the workload's power, with each
SRAM counted at 3 mW. The 3% covers the path from the package to the cells, and the drops
of the SoC and the block add, so the SoC grid and package must stay within the part that
the block leaves (IPR Static IR Report, section 1). The floorplan analysis fed each
rail through pads with a 16 um footprint at a 50 um pitch over the whole block, the
``VSS`` pads 25 um off the ``VDD`` pads in both directions, and a row of ``VDD`` pads over
the middle of the SRAM band. The SRAM band draws about 3.5 W/mm². The SoC grid must feed
the M9 straps at least that densely.

7. Scan
=======

Full scan replaces the functional flops with ``SDFH`` scan flops. The two flops of each
reset synchronizer are not scanned, and the SRAMs are not on a chain. The chains are given
in the following table.

=============  ==========  ===================  ===================
Chains         Clock       Flops in a chain     Ports
=============  ==========  ===================  ===================
0 to 17        core_clk    At most 740          ``scan_in[17:0]``,
                                                ``scan_out[17:0]``
18 and 19      fab_clk     At most 740          ``scan_in[19:18]``,
                                                ``scan_out[19:18]``
=============  ==========  ===================  ===================

The scan control ports are given in the following table.

=================  ======  ======  ===================================================
Port               Dir     Width   Use
=================  ======  ======  ===================================================
``scan_en``        in      1       Shift enable. Opens every clock gate
``scan_mode``      in      1       Test mode. Bypasses the reset synchronizers
=================  ======  ======  ===================================================

The modes are given in the following table.

=========  ==============  ===============  ==============================================
Mode       ``scan_mode``   ``scan_en``      Clocks
=========  ==============  ===============  ==============================================
func       0               0                1.188 GHz and 600 MHz
shift      1               1                100 MHz on both, from the tester
capture    1               0                From the tester
=========  ==============  ===============  ==============================================

``scan_mode`` is static within a test. In test mode each reset pin reaches its domain
directly, so the tester controls both resets. The port gates still take the synchronizer's
second stage, which keeps the reset pins off the paths to the ports. A chain of 740 flops
shifts in 7.4 us.

The chains are stitched after placement, in placement order within each clock domain, and
each chain is ordered again after the clock tree so that it visits its flops leaf driver
by leaf driver. The final order is written by the flow to ``scan_order.txt`` in its build
folder, and ``make scan-shift`` shifts a pattern through each chain from it.

Note that the chains invert. The kit's scan flops (``SDFHx1`` and its larger sizes) have
only a ``QN`` output, so each hop from one flop to the next inverts the bit. The flop at
place n of a chain, counted from 0 at ``scan_in``, holds the ``scan_in`` bit inverted n
times, and ``scan_out`` gives the bit inverted once for each flop of the chain. The chain
list gives the inversion of each flop, and the pattern generator must use it.

8. Views
========

8.1 Files
---------

The views handed to integration are built by ``make views`` from the final database and
its SPEF, and are written to ``build/views``. The LEF abstract and the timing models are
also committed under ``views/``, and sign-off compares the committed files with the ones
just built. The files are given in the following table.

=================  ======================  ==================================================
View               File                    Content
=================  ======================  ==================================================
GDS                ``ipr.gds``             Layout of the block with the SRAM macros
LEF                ``ipr.lef``             Abstract with pins, supply straps and blockages
Liberty            ``ipr_ss.lib``,         Timing models of the func mode at SS, TT and FF
                   ``ipr_tt.lib``,
                   ``ipr_ff.lib``
Netlist            ``ipr.v``               Logic cells only, without supply pins
Netlist            ``ipr_pg.v``            Every cell with ``VDD`` and ``VSS``, including
                                           fill, decap and tap cells
SPEF               ``ipr.spef``            Parasitics of the final layout. The kit has one
                                           set of extraction rules, so it serves every corner
SDC                ``ipr_func.sdc``,       Constraints of the func mode with the scan ports,
                   ``ipr_shift.sdc``       and of the shift mode, with ``::clock_tree_built``
                                           set
IR report          ``report.json``         Sign-off results, with the static drop on each
                                           rail at the workload's power
Loop report        ``loop_report.txt``     Reconstruct-to-predict loop of each unit size,
                                           measured in simulation
=================  ======================  ==================================================

The SDC files measure the port budgets from the mean clock arrival at the block's
registers, so they must be read with the block's own netlist and SPEF, in a session that
provides the SDC helper of the sign-off command (``/opt/signoff/sdc.tcl``). The two
reports are not copied to ``build/views``. The sign-off run writes its report to
``build/signoff/ipr``, and ``make loop-report`` writes the loop table to ``build/loop``.
``make ir-report RUN=name`` turns the sign-off run's output into the IPR Static IR Report,
which gives the drop of each rail, the M9 feed pins and the worst region.

The views committed now were built from the final layout of run R9, the layout of release
1.3 (commit 2963153), in the frozen die of 233.28 um by 146.88 um. The sign-off command
passes on that layout; the project's own target that it misses is given in section 10.
Against release 1.2 the LEF abstract is unchanged, and in the Liberty views 41 ports
differ by more than 1 fF of pin capacitance at TT (``cmd_ready`` 2.18 fF against 4.41 fF,
``scan_mode`` 7.73 fF against 11.88 fF). A port's pin capacitance is the wire to its port
buffer and that buffer's input, so it follows the buffer's place in each new placement.

8.2 LEF abstract
----------------

The abstract has the size of the die and every signal pin on the layer and at the place
where the layout has it. M1 to M6 are blocked over the whole die except at the pins. Each
pin opening is widened by the layer's minimum spacing on both sides, so that a wire can
meet the pin from outside the die. M7 is blocked except for a channel 96 nm wide centred
on each reserved track, which leaves the reserved tracks of the die open for the SoC's
buses and nothing else (1,215 tracks in the frozen die). ``VDD`` and ``VSS`` are pins on
the M8 and M9 straps, with ``USE POWER`` and ``USE GROUND``. The kit's cell LEFs give no
antenna areas, so the abstract has none.

8.3 Timing models
-----------------

Each model is written by OpenSTA's model writer in a separate session for each corner,
from the final layout with its extracted parasitics and the func constraints. The clock
ports have no driving cell there, because its delay would be counted into each arc. The
models hold the following arcs:

* setup and hold on each input that reaches a register, against its clock,
* a clock-to-output table over load on each registered output,
* the smallest and largest insertion delay of each clock port.

The models carry no derate and no clock uncertainty, so the SoC applies its own. Each
clock-to-output arc holds the late delay alone, so hold at the SoC is optimistic by the
spread between the early and late paths inside the block. ``scan_in`` has no arc, since
``scan_en`` is held at 0 in the func mode. The reset inputs have setup arcs, but must be
treated as asynchronous (section 2.3). No path from a reset pin reaches an output, so the
models hold no combinational arc. The area is that of the cells and SRAMs, not of the
outline, and the models give no leakage or switching power.

Each model is checked against the flat layout at its corner. The flat figures are
taken port by port from the final database with its SPEF, under the same loads and input
drivers, without derates and with zero uncertainty. Every setup, hold, clock-to-output and
input-to-output figure of the model must lie within 10 ps of the flat one, and no arc may
be missing on either side. The setup arcs of the resets are left out, since the flat
layout bounds those paths by ``set_max_delay`` alone.

9. SRAM models and estimates
============================

The six SRAMs are ``fakeram_256x64`` macros of the ASAP7 platform, single-port with 256
words of 64 bits. Their Liberty model has a typical view only, and its power is a flat
placeholder on the clock pin, not a characterized figure. The block's timing takes the
SRAM arcs at all corners from the typical view, with a derate of 10% instead of the 5% of
the other cells. Power and IR drop count each SRAM at the placeholder power, about 3.3 mW
at the workload, plus the stated 3 mW at full rate, which the sign-off adds (IPR Static IR
Report, section 4).

The following figures rest on these models and are estimates:

* setup and hold slack of the paths into and out of the SRAMs at all corners,
* the power of the block at the workload,
* the static IR drop of each rail.

The port arcs of the timing models start and end at registers and pass no SRAM.

10. Limitations
===============

The block does not support the following:

* Profiles other than Main, bit depths other than 8 and chroma formats other than 4:2:0.
* CTU sizes other than 32 and 64, and more than 16 streams.
* Prediction of inter units. Their edges arrive as edge-update beats on the residual port.
* A check of CTU order packets against the true decoding order (section 3.3).
* Full rate in pictures one or two CTUs wide. Each CTU start there, or each start of a
  CTU row, waits for a drain and a fill, and that wait stops all streams (IPR
  Specification, section 13).
* Power gating, retention and more than one supply.
* A memory built-in self-test. The SRAM arrays are not on a scan chain.
* Constraints for capture. The SDC covers the func and shift modes only.

Release 1.3 (commit 2963153) is the layout of run R9, on which the sign-off command gives
SIGNOFF PASS with the locked limits compared, in its recorded and its release runs. It
keeps the pins, outline, SRAM places and M7 reservation of releases 1.0 to 1.2, and the
function that the locked bench checks; against release 1.2 it withholds the output credit
while a status reply waits (IPR Specification, section 3.3; IPR Interface, section 4.2).
One of the project's own targets,
which is not a limit of the sign-off, is missed and stays open: the clock skew of
``core_clk``, 41.8 ps at SS against the own budget of 30 ps (27.4 ps at FF). Setup and
hold are signed off with the propagated clocks of this tree, and the port registers of
``core_clk`` lie within the sign-off's port skew limit (23.8 ps against 42.1 ps at SS),
so the timing models' port arcs hold their arrivals.

The margins of run R9 are given in the following table. The SoC should not count on more.

=============================  ===========  ===========
Figure                         Run R9       Limit
=============================  ===========  ===========
Setup slack at SS              +6.98 ps     0 ps
Hold slack at FF               +6.69 ps     0 ps
Clock pin slew at TT           43.4 ps      60 ps
Slew at FF                     278.2 ps     320 ps
Utilization at placement       45.1%        46% (own)
Power at the workload          60.09 mW
=============================  ===========  ===========

Release 1.2 (commit 3531301, the layout of run R7) had setup +7.03 ps at SS, hold
+8.16 ps at FF and 45.1% utilization at placement; release 1.1 (commit 0cdf9f0, the
layout of run R6) had setup +7.07 ps at SS, hold +8.63 ps at FF and 45.2%
utilization at placement; release 1.0 (the layout of run R1) had setup +0.23 ps at SS,
hold +6.1 ps at FF and 48.2%. All three stay buildable from their commits.
