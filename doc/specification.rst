.. ============================================================================
.. specification.rst : function, structure and budgets of ipr
.. ============================================================================

=================
IPR Specification
=================

1. Overview
===========

The block ``ipr`` is the intra prediction and reconstruction engine of one decoder core.
It serves 16 streams of 4Kp30 4:2:0 8-bit Main-profile video through one shared
prediction pipeline on ``core_clk``, keeps the neighbor samples of every stream in six
single-port SRAMs, and exchanges CTU windows with the SoC fabric on ``fab_clk``. The
predictor has eight lanes, so the pipeline completes up to eight samples in a cycle. Every
output sample is bit-exact against ITU-T H.265, "High efficiency video coding", in its
intra sample prediction (clause 8.4.4.2 and its subclauses) and in the picture
construction that adds the residual and clips.

Units arrive as residual beats on the residual port and as unit commands on the command
port, both from the west. Reconstructed beats leave on the output port at the east edge.
The line-swap ports at the north edge fill each stream's above-row window before a CTU
starts and drain the bottom row of each finished CTU. Ports, packets and ordering rules are
specified in the IPR Interface, and this document does not repeat them.

The main figures are given in the following table.

==============================  ==============================================================
Item                            Value
==============================  ==============================================================
Streams                         16, each 3840 x 2160 at 30 pictures a second, 4:2:0, 8 bit
CTU size                        32 or 64, set for each stream
Transform units                 Luma 4x4 to 32x32, chroma 4x4 to 16x16
Core clock                      ``core_clk``, 1.188 GHz (841.75 ps)
Fabric clock                    ``fab_clk``, 600 MHz (1666.7 ps), asynchronous to ``core_clk``
Predictor lanes                 8 (``LANES``)
Sustained rate                  At least 5.1 samples a cycle on the sustained workload
Peak rate                       One 4x4 unit every 2 cycles with 16 streams active
Reconstruct-to-predict loop     At most 13 cycles for a 4x4 unit
Neighbor SRAMs                  Six ``fakeram_256x64``, 256 words of 64 bits
Timing corner                   SS, 0.63 V, 100 C
Placed standard cells           About 54,500 (estimate, section 11.7)
==============================  ==============================================================

2. Units
========

Five units are built around the prediction pipeline, and the line swap serves the
neighbor memory from the fabric side. Each unit is one module, and the SRAMs, clock gates
and synchronizers sit behind wrappers. The units are listed in the following table.

=======================  ===================  ========================================================
Unit                     Module               Content
=======================  ===================  ========================================================
Stream scheduler         ``ipr_sched``        Command port, two-entry queue for each stream,
                                              configuration, status, errors, scoreboard, window
                                              states, issue stage
Reference builder        ``ipr_ref_build``    Word placement, substitution, [1 2 1] and strong
                                              smoothing, 129-sample array, 66-sample broadcast
                                              register
Predictor                ``ipr_predict``      Eight lanes of planar, DC and angular prediction with
                                              the DC and horizontal and vertical edge filters, 16
                                              selection trees over the broadcast register
Reconstruction           ``ipr_recon``        Residual port and FIFO, add and clip, edge capture,
                                              write-back queue, output FIFO
Neighbor memory          ``ipr_nbr_mem``      Six SRAMs, fetch, write-back and arbitration
Line swap                ``ipr_line_swap``    Two asynchronous FIFOs, fabric-side framing, fill and
                                              drain engine
=======================  ===================  ========================================================

The wrappers are ``ipr_sram`` (one SRAM), ``ipr_clock_gate`` (one latch-based clock
gate), ``ipr_sync`` (a two-flop synchronizer) and ``ipr_reset_sync`` (a reset
synchronizer). Shared types and constants are in the package ``ipr_pkg``.

3. Pipeline
===========

3.1 Stages
----------

A unit passes the stages given in the following table, each one ``core_clk`` cycle long.
It waits in FP only while another unit is still fetching. RB2 takes one cycle or more
(section 12), and a 4x4 unit or a unit without prediction skips it when it is empty.

=======  ===================  ==================================================================
Stage    Unit                 Work
=======  ===================  ==================================================================
IS       Stream scheduler     Takes the stream of the next residual unit and that stream's head
                              command, checks the scoreboard and registers the issued unit
FP       Neighbor memory      Holds the issued unit's fetch plan (first above word, first left
                              group and the count of each) while another unit fetches. An
                              issued unit goes straight to RA when none does
RA       Neighbor memory      Arbitration, SRAM inputs driven from the plan and write-back
                              registers. Three read lanes (the stream's above SRAM and the two
                              left stores) each read one word a cycle
RD       Neighbor memory      SRAM access, mux of the above pair, capture in the read
                              registers
WC       Reference builder    Read words captured in the collection registers, by their
                              distance from the unit's first word
RB1      Reference builder    Words placed into the 129 positions, unavailable samples
                              substituted, main and side references chosen, corner and merge
                              word kept for write-back
RB2      Reference builder    [1 2 1] or strong smoothing and the DC sum in carry-save form,
                              one chunk a cycle (section 12)
RB3      Reference builder    Side samples projected for negative angles, 66-sample broadcast
                              register and lane start values loaded
PS       Predictor            DC sum resolved, two broadcast samples selected for each lane,
                              weights of the interpolation or edge filter chosen
PI       Predictor            Weighted sum, rounding and clip, which gives angular, planar and DC
                              values with the DC and horizontal and vertical edge filters
RC       Reconstruction       Residual added and clipped to 8 bits, bottom row and right column
                              captured, beat pushed into the output FIFO
WB       Neighbor memory      Write-back register drives the SRAMs
=======  ===================  ==================================================================

For angular modes the broadcast register holds the 65-sample main reference, with
projected side samples for negative angles. For planar and DC it holds the top and left
samples with both far corners, which needs 66 samples for planar 32x32.

A unit of size N is N x N / 8 beats of eight samples. PS, PI and RC handle one beat a
cycle. Each lane advances its angular position by a delta that all lanes share, so no
lane multiplies to find its samples, and the planar and DC terms of a beat are formed once
for all lanes. The two samples of an
angular prediction always sit in adjacent slots of the broadcast register, so each lane
takes one from the 33 even slots and the other from the 33 odd slots, 16 selection trees
of 33 to 1 in all. Planar and DC take the left sample of each row from a select that all
lanes share.

3.2 Decoupling points
---------------------

Units differ in size and the ports can pause, so the stages are decoupled at three points:

* Fetch runs ahead of the reference builder. The neighbor memory holds two issued units
  (pending and active), and the reference builder holds up to three (word collection, RB1
  and RB2). Fetched words cannot be held back, so a unit starts its fetch only when the
  reference builder has a place for it.
* The broadcast register loads the next unit only in the cycle in which the current unit's
  last beat leaves PS. The reference builder holds the unit in RB2, or in RB1 for a unit
  that skips RB2, until then.
* PS releases a beat only when the beat's residual is present in the residual FIFO and,
  for a beat that produces output, the output side gives a credit (section 3.3).

From PS to the output FIFO no stage stalls, so ``rec_ready`` never reaches a pipeline
register. Write-back always wins arbitration at the SRAMs, so a unit's write-back never
waits once its beats have left PS.

3.3 Residual FIFO, output FIFO and credits
------------------------------------------

Residual beats pass a port register and are written into the residual FIFO of 20 beats,
saturated to the range -256 to 255. ``res_ready`` is high only while the FIFO has room
for the beat in the port register and for one more. Each beat that PS releases claims the
next entry, and RC pops it. The first beat of every unit also writes the unit's stream
into a queue of the same depth, which the scheduler reads, so IS sees the stream of the
next unit while the current unit is still being predicted and the next fetch overlaps the
current prediction.

The output side has 8 slots, an output FIFO whose head register drives the ``rec_``
port. A slot is counted as used from the release of an intra beat at PS, or from the
acceptance of a status reply, until the word leaves on the ``rec_`` port. PS may release
an intra beat only while it holds a credit, which is given while a slot is free. Because
slots are taken for each beat and not for a whole unit, a unit of any size can start with
one free slot. A status reply is accepted while two slots are free and no earlier reply
waits to enter the FIFO. The credit is withheld from the second cycle in which a reply
waits until the reply is accepted, so the slots drain to two free even when ``rec_ready``
pauses, and the reply is accepted after at most two words have left on the ``rec_`` port.
It enters the FIFO in the first cycle in which no unit beat reaches RC. The credit is also
withheld for one cycle after a reply is accepted, so that such a gap reaches RC within the
pipeline latency even during a long unit.

The three kinds of unit use the pipeline as given in the following table.

================  ============  ============  ==============================  ====================
Unit kind         PS cycles     Credits       Fetch                           Write-back
================  ============  ============  ==============================  ====================
Intra             N x N / 8     One a beat    Above and left words            Bottom row and right
                                                                              column
Edge update       2N / 8,       None          The above word that holds its   Bottom row and right
                  at least 1                  right-edge column               column
Discard           As its kind   None          None                            None
================  ============  ============  ==============================  ====================

A beat completes at most one above word and one left group of each parity. They go to
three SRAMs, each with a write-back port of its own, so every write-back word leaves in
the cycle after RC.

4. Scheduling
=============

4.1 Command port and configuration
----------------------------------

Command words pass a port register and a decode register. ``cmd_ready`` falls when both
are full. Each stream has a queue of two unit commands. Configuration packets and status
requests are handled in the decode register and never enter the queues. Unit commands
arrive in the same unit order as the residual port's units (IPR Interface, section 3.2),
so a stream's queue never blocks the command port for longer than the stream's own units
take to drain.

A unit command for a disabled stream, or with component 3, is written into the stream's
queue marked for discard. The first sets the stream's disabled-command error bit and the
second its packet error bit. Disabling a stream marks every command in its queue for
discard. A discarded unit issues without waiting on the scoreboard, consumes its residual
beats up to ``res_last`` and produces no fetch, write-back or output. The pairing of
commands and residual units is therefore kept through a disable, and a stream that is
enabled again pairs its first new command with its first new residual unit. A discarded
unit of an enabled stream (component 3) still keeps the CTU flags. With a CTU start it
waits for its window and switches banks, and with a CTU end it closes the CTU.

The configuration packets act as given in the following table.

=====================================  =================================================================
Packet                                 Action
=====================================  =================================================================
Enable, stream disabled                Waits until the stream is quiet, then loads the geometry, sets
                                       the CTU address to 0 and requests CTU 0. The second CTU is
                                       requested after the first CTU start command (section 6.6)
Enable, stream enabled, same geometry  No action
Enable, stream enabled, new geometry   Waits until the stream has no queued or issued unit, then
                                       disables the stream and enables it as above
Disable                                Takes effect at once, marks the queue for discard and sends a
                                       flush marker (section 6.5)
=====================================  =================================================================

A stream is quiet when none of its banks is draining, its flush marker has returned, no
stale fill of it is still expected, and none of its units is between issue and
write-back. A status request is answered from the stream's state in the cycle in which
the decode register handles it, and one reply can wait for the output side. CTU order
packets are also handled in the decode register and never enter the queues or wait
there (section 6.6).

A unit command with the CTU start flag of an enabled stream waits in the decode register
while the stream's start flag of section 6.6 is set, which holds the command port for
every stream. If that stream's current CTU is still open, because its last unit lacked
the CTU end flag, and no unit of the stream is queued or between issue and write-back,
the CTU is closed as in section 4.2 while the start command waits. Without this close the
start command would wait for a request that waits for the open CTU's drain, and the port
would stop. A start command of a disabled stream is queued for discard and neither sets
the flag nor waits for it.

4.2 Issue and scoreboard
------------------------

IS takes the stream named by the next residual unit and that stream's head command. A
residual unit whose command has not arrived waits in the residual FIFO. It is not an
error. The issue register holds one unit. In the next cycle the neighbor memory starts its
fetch (RA) if no other unit is fetching, or else holds it in FP.

The scoreboard has one entry for each stream and component, 48 in all. An entry is busy
from the cycle in which IS issues an intra or edge-update unit of that stream and
component until the unit's last write-back word is written. A unit issues when its entry
is free, or is freed by a write-back in the same cycle. A unit with the CTU start flag
also needs the stream's other bank filled, and that bank becomes active at the issue.
Every other unit reads the bank of its stream's current CTU. Luma, Cb and Cr use separate
words, so a coding unit's chroma units can issue while its luma unit is still in flight.
Units of one stream and component issue in order, and units of other streams fill the
loop.

The pipeline is in order, so write-backs complete in issue order. The write-back of the
unit with the CTU end flag is therefore the last of its CTU, and the bank can drain after
it. A CTU that would be left open, because its end unit was discarded or a second CTU
start arrives without an end, is closed before the next unit issues, once no unit of the
stream is in flight. The bank then drains as after a CTU end. The same close is made
earlier when the stream's next start command waits in the decode register (section 4.1).

4.3 Order of the residual source
--------------------------------

Every order of units that keeps the rules of the IPR Interface is decoded correctly. The
stated rates hold only when the residual source keeps the following rules:

* Units of different streams are sent in turn. Between two units of one stream and
  component, units of other streams or components with at least L - B beats in total are
  sent, where L is the later unit's loop and B its beat count (section 12). That is 8 or 9
  beats before a 4x4 unit, up to five other 4x4 units, and 9 to 11 before an 8x8 unit.
* Consecutive units come from streams of opposite parity (stream number even and odd)
  wherever the mix allows, so that the above SRAMs are shared evenly (section 5.5).

A unit of one stream and component can start its fetch only when the previous such unit
is written back. Between the last PS cycle of one unit and the first of the next unit of
the same stream and component lie L - B PS cycles, and other units must fill them.
Sending the 16 streams in turn, stream 0 to 15, keeps both rules.

The rate for two orders of the same units is given in the following table. The example is
8x8 coding units, each of four 4x4 luma units, one 4x4 Cb and one 4x4 Cr unit (96
samples).

=================================  ====================  ====================================
Order on the residual port         Cycles per coding     Samples per cycle
                                   unit
=================================  ====================  ====================================
Streams in turn                    12                    8.0 (one 4x4 unit every 2 cycles)
Coding-unit order, one stream      About 37              About 2.6
after another
=================================  ====================  ====================================

In coding-unit order the four luma units wait for each other's write-back (10 or 11 cycles
each), and the chroma units and the next stream queue behind them in IS. The inverse
transform must therefore buffer enough units to send streams in turn.

5. Neighbor memory
==================

5.1 SRAMs
---------

The six SRAMs are single-port without a write mask, and every word holds eight samples.
Four hold the above-row windows, split by stream parity and by window bank. Two hold the
left columns, split by row-group parity. Their addressing is given in the following table.

========================  ===========================  =====================  ==========================
Instance                  Selected by                  Address bits 7:0       Content
========================  ===========================  =====================  ==========================
``above_even_bank0``      sid[0] = 0, bank 0           sid[3:1], word[4:0]    Window of 8 even streams
``above_even_bank1``      sid[0] = 0, bank 1           sid[3:1], word[4:0]    Window of 8 even streams
``above_odd_bank0``       sid[0] = 1, bank 0           sid[3:1], word[4:0]    Window of 8 odd streams
``above_odd_bank1``       sid[0] = 1, bank 1           sid[3:1], word[4:0]    Window of 8 odd streams
``left_even_group``       group[0] = 0                 sid[3:0], group[4:1]   Even row groups of 16
                                                                              streams
``left_odd_group``        group[0] = 1                 sid[3:0], group[4:1]   Odd row groups of 16
                                                                              streams
========================  ===========================  =====================  ==========================

5.2 Above window
----------------

The above window is a line buffer indexed by column. Each stream has two windows, one in
each bank. A window holds the row above the CTU and the row above the CTU to its right,
and the units of the CTU overwrite it with their own bottom rows as they complete. Word w
of a component holds columns 8w to 8w + 7, counted from the CTU's left edge in that
component's samples, with column 8w + i in bits 8i + 7 to 8i. Columns at and beyond the
CTU width belong to the above-right CTU, so a window covers twice the CTU width in each
component. The word map is given in the following table.

===========  ================  ================
Component    Words, CTU 64     Words, CTU 32
===========  ================  ================
Luma         0 to 15           0 to 7
Cb           16 to 23          16 to 19
Cr           24 to 31          24 to 27
===========  ================  ================

5.3 Left store
--------------

The left store is indexed by 4-row group. Each word holds the right column of the last
unit written at that group, together with the sample one row above the group in the same
column. That sample is the top-left neighbor of the next unit that starts at the group, so
no separate corner store is needed. The left store is not banked and carries from one CTU
to the next along a CTU row. Group g of a component is its base (luma 0, Cb 16, Cr 24)
plus the row in the CTU divided by 4. A CTU of 64 uses luma groups 0 to 15, Cb 16 to 23
and Cr 24 to 31, and a CTU of 32 the lower half of each range. The word layout is given in
the following table.

===========  ===============================================================================
Bits         Content
===========  ===============================================================================
7:0          Corner sample, row 4g - 1 of the column
15:8         Row 4g
23:16        Row 4g + 1
31:24        Row 4g + 2
39:32        Row 4g + 3
63:40        Zero
===========  ===============================================================================

The writer of a group supplies the corner sample from its own right column. For its first
group, it takes the sample from the above word that its own fetch read (column x0 + N - 1,
row y0 - 1). Z-order is monotone in both coordinates, so no unit overwrites a group
between its writer and its reader. Splitting the store by group parity puts consecutive
groups in different SRAMs.

5.4 Accesses of a unit
----------------------

A unit at (x0, y0) of size N, in samples of its component inside the CTU, makes the
accesses given in the following table.

=====================  ========================================  ===================================
Access                 Words                                     Condition
=====================  ========================================  ===================================
Above read             x0/8 to (x0 + N - 1)/8                    Always, for the corner and the
                                                                 merge, even when unavailable
Above-right read       (x0 + N)/8 to (x0 + 2N - 1)/8             An above-right availability bit
                                                                 is set
Left read              Groups y0/4 to y0/4 + N/4 - 1             Always, the first word also
                                                                 holds the corner
Below-left read        Groups y0/4 + N/4 to y0/4 + N/2 - 1       A below-left availability bit
                                                                 is set
Above write            x0/8 to (x0 + N - 1)/8                    Bottom row. A 4x4 unit merges its
                                                                 four samples into the fetched
                                                                 word x0/8
Left write             Groups y0/4 to y0/4 + N/4 - 1             Right column with corners
=====================  ========================================  ===================================

A word is read once even when two rows of the table name it, as for the above-right
samples of a 4x4 unit at x0 = 0 mod 8. The above words are read in ascending order from
the stream's above SRAM, and the even and odd groups in ascending order from the two left
stores, all three at once. A read lane blocked by a write-back retries in the next cycle
while the others go on. An edge-update unit reads only
above word (x0 + N - 1)/8, for its corner and, at N = 4, for the merge. A discarded unit
reads and writes nothing. Partial words are merged with the words that the same unit
fetched, so no write needs an extra read. The merge is safe because only one unit of a
stream and component is between IS and WB.

5.5 Arbitration
---------------

Write-back has the highest priority, fetch the next, then drain and then fill, which use
free cycles. Each pair of above SRAMs shares one read register in its pin channel, and
each left store has its own, so a drain read also waits while a fetch reads the other
SRAM of its pair. A fetch that meets a write-back on one SRAM waits one cycle. At the peak
rate a 4x4 unit reads one or two above words and one or two left groups, and writes one
above word and one left group. With consecutive units of opposite stream parity, each
above SRAM sees at most three accesses in four cycles. Each left SRAM sees one read a unit
and a write for about half the units, three accesses in four cycles on average.

6. Line swap
============

6.1 Window states
-----------------

Each stream has two window banks, and each bank is in one of the states given in the
following table. The status reply reports both banks with these codes.

======  ===============  ====================================================================
Code    State            Meaning
======  ===============  ====================================================================
0       Empty            Holds nothing that will be used
1       Requested        The fill request is written into the outgoing FIFO or sent, and its
                         answer has not arrived
2       Filling          The fill packet's header is accepted, and its words are being
                         written
3       Filled           The fill packet's last word is written. Ready for its CTU
4       Active           In use by a CTU whose last write-back is not done
5       Draining         The CTU's bottom row is to be sent, or is being sent, as a drain
                         packet
7       Lost             The fill request was lost at a fabric reset and is to be sent again.
                         The status reports it as 0
======  ===============  ====================================================================

6.2 Events
----------

The state of a bank changes on the events given in the following table.

===================================  ===================  ======================================
Event                                Change               Condition or action
===================================  ===================  ======================================
Enable                               Every state to       CTU address set to 0, bank 0 next
                                     empty
Request written                      Empty to requested   The bank is next in order, the start
                                                          flag is set and the CTUs that the
                                                          window needs are drained (sections
                                                          6.3 and 6.6)
Lost request written again           Lost to requested    Before any new request, with the
                                                          bank's own address
Fill header accepted                 Requested to         Stream enabled, and the header's
                                     filling              bank and CTU size match a requested
                                                          bank
Last fill word written               Filling to filled    The packet has the right length
Fill of the wrong length ends        Filling to           The packet is dropped (section 6.5)
                                     requested
CTU start unit issued                Filled to active     The stream's other bank, which
                                                          becomes its current bank
CTU end unit written back            Active to draining   The drain is queued
CTU closed without its end unit      Active to draining   Section 4.2
Drain done                           Draining to empty    The drain packet's last word is
                                                          accepted on ``swo_``
Disable                              Every state but      At once. Units already issued still
                                     draining to empty    write back, and the CTU is not
                                                          drained
Core reset                           Every state to       Every stream is disabled
                                     empty
Fabric reset                         Requested or         The address is kept, and the
                                     filling to lost      request is sent again (section 6.6)
Fabric reset                         Draining stays       The drain is sent again from its
                                     draining             header
===================================  ===================  ======================================

The fill engine finds a fill of the wrong length at the ``core_clk`` edge that takes a word
past the right length or a last word short of it from the incoming FIFO, or that ends the
check of a header alone. At the next edge the packet's bank returns to requested and the stream's unexpected-fill error bit is set,
as one event, so a status reply shows both or neither. A header taken at that same edge is
checked against the bank as requested.

A bank that is filled or active keeps its state through a fabric reset. A bank that is
draining when its stream is disabled finishes its drain, because the fabric still expects
it. The CTU address in a fill header is not compared, because stale fills are dropped by
count (section 6.5) and the fabric answers the other requests in order. Inside the block,
draining has two steps, before and after the drain packet is handed to the line swap,
and the status reports both as draining. A bank stays active until its CTU's last write-back, so both banks of a stream can be
active for a few cycles after a CTU start.

6.3 Requests and drains
-----------------------

Each stream requests its CTUs in decoding order into alternate banks, starting with CTU 0
in bank 0. In raster order the next CTU is the address plus one, and section 6.6 gives the
order of pictures with tiles. A request is written only when the bank is empty, which
means that the CTU two before it has drained. The window of CTU (r, c) needs the bottom
rows of CTUs (r - 1, c) and (r - 1, c + 1) where they lie in the picture and in the same
tile. For pictures three or more CTUs wide these are drained by then. For a picture one
CTU wide, and for column 0 of a picture two CTUs wide, the request also waits until the
other bank is empty, which holds the CTU before (section 6.6). After the last CTU of a
picture the CTU address returns to 0, and the next picture's first windows need no drain.

For pictures three or more CTUs wide, the request for CTU k + 2 leaves when CTU k has
drained, about one CTU ahead of its use. For narrow pictures the stream waits for a drain
and a fill at CTU starts (section 13). Because the fabric answers requests in order, it
never waits on a drain that has not been sent.

Drains come before requests at the outgoing FIFO, and requests before flush markers.
Among streams the lowest number goes first, and a stream's older bank drains first. A drain
packet is a header and the bottom row of the finished CTU, 8 luma, 4 Cb and 4 Cr words for
a CTU of 64 and half as many for a CTU of 32, read from above words 0 to 7, 16 to 19 and
24 to 27 (CTU 32: 0 to 3, 16 and 17, 24 and 25). The fill and drain engine reads them
from the above SRAMs in free cycles. Read data returns two cycles after an accepted read,
and reads are issued only while the outgoing FIFO has room for their data.

6.4 Clock crossing
------------------

Both directions cross between the clocks in asynchronous FIFOs of eight words, each 64
data bits, the last flag and a marker flag, with Gray-coded pointers and two-flop
synchronizers. The marker flag carries the flush and done markers of section 6.5, which
never appear on the ports. The FIFOs and the fabric-side framing sit at the north edge
beside the ``swi_`` and ``swo_`` pins. The fabric side raises ``swi_ready`` only while at
most four words of the incoming FIFO are used, which covers the words already in flight.

The two sides are joined by a link of two request signals, each through a synchronizer.
The core side raises its request after its own reset, and after it learns that the
fabric side was reset. The fabric side, seeing the request, acts as follows at one of its
own edges:

* It lowers ``swi_ready``.
* It marks the unanswered fills of every stream as stale (section 6.5).
* It ends an outgoing packet in progress with a word that carries ``swo_last`` and
  ``swo_abort``, once the word on the port is taken.
* It drops the rest of an incoming packet up to ``swi_last``.

It then clears its FIFO pointers for 4 cycles and confirms. The core side clears its own
pointers for 8 cycles after the confirmation and withdraws its request, and both sides
run again. ``swi_ready`` comes only from ``fab_clk`` flops and the raw fabric reset, so a
word is never taken on one side of the port and missed on the other. The link clears
the FIFO pointers while neither side pushes or pops. The Gray pointers cross to the other
side and have no reset of their own, so a reset of one side never moves a pointer that
the other side reads. Each binary write pointer is also cleared by the reset of its own
domain, because the mapped logic of its lowest bit keeps an unknown through the link
clear in four-state simulation. No word is pushed between that reset and the link clear,
so the reset cannot be seen at the other side or at a port.

A drain done crosses to the core side as a two-bit Gray count, which only the link
clears. Its binary copy on the fabric side is also cleared by the fabric reset, for the
same reason as the write pointers. Drain packets complete in the order in which they were
written, so the core side keeps the stream and bank of up to two drains in flight and
names each as its count arrives.

6.5 Stale fills
---------------

The fabric side keeps, for each stream, the banks of the fill requests that the fabric has
accepted on ``swo_`` and not yet answered on ``swi_``, and the CTU size of those requests.
A stream has at most one such request for each bank, so its unanswered count is the number
of these banks, 0 to 2. A request word still waiting on ``swo_`` when the core side is lost
is counted too, because it must still be taken. These are ``fab_clk`` flops that only a
fabric reset clears. A fill packet answers the request of its bank when its last word is
taken, if that request is unanswered, the header's CTU size is the request's and the packet
has the right length. Any other fill answers nothing, because the core side drops it
(section 6.2) and the request is still owed. An extra fill for a bank whose request was
already answered therefore leaves the count of the stream unchanged.

At a core reset the fabric side sets the stale count (2 bits) of every stream to its
unanswered count. At a disable the core side writes a flush marker for the stream into the
outgoing FIFO, and the fabric side sets that stream's stale count when it takes the marker.
Every fill packet of a stream with a stale count is dropped whole, up to ``swi_last``. The
stale count falls by one with the unanswered count whenever a fill answers a request of
the stream. When a disabled stream's stale count has reached zero, the fabric side
returns a done marker through the incoming FIFO. The stale counts also cross to the core
side through synchronizers, and an enable of the stream waits until its done marker has
returned and its stale count is zero.

A fill header that the window does not accept (section 6.2) makes the core side drop the
packet up to ``swi_last``, and sets the stream's unexpected-fill error bit if the stream
is enabled. A fill packet of the wrong length is dropped as well and sets the same bit,
whether it is short, the header alone or long. The words that it wrote before its end are
overwritten by the next fill, and its bank goes back to requested. The bank is completed
only by the fill of the right length that answers its request.

6.6 Decoding order and tiles
----------------------------

In a picture with more than one tile column the CTUs are decoded tile by tile, each tile in
raster order, so the CTU that follows another in decoding order is not always the next in
raster order. The decoder knows each stream's order and states it in CTU order packets
(IPR Interface, section 2.4). A packet comes before the start command of a CTU and names
the CTU that follows it. Without a packet the block takes the raster successor, so
pictures with one tile column need no packets. In Main profile every tile column is at
least 256 luma samples wide, so a tile is at least 4 CTUs of 64 or 8 CTUs of 32 wide.

Each stream keeps two order entries and two flags in the window state. A packet fills the
order entry. A CTU start command of an enabled stream, taken in the decode register, moves
the order entry into the next entry, empties the order entry and sets the start flag. An
enable sets the start flag with an empty next entry, as for a CTU before CTU 0 whose
successor is CTU 0. A new request is written only while the start flag is set, to the
next entry's address if a packet filled it and otherwise to the raster successor of the
stream's last request, and it clears the flag. A start command of the stream waits in the
decode register while the flag is set. A packet never waits, because the request that it
belongs to is formed from the next entry only after the following start command. A
disable, an enable and a core reset empty both entries. A fabric reset changes neither
entry nor the flag.

The window of CTU (r, c) reads the rows of CTUs (r - 1, c) and (r - 1, c + 1) only where the
unit commands mark them available, and the parser marks every sample in another tile
unavailable. A request waits for the drain of the CTU before it in decoding order when
that CTU's address is (r - 1, c), or (r - 1, c + 1) with c + 1 inside the picture. Every
older CTU has drained once the bank is empty. The request unit tests this from the
difference d of the new address and the last one, modulo 2^16, for a picture W CTUs wide.
It waits when d = W, or d = W - 1 except at an odd address in a picture two CTUs wide. For
every legal order this is the rule by address, except in a picture of a single CTU,
where d = 0 = W - 1 makes every request wait for the drain before it. Otherwise d = W - 1
in a picture one CTU wide, or at column W - 1 of a wider one, arises only from a wrong
order packet. The wait that it adds ends when the CTU before has drained, and that CTU is
always already decoded.

The cases of tile-scan order in Main profile are given in the following table.

===========================================  ===========================  ==================
Next CTU                                     Rows that its window reads   The request waits
                                                                          for
===========================================  ===========================  ==================
In the first row of a tile                   None. The CTUs above lie in  The bank only
                                             the tile row above
Below another CTU, not in the last column    Above and above-right        The bank only
of its tile
Below another CTU, in the last column of     Above. Above-right lies in   The bank only
its tile                                     the next tile and may not
                                             be decoded
===========================================  ===========================  ==================

In a tile 4 or more CTUs wide the CTU before is the left neighbor, or at the first column
the last CTU of the row above, which lies two or more columns to the right. It is never
the above or above-right CTU, so in tile-scan order no request waits for the CTU before.
That wait remains for pictures one or two CTUs wide, which have one tile column (section
6.3). A row in another tile is neither read nor awaited. The fabric fills such a half from
whatever it holds and must not wait for its drain (IPR Interface, section 5.1). The left
store needs no change. Along a row of a tile the CTU before is the left neighbor, and at a
tile's first column the left CTU lies in another tile and is not read.

A fabric reset turns each requested or filling bank into lost (code 7). A lost request is
sent again before any new request of its stream, oldest first, with the bank's own address
and without a wait. Any drain that it waited for was complete before it was first sent,
and a fabric reset does not undo a drain. No request is written during a fabric reset and
its link handshake, so a start command that waits for its stream's request holds
``cmd_ready`` low until the link runs again (section 7.3).

The outcome of a faulty order is given in the following table. In none of these cases
does a port or the window order stop.

=========================================  ====================================================
Fault                                      Outcome
=========================================  ====================================================
``next_address`` outside the picture       Packet dropped, packet error bit set, the order
                                           entry emptied, so the raster successor is requested
Two packets before one CTU start command   The later one is kept, packet error bit set
Packet for a disabled stream               Dropped, disabled-stream command bit set
Wrong address inside the picture           Not detected. That CTU's window is requested and
                                           filled, and the CTU that starts in it is predicted
                                           from it. Every later window is the raster
                                           successor of the one before, up to the next packet,
                                           and none of these CTUs is bit-exact
Packet missing where it is needed          Not detected. The raster successor is requested,
                                           with the outcome of a wrong address. At the end of
                                           a tile row in tiles T CTUs wide, up to T CTUs are
                                           predicted from wrong windows
Packet sent after its own start command    Not detected. It is kept for the next start
                                           command. The CTU that it belongs to gets the
                                           raster successor, and each later window is one CTU
                                           behind its true place up to the next packet
CTU end flag missing                       The CTU is closed while the next start command
                                           waits (section 4.1), and decoding goes on
=========================================  ====================================================

The status reports the address of the active bank's window as ``ctu_address``, so it
shows the wrong windows of these cases. A decoder can limit the damage of a lost packet to
one CTU by sending a packet for every CTU of a tiled picture.

The window state of each stream is given in the following table. It lives in
``ipr_window``, whose request unit is shared by the streams.

==========================  ==============  =======================================================
State                       Bits            Content
==========================  ==============  =======================================================
``order_address``           16 x 16         ``next_address`` of the packet kept for the next start
``order_given``             16 x 1          The order entry holds a packet
``next_address_n``          16 x 16         Address for the pending request, moved from the order
                                            entry by a start command
``next_given``              16 x 1          The next entry holds a packet
``start_seen``              16 x 1          The start flag. A start command has been taken whose
                                            successor is not yet requested
``previous_wait``           16 x 1          The pending request was found to wait for the CTU
                                            before
``bank_address_n``          16 x 2 x 16     CTU address of each bank, set at its request and kept
                                            after its drain. It replaces the current address, and
                                            the last request's bank gives the raster successor
``last_n``                  16 x 16         Last CTU address of the picture, as before
Bank state code 7           None            Lost at a fabric reset, to be requested again
==========================  ==============  =======================================================

The three tables marked ``_n`` hold their addresses inverted, because the kit's flops have
only a QN output. They are read by stream through one-hot AND-OR selects, which then take
the flop outputs without an inverter per bit.

The request unit takes one stream at a time in three register stages. The first picks
the packet (drains first, then requests with lost requests ahead of new ones, lowest
stream first). The second reads the stream's addresses and forms the new address. The
third subtracts the last address and compares the difference with W and W - 1. A new
request that must wait is not sent but sets ``previous_wait``, and the stream is not
picked again until the other bank is empty. ``ipr_sched`` decodes type 3, passes the
packet and each start command of an enabled stream to ``ipr_window``, and holds a start
command in the decode register while the start flag is set.

Only a request writes a bank's address. An enable leaves both addresses as they are, and
the first request after it is the only new request to bank 0 while no CTU of the stream
has started. The second stage gives that request CTU 0 without reading bank 1, and the
third stage finds bank 1 empty, so the request never waits.

7. Resets
=========

7.1 General rules
-----------------

``core_rst_n`` and ``fab_rst_n`` are active low. Each pin drives only the two flops of
``ipr_reset_sync`` in its own domain. The pin clears the first stage and sets the second
without a clock, so the synchronized reset is asserted as soon as the pin falls. It is
released at the second edge of the domain's clock after the pin rises, or at the third
when the pin rises within the resolution window of an edge. The second stage alone drives
the reset of every unit in its domain, so all units of a domain leave reset at the same
edge.

No port accepts a transfer while the logic behind it is in reset. The ready or valid
output of each port is the AND of a flop of its own domain, which the synchronized reset
clears, and of the synchronized reset itself. The reset term holds the output low from the
fall of the pin, before any edge has cleared the flop, and the flop holds it low after the
release until the logic behind the port runs. The pin reaches a port output only
through the asynchronous set of the second stage, never through a data input, so no
timed path runs from a reset pin to a port. ``swi_ready`` and ``swo_valid`` also follow
the link of section 6.4, which keeps the core side's reset away from the ``fab_clk``
ports. The port outputs during each reset are given in the following table.

===============  ==================================  =====================================
Output           During a core reset                 During a fabric reset
===============  ==================================  =====================================
``cmd_ready``    Low                                 Unchanged, but a waiting CTU start
                                                     command holds it low (section 7.3)
``res_ready``    Low                                 Unchanged
``rec_valid``    Low                                 Unchanged
``swi_ready``    Low from the fabric edge that sees  Low
                 the core side's request, until the
                 link runs again
``swo_valid``    As in normal operation through the  Low
                 second ``fab_clk`` edge after the
                 core side's request rises (the
                 third within the resolution
                 window), while the request passes
                 the fabric side's synchronizer.
                 The request rises at the first
                 ``core_clk`` edge of the reset.
                 Then the word on the port until
                 taken, the abort word of a packet
                 in progress, and low
===============  ==================================  =====================================

After a core reset, ``cmd_ready`` and ``res_ready`` rise one edge after the synchronizer
releases the domain, and ``swi_ready`` and ``swo_valid`` return once the link runs again.
The edges at which each output returns are given in the IPR Interface, section 7.

The neighbors on the ``cmd_``, ``res_`` and ``rec_`` ports must be reset with
``core_rst_n``, and the fabric's side of the line-swap ports with ``fab_rst_n``. A word in
transfer on those ports when a reset asserts may be taken by one side and not the other,
and only a reset of both sides keeps the framing.

Every functional flop has a synchronous reset or none. A register has a reset when it
holds a valid bit, a state, a pointer, a count, a credit, a ready, a sticky error or the
configuration, or when its value after reset could be taken at a port, reported in a
status field or used by a control decision before it is written. Data registers that are
written before they are read have no reset. The kit's flops have no reset pin, so
synthesis builds each synchronous reset or clear as a gate of its own, apart from the
next-state logic, and the reset then also clears the flop in a four-state simulation. A
gated flop with a reset sits behind a gate that is forced open while its domain is in
reset (section 8), so the synchronous reset reaches every flop that has one.

The registers with a reset are given in the following table. Each is cleared to zero,
except ``active_bank``, ``expect_first`` and ``fab_need``, which are set, and the two
``link_state`` registers, which start in the state that asks for the link (section 6.4).
The row of scheduler windows covers ``ipr_window``, which the scheduler contains.

=======================  ===========================================================  ======
Unit                     Registers with a reset                                       Bits
=======================  ===========================================================  ======
Stream scheduler         Command port and decode (``cmd_ready_q``, ``pin_valid``,     486
                         ``dec_valid``, ``start_held``), stream enables
                         (``enabled``), geometry (``ctu64``, ``width_m1``,
                         ``height_m1``), queue pointers and counts (``queue_read``,
                         ``queue_write``, ``queue_count``), scoreboard (``busy``),
                         sticky errors (``errors``), issue and status valid bits
                         (``iss_valid_q``, ``st_valid_q``)
Scheduler windows        Bank states (``bank_state``), ``active_bank``,               243
                         ``started``, ``ctu_open``, ``order_given``,
                         ``next_given``, ``start_seen``, ``previous_wait``,
                         ``flush_state``, request unit valid bits (``stage_valid``,
                         ``check_valid``, ``packet_valid``)
Neighbor memory          Unit queue (``pending_valid``, ``active_valid``,             13
                         ``active_started``), read and forward valid bits
                         (``rd_valid``, ``rd_done``, ``rd_drain``, ``fw_valid``,
                         ``fw_done``, ``drain_rdata_valid``)
Reference builder        Slot counts (``unit_count``, ``long_count``,                 19
                         ``fu_ready``), unit queue (``queue_write``,
                         ``queue_read``, ``collect_read``, ``done_count``), RB1 and
                         RB2 (``r1_valid``, ``r2_valid``, ``r1_age``, ``step``)
Predictor                ``ps_valid``, ``pi_valid``, ``pb_valid``                     3
Reconstruction           Residual port and FIFO (``port_valid``, ``expect_first``,    97
                         ``write_ptr``, ``ready_q``, ``claim_zero``,
                         ``claim_skip``, ``claim_ptr``, ``unclaimed``,
                         ``res_ok_q``, ``read_zero``, ``read_drop``), output slots
                         and credit (``hold_valid``, ``gap_done``, ``used``,
                         ``credit_q``, ``st_ready_q``), write-back valid bits
                         (``out_above_valid``, ``out_even_valid``,
                         ``out_odd_valid``), ``rerr_valid``, and the valid bits,
                         pointers and counts of the three ``ipr_fifo`` instances
Line swap, core side     Link (``link_state``, ``hold_count``), drain engine          47
                         (``writing_drain``, ``reads_left``, ``pushes_left``,
                         ``read_index``, ``reads_pending``, ``drain_valid_q``),
                         drain answers (``ack_age``, ``ack_write``, ``ack_read``,
                         ``ack_count``), fill engine (``fill_state``,
                         ``word_count``, ``check_wait``, ``fill_valid_q``,
                         ``fill_stale_q``, ``length_error_valid``), binary write
                         pointer of the outgoing FIFO
Line swap, fabric side   Link (``link_state``, ``hold_count``, ``fab_need``,          128
                         ``fab_ack``), output register flags (``out_valid_q``,
                         ``out_last_q``, ``out_abort_q``, ``out_request_q``,
                         ``out_drain_end_q``, ``out_orphan_q``, ``out_open``,
                         ``open_drain``, ``abort_pending``), ``drained_count``,
                         input side (``swi_ready_q``, ``word_valid``, ``in_open``,
                         ``drop_mode``, ``fill_open``, ``fill_words``), stale fills
                         (``awaited``, ``skip``, ``skip_busy``, ``done_pending``),
                         binary write pointer of the incoming FIFO
=======================  ===========================================================  ======

The synchronizers of the link and of the stale-fill flags (19 bits) are not in the table.
``ipr_sync`` clears them at their input, so they read zero after two edges (section 7.5).
The Gray pointers of the FIFOs and the synchronizer of the drain count have no reset, and
the link clears the values that they carry (section 6.4).

Every other register holds data and has no reset. Each is qualified by a register with a
reset (a valid bit, a count or a state) and is written before that register lets it be
used. The value that it holds after reset therefore reaches no status field and no
control decision, and reaches a data output only while that port's valid is low. The data
registers that sit beside control state are given in the following table, with the
registers that qualify them.

=========================  ======================================  ==========================
Content                    Registers                               Qualified by
=========================  ======================================  ==========================
Queued unit commands       ``queue_entry_n``, discard marks        ``queue_count``
                           ``queue_live``
Decoded command            ``dec_data``                            ``dec_valid``
Stream of a waiting start  ``start_held_sid``                      ``start_held``
Issued unit                ``iss_unit_q``                          ``iss_valid_q``
Status reply               ``st_data_q``, ``st_sid_q``             ``st_valid_q``
Window addresses           ``bank_address``, ``last``,             ``enabled``, ``started``,
                           ``order_address``, ``next_address``     ``order_given``,
                           (section 6.6)                           ``next_given``
Residual error             ``rerr_sid``, ``rerr_early``,           ``rerr_valid``
                           ``rerr_late``
Last write-back of a unit  ``out_last``                            The three write-back
                                                                   valid bits
FIFO storage               Words, head and next registers of       Valid bits and pointers of
                           every FIFO                              the same FIFO
=========================  ======================================  ==========================

7.2 Core reset alone
--------------------

A core reset clears the command queues, the scoreboard, the residual and output FIFOs and
the configuration. Every stream is disabled, every window bank is empty, and all sticky
errors are clear. The fabric side stays out of reset and runs the link of section 6.4. It
aborts an outgoing packet in progress, drops the rest of an incoming one, and marks the
unanswered fills of every stream as stale (section 6.5). Both line-swap FIFOs are emptied
by the link. SRAM contents are kept but are not used before they are written again.

7.3 Fabric reset alone
----------------------

A fabric reset clears the fabric side of the line swap, including the counts of
unanswered fills, and the fabric's side of the ports is reset with it. The core side
learns of the reset through the link. It marks every requested or filling bank lost,
sends those requests again, oldest first with their own addresses (section 6.6), and sends
every drain that was not complete again (section 6.2). A fill word already taken by the core side is still written,
but it no longer completes the fill. Units in the pipeline, the queues and the
configuration are not affected. A stream whose next CTU waits for its window stalls IS
until the window is filled again. No request is written until the link runs again, so a
CTU start command that waits in the decode register for its stream's request (section
6.6) holds ``cmd_ready`` low for every stream until then.

7.4 Both resets
---------------

When both resets overlap, the results of sections 7.2 and 7.3 apply together. The resets
can be released in either order. Each side holds its part of the link from its own reset
until the other side answers, so no window is requested before both sides run.

7.5 Minimum reset length
------------------------

At the rated frequencies each reset must be held low for at least 16 ``fab_clk`` cycles
(26.7 ns), which is more than 31 ``core_clk`` cycles (section 8). The same length applies
to both resets, alone and together. What each reset must clear within its own domain is
given in the following table.

==========================================================  ==============  ================
Step                                                        Edges           Time (ns)
==========================================================  ==============  ================
Reset synchronizer output and port outputs low              None            0
Registers with a reset cleared, behind gates held open      1               0.8 core,
                                                                            1.7 fabric
Data synchronizers read zero, cleared at their input        2               1.7 core,
                                                                            3.3 fabric
==========================================================  ==============  ================

A gate's latch takes the forced enable while the clock is low, so the first rising edge
after the reset asserts already reaches the flops behind it.

The longest of these is 3.3 ns in the fabric domain. The link between the sides needs no
reset length. The core side holds its request, and the fabric side its own, from its reset
until the other side has answered, so the handshake completes after the release however
short the reset was. Its clear phases of 4 ``fab_clk`` and 8 ``core_clk`` cycles are longer
than a two-flop synchronizer, so every FIFO pointer and its synchronized copy agree before
either side runs, from any start state. The minimum length of 26.7 ns is eight times the
3.3 ns needed, and it brings every register of section 7.1 that has a reset to its reset
value from a random start state.

8. Clocks
=========

The block has two clocks, asynchronous to each other in every mode. Their timing is
given in the following table.

=============  ==============  ==============  ==================  ================
Clock          Period, func    Period, shift   Setup uncertainty   Hold uncertainty
=============  ==============  ==============  ==================  ================
``core_clk``   841.75 ps       10 ns           25 ps               10 ps
``fab_clk``    1666.7 ps       10 ns           50 ps               10 ps
=============  ==============  ==============  ==================  ================

``core_clk`` is 8 times the 148.5 MHz pixel clock. ``fab_clk`` serves only the line-swap
ports and the fabric side of the FIFOs. The function holds at any frequency of either
clock up to its rated one, in any ratio. Each reset is then held for at least 16 cycles of
the slower clock.

Clock gating is used throughout, and every gate is an ``ICGx1_ASAP7_75t_L``. The RTL
places gates through ``ipr_clock_gate`` where a register needs one of its own, as for the
fetch plan and the read registers. The enable of such a gate is forced on while its domain
is in reset. Synthesis gates every other register of eight bits or more that has an
enable and no reset, so no reset waits on a closed gate. The test enable of every gate is
``scan_en``, so every gate is open in shift. Synthesis ties it low, and it is joined to
``scan_en`` when the scan flops are inserted.

Signals that cross between the clocks pass through ``ipr_sync`` (two flops) or the
asynchronous FIFOs. The reset pins pass through ``ipr_reset_sync``.

8.1 Clock trees
---------------

Synthesis gives each enable one clock gate, and a gate can serve up to 570 flops spread
over 60 um or more. The tree builder balanced such branches against the ungated registers
only to within about 137 ps (run T1). The trees are therefore built in two levels. After
placement the sinks of every gate are clustered by place into leaves of about 16 flops
(20 in run F1), and each leaf gets its own driver beside its loads: the gate itself,
resized to ``ICGx4``, for the first leaf and an ``ICGx4`` clone with the same enable for
the others. The ungated registers of each
clock get ``BUFx4`` leaf drivers in the same way, and each SRAM clock pin, which loads as
much as fifty flops, gets a ``BUFx12`` 2 um from its pin. The tree builder then builds a
``BUFx12`` tree from each clock port over the leaf drivers alone. Clock wires use M4 to M7,
and the tree is sized with the resistance of M5, since the platform's estimate for clock
wires is higher than that of any routing layer.

The tree roots are given in the following table (run F1). Each clock gate of synthesis
stays the first leaf of its own registers, and its clones share its enable.

=============  ===============  ==========  ===============  ==========
Clock          Leaf drivers     Levels      Dummy loads      Buffer
=============  ===============  ==========  ===============  ==========
``core_clk``   649              5           45               ``BUFx12``
``fab_clk``    49               2           3                ``BUFx12``
=============  ===============  ==========  ===============  ==========

With global-route parasitics at SS the ``core_clk`` sinks are reached 227 to 328 ps after
the port and the ``fab_clk`` sinks 117 to 173 ps after it (run F1). The drivers of a leaf
differ in their own delay with the size of their leaf, and the tree balances only their
inputs, so this spread is wider than the 69 ps of the first trial on the older placement.
Hold repair after the tree added 7,244 buffers, of which 5,285 drive a scan input, because
a chain link from one flop's output to the next flop's scan input has no logic.

9. Scan
=======

Full scan replaces every functional flop with a scan flop (``SDFH`` cells). The two flops
of each ``ipr_reset_sync`` have asynchronous set and reset and are not scanned.
``scan_mode`` bypasses them, so each domain's reset comes straight from its pin in test.
The port gates of section 7.1 are not bypassed and still wait for the second stage, which
keeps the reset pins off every path to a port in shift. After a core reset in test mode the
readys therefore rise with the second stage, one edge before they do in function mode.
The chains are given in the following table.

=============  ==========  ===================  ===================
Chains         Clock       Flops in a chain     Ports
=============  ==========  ===================  ===================
0 to 17        core_clk    At most 740          ``scan_in[17:0]``,
                                                ``scan_out[17:0]``
18 and 19      fab_clk     At most 740          ``scan_in[19:18]``,
                                                ``scan_out[19:18]``
=============  ==========  ===================  ===================

The scan ports are declared in the RTL. The chains are stitched after placement, in
placement order within each clock domain, and each chain is ordered again after the clock
tree so that it visits its flops leaf driver by leaf driver. Most scan hops then join two
flops on one leaf and need no hold buffer. In shift both clock ports run at 100 MHz from
the tester, and ``scan_en`` and ``scan_mode`` are 1. ``scan_mode`` is static in every
mode. A chain of 740 flops shifts in 7.4 us. The tile-scan order registers brought the
core flops to about 12,750, more than eighteen chains of 700 hold. The line swap holds 846 flops on ``fab_clk``, so it
takes two chains, and the core flops fill eighteen.

10. Floorplan and power grid
============================

10.1 Outline and regions
------------------------

The core is a rectangle 1.6 times as wide as it is tall, about 212 um by 133 um at a
starting utilization of 46% (section 11.7). The data flow runs from the west ports through
the memories and the predictor to the east port. The regions are given in the following
table.

==================================  =====================================================
Region                              Content
==================================  =====================================================
North band, west and centre,        The six SRAMs flush with the north core edge in three
about 42 um tall                    pairs (even above banks, left stores, odd above
                                    banks). One SRAM of each pair is mirrored, so both
                                    face a shared pin channel of about 8 um
North edge, east of the SRAMs       ``fab_clk``, ``fab_rst_n``, ``swi_`` and ``swo_``
                                    pins, asynchronous FIFOs, fill and drain engine
West band                           ``cmd_`` pins in the north half and ``res_`` pins in
                                    the south half, input registers, residual FIFO,
                                    command queues and scoreboard
Below the pin channels              Reference builder, with its read registers in the
                                    channels
Centre and east                     Predictor, with the broadcast register as a west to
                                    east spine and four lanes on each side. Placement
                                    density is held below the core average
East band                           Reconstruction, output FIFO, ``rec_`` pins, and the
                                    write-back path back along the north to the channels
South edge                          ``core_clk`` and ``core_rst_n`` pins in the middle,
                                    ``scan_`` pins on either side
==================================  =====================================================

The SRAM pins are on one long side, on M4. Each pair is 16.72 + 8 + 16.72 = 41.4 um wide.
The band starts 20 um from the west core edge, and the three pairs with 6 um between
them end about 156 um from that edge. The line swap takes the north edge east of them.

10.2 Reserved M7 tracks
-----------------------

One third of the M7 tracks is reserved for SoC buses that cross the block. The reserved
tracks are every third track of the platform's M7 grid, counted from the die's left edge,
at x = 0.016 + 0.064 (3k + 2) um. No block shape on M7 (signal, clock, power, pin or fill)
comes within 48 nm of a reserved track's centre line, which is half the minimum width plus
the minimum spacing. The flow places M7 routing blockages over the keep-outs, and the
project's own script checks the final GDS.

10.3 Power grid
---------------

The grid uses the layers given in the following table.

=========  ================================================================================
Layer      Use
=========  ================================================================================
M1, M2     Standard-cell rails
M5, M6     Straps. M5 straps join the SRAMs' M4 supply pins
M7         Via stacks between M6 and M8 only, placed between the keep-outs
M8, M9     Straps, wider over the SRAM band
M9         Power pins
=========  ================================================================================

Between two keep-outs 96 nm of M7 remain, which holds one column of cuts, so the via
stacks are placed densely. Static IR drop is held to 3% on each rail at the workload's
power, with each SRAM at 3 mW. The grid is fed over the 16 um footprint of bumps at a
50 um pitch for each rail, with a bump row over the SRAM band. The SRAM band draws about
3.5 W/mm². Scaled from a drop of 2.7% at 1.6 W/mm², its drop would be near 5% without
those measures. The grid is analysed on the first floorplan, and the SRAM pairs are spread if
the drop still exceeds 3%.

11. Derived sizes and margins
=============================

11.1 Sustained rate and lanes
-----------------------------

Sixteen streams of 4Kp30 4:2:0 need

    3840 x 2160 x 1.5 x 30 x 16 / 1.188e9 = 5.03 samples a cycle.

The block must sustain at least 5.1 samples a cycle on the sustained workload, which is
0.6375 of the 8 samples that eight lanes give in every PS cycle. PS must therefore carry
intra beats in at least 64% of cycles.

``LANES`` is fixed at 8. A 4x4 unit has 16 samples, and a beat never mixes two units
because the broadcast register holds one unit. At 6 lanes a 4x4 unit takes 3 cycles, 18
lane-cycles, and at 7 lanes also 3 cycles, 21 lane-cycles, against a limit of 16. Only 8
lanes give 2 cycles and 16 lane-cycles. The placed cell count is recorded at each trial
placement but does not select fewer lanes.

11.2 Peak 4x4 rate
------------------

With 16 streams in turn, the block must accept one 4x4 unit every 2 cycles, its two beats
in consecutive PS cycles. A stream's next 4x4 unit then comes 32 cycles after its last
one, which hides the loop of 10 or 11 cycles (section 12).

The neighbor memory reads the above SRAM and both left stores in the same cycle. A 4x4
unit's fetch therefore takes one cycle, or two with an above-right word at x0 = 4 mod 8,
and a fetch cycle lost to a write-back on one SRAM fits in the 2 cycles that the peak
rate allows.

11.3 Stage budget
-----------------

The logic in one ``core_clk`` stage at SS is derived in the following table.

================================================================  ============
Item                                                              ps
================================================================  ============
Period                                                            841.75
Setup uncertainty                                                 -25
Clock skew                                                        -30
Setup of the capturing scan flop                                  -28
5% OCV on the unshared clock paths, about 100 ps each             -10
Clock to output of the launching scan flop                        -80
5% OCV on clock to output and logic                               -36
Logic                                                             633
================================================================  ============

The budget is 630 ps of library delay in a stage. The 64-sample DC sum is about 850 ps as
one adder tree at SS, so RB2 adds 16 samples a cycle in carry-save form and PS resolves
the sum beside the select. Each lane keeps its select position in registers that advance
by a shared delta, so PS holds only a six-level select and the choice of operands.

PS and RB1 start from register copies that shorten the wires of a wide fan-out. Each
lane holds its even and odd select indices four times, once for each pair of sample bits,
so that every copy drives a quarter of the select legs and is placed beside them. In RB1
the substitution scan reads its own copy of the availability bits, apart from the head
register bits that select the samples of each group. Synthesis merges equal registers,
so every copy and the head register carry the keep attribute.

11.4 SRAM read path
-------------------

The read path from the SRAM clock to a read register is given in the following table. The
SRAM model has only a typical view, so its access time carries a 10% derate.

================================================================  ============
Item                                                              ps
================================================================  ============
Period                                                            841.75
Setup uncertainty and clock skew                                  -55
Access, 218 ps with 10% derate                                    -240
Wire from the macro pins to the read registers in the channel     -60
One level of bank mux                                             -40
Setup of the read register                                        -28
Slack                                                             419
================================================================  ============

The macro's input setup and hold times are 50 ps. The setup side fits in the same way from
the RA flops. The hold side needs hold buffers at the SRAM inputs, which are counted in
the placed size.

11.5 FIFO depths
----------------

The FIFO depths and what sets them are given in the following table.

=====================  ==========  =========================================================
FIFO                   Depth       What sets it
=====================  ==========  =========================================================
Residual               20 beats    IS must see a 4x4 unit 6 or 7 cycles before its first
                                   beat reaches PS, and each beat stays until RC, 2
                                   cycles after PS. With the port register and the
                                   stream queue, about 11 beats are held at one beat a
                                   cycle. The rest absorbs gaps in ``res_valid``
Output                 8 slots     The slot round trip from PS through PI and RC into
                                   the FIFO, out on the ``rec_`` port and back to PS is 4
                                   cycles. The other 4 slots keep PS running through
                                   short pauses of ``rec_ready`` and status replies
Line swap, each way    8 words     The pointer round trip through two synchronizers is
                                   about 6 ``fab_clk`` cycles, so a packet streams at one
                                   word each ``fab_clk`` cycle
=====================  ==========  =========================================================

11.6 Line-swap bandwidth
------------------------

At 16 streams of 4Kp30 with CTU 64 (60 by 34 CTUs), the block finishes 979,200 CTUs a
second. Each CTU takes a fill packet of 33 words on ``swi_``, and a request of one word
and a drain packet of 17 words on ``swo_``. That is 5.4% of the ``swi_`` cycles and 2.9%
of the ``swo_`` cycles. With CTU 32 (120 by 68 CTUs) these become 11% and 6.5%. Fill
writes reach each above SRAM at most about 16 million times a second, far below its free
cycles.

A stream's CTU at the sustained rate with 16 streams active lasts 16.2 us for CTU 64 and
4.1 us for CTU 32. A fill requested when the previous bank drains must arrive within
about that time, or the stream's CTU start stalls IS.

11.7 Size and outline
---------------------

The cell estimate for 8 lanes is given in the following table.

=============================================================  ========  ========
Item                                                           Cells     Flops
=============================================================  ========  ========
Scheduler (16 x 2 x 64-bit queues, scoreboard, packets)        6,000     2,400
Reference builder (129-sample array, 66-sample broadcast       12,000    2,600
register, filters, substitution)
Predictor (16 selection trees x 8 bit, 8 interpolators)        20,000    1,200
Reconstruction (residual FIFO, edge filters, clip, edge        4,500     2,400
capture, output FIFO)
Neighbor memory, line swap, clock gates, resets                7,000     1,600
Synthesized total                                              49,500    10,200
Hold buffers at SRAM inputs and scan paths, clock tree,        5,000
repair
Placed total                                                   54,500
=============================================================  ========  ========

Scan flops take about 0.36 um² each and other cells about 0.10 um², so the standard cells
take 3,672 + 3,930 = 7,602 um², or 8,742 um² with 15% growth in layout. The six SRAMs add
6 x 702 = 4,213 um², so the placed area is about 12,960 um². At 46% the core is about
28,160 um², a rectangle of 212 x 133 um. The outline is recomputed from the first
placement and fixed at RTL freeze.

12. Reconstruct-to-predict loop
===============================

The loop runs from a unit's first neighbor read until its edge samples are readable by
the same stream's next unit of the same component, without contention. A unit of size N
with its first read (RA) in cycle t, W fetch cycles and S cycles in RB2 passes the stages
as follows, with B = N x N / 8 beats:

* RA in cycles t to t + W - 1, RD of its last word in t + W, WC in t + W + 1.
* RB1 in t + W + 2, RB2 in t + W + 3 to t + W + 2 + S, RB3 in t + W + 3 + S.
* B beats in PS from t + W + 4 + S, the last beat in RC in t + W + S + B + 5.
* The last words written in WB in t + W + S + B + 6. The scoreboard frees the entry in the
  same cycle, and the next unit issues then (IS).
* The next unit reads in t + W + S + B + 7, after the write, because the neighbor memory
  takes an issued unit straight into RA when no other unit is fetching.

The loop is therefore W + S + B + 7 cycles. A 4x4 unit skips RB2, so S is 0 and its loop
is W + B + 7. The last beat's words are written in one WB cycle
(section 3.3). W is the largest number of words that one SRAM must give. The above
SRAM gives N/8 words (at least one), doubled with above-right samples, and each left store
gives half of the N/4 groups, doubled with below-left samples. A 4x4 unit reads a second
above word only at x0 = 4 mod 8, because at x0 = 0 mod 8 its above-right samples are in
the same word.

RB2 smooths and sums one chunk a cycle. S is 1 for every unit except a smoothed luma unit
(2, 3 and 4 for 8x8, 16x16 and 32x32) and a DC unit of 16x16 or 32x32 (2 and 4). A 32x32
unit with strong smoothing enabled waits 2 more cycles in RB1 for its strong decision.
The loop for every size is given in the following table.

======  =======  ============  ============  =====================
Size    Beats    W             S             Loop (cycles)
======  =======  ============  ============  =====================
4x4     2        1 or 2        None          10 or 11
8x8     8        1 or 2        1 or 2        17 to 19
16x16   32       2 to 4        1 to 3        42 to 46
32x32   128      4 to 8        1 to 4        140 to 147, 149 with
                                             strong smoothing
======  =======  ============  ============  =====================

Chroma units of 4x4 to 16x16 have the loop of the same size. The 4x4 loop binds, with a
bound of 13 cycles, which leaves two cycles to spare for timing repair inside the loop. A
larger unit's bottom row comes in its last beat, so its loop is set by its beat count and
no pipelining could shorten it.

The bench measures the loop at the ports as the interval between the first output beats
of two dependent 4x4 units of one stream, with ``rec_ready`` high and no other unit in
flight. The path from a unit's last read to the output port is fixed, so the interval
equals the first unit's loop when both units have the same W, and otherwise the first
unit's loop plus the second unit's W less the first's.

13. Limitations
===============

In a picture one CTU wide every CTU start, and in a picture two CTUs wide every start of a
CTU row, waits for the drain of the previous CTU and the fill of its own window
(section 6.3). Because IS takes units in residual order, that wait stalls every stream.
Tile columns in Main profile are at least 4 CTUs wide and never cause this wait.

Order packets are taken as given. A wrong, missing or late one leaves the windows in order
but gives output that is not bit-exact up to the next packet (section 6.6).

The rates of section 11 hold only when the residual source keeps the order of
section 4.3.

14. Figures of the design as built
==================================

The figures that the RTL settles are given in the following table. The planned column
holds the values derived before the RTL was written, and the column on the right those of
the RTL, which the sections above use. A figure still to be measured names the step that
gives it.

=====================================================  ====================  ====================
Figure                                                 Planned               As built
=====================================================  ====================  ====================
Stages from IS to WB                                   10                    10 for a 4x4 unit,
                                                                             11 with RB2, and FP
                                                                             while it waits
Fetch cycles of a unit                                 Words of the busiest  Words of the busiest
                                                       SRAM                  SRAM
Stage of the DC and horizontal and vertical edge       RC                    PS and PI
filters
Stage that resolves the DC sum                         RB3                   PS
RB2 cycles of a unit                                   1                     None for 4x4, 1
                                                                             to 4 otherwise
Cycles from a beat's PS to its RC                      2                     2
Cycles from the last write-back to the next unit's     1                     1
read
Loop, 4x4, fewest words (cycles)                       10                    10
Loop, 4x4, most words (cycles)                         11                    11
Residual FIFO depth (beats)                            About 20              20
Output slots                                           About 14              8, the FIFO head
                                                                             drives ``rec_``
Write-back ports                                       One for each SRAM     One for each SRAM
Units held in the neighbor memory                      None                  2
Units held in the reference builder                    None                  3
Line-swap FIFO depth, each way (words)                 8                     8 of 66 bits
Read registers                                         3, one for each SRAM  4, one for each
                                                       pair                  above pair and each
                                                                             left store
Drain read latency (cycles)                            2                     2
Synchronizer stages                                    2                     2
Reset synchronizer release (edges)                     2                     2
Link clear phases (cycles)                             None                  4 ``fab_clk``,
                                                                             8 ``core_clk``
Stale-fill count for each stream (bits)                None                  3
Flops on ``fab_clk``                                   At most 700           846 in the line
                                                                             swap RTL
Flops on ``core_clk``                                  About 9,450           About 11,520 (run P5)
Core outline                                           212 x 133 um          224.64 x 140.40 um
                                                                             (run P4)
Placed standard cells                                  About 54,500          75,797 (run P5)
=====================================================  ====================  ====================

14.1 Size and lane count
------------------------

The lane count is fixed at 8. At 6 or 7 lanes a 4x4 unit of 16 samples takes 3 cycles in
PS, since a beat never mixes two units, so the peak figure would be 18 or 21 lane-cycles
against the limit of 16. Only 8 lanes meet it, so 6 and 7 lanes were not built and no
counts exist for them.

At 8 lanes the first synthesis gave 99,412 cells and the first placement 103,723 (run P1).
After the area work the placement holds 75,797 cells (run P5), below the specification's
ceiling of 100,000 and 39% above the plan's 54,500. The placed counts by unit are given in
the following table.

=====================  ==============  ==============
Unit                   Plan (cells)    Run P5 (cells)
=====================  ==============  ==============
Reference builder      12,000          22,674
Predictor              20,000          20,690
Scheduler              6,000           13,800
Reconstruction         4,500           9,457
Line swap and memory   7,000           8,083
Top level and taps     5,000           5,662
Total                  54,500          75,797
=====================  ==============  ==============

The plan's figures for the scheduler and the reconstruction cannot hold at the stated
depths. The 32 command queue entries need 1,815 flops with a read multiplexer of about
two cells per bit, and the residual FIFO of 20 beats and the output slots need about 2,000
flops. The reference builder keeps three copies of the 129-sample array (word collection,
RB1 and RB2) for the fetch-ahead that the 4x4 rate needs.

14.2 Outline
------------

The core is a rectangle 1.6 times as wide as it is tall, sized from the placed standard-cell
area and the six SRAMs at a utilization of 46%. Its sides are whole multiples of 2.16 um,
which is a whole number of rows (0.27 um), sites (0.054 um) and M4 tracks (0.048 um), so
the north core edge stays on the M4 grid that the SRAM pins need. The cell area is the
placed area with taps and repair buffers of the first placement on the sized flow, which
replaced the estimate from synthesis (12,149 um2 plus 1,035 um2 for the scan swap and
taps). The derivation is given in the following table.

=========================================  ============================
Step                                       Value
=========================================  ============================
Standard cells with taps, placed           10,476 um2
SRAMs, 6 x 16.72 x 42.0 um                 4,213 um2
Core area at 46%                           31,933 um2
Core height, sqrt(area / 1.6)              141.27 um
Core height on the 2.16 um step            140.40 um (520 rows)
Core width, 1.6 x height                   224.64 um
Core                                       224.64 x 140.40 um (31,539 um2)
Die, with a 2.16 um margin                 228.96 x 144.72 um
=========================================  ============================

The cell area has since grown to 10,676 um2 (run P5), which places at 47.2%. The outline
is not changed before RTL freeze. Global routing after placement shows no overflow, with
M2 at 39% and M3 at 31% of their capacity (run P4), so no lower utilization has been
needed for the selection network's wiring so far.

The SRAM band starts 19.98 um from the west core edge. Each pair takes 16.72 + 7.992 +
16.72 um with its pin channel, and the pairs stand 6.048 um apart. ``fab_rst_n`` sits
between ``swi_ready`` and ``swo_valid`` in the north pin group.

14.3 RTL freeze
---------------

The RTL is frozen at commit 1dc3bff. Every later change to ``rtl/`` needs a reason from a
report, a review or a failing test, named in its commit. The crossings report of run F1
changed the port gates and the core reset synchronizer after the freeze (section 7.1).
The core synchronizer lost five of its second stages, and no unit gained a register. The figures of the frozen RTL are
given in the following table. They come from the placement of run F2, which placed the
frozen RTL in the outline of section 14.2.

=========================================  ============================
Figure                                     Run F2
=========================================  ============================
Standard cells, placed with taps           75,154
SRAMs                                      6
Standard-cell area, placed                 10,647.5 um2
Utilization of the 224.64 x 140.40 core     47.1%
SLVT share of the cells                    7.5%
Setup slack at SS, placement estimate      -29.9 ps
=========================================  ============================

The outline that 46% gives for this area, by the steps of section 14.2, is given in the
following table. It is the outline that the locked limits take at the freeze, and the flow
settings use it from this commit on.

=========================================  ============================
Step                                       Value
=========================================  ============================
Standard cells with taps, placed           10,647.5 um2
SRAMs                                      4,213.4 um2
Core area at 46%                           32,306 um2
Core height on the 2.16 um step            142.56 um (528 rows)
Core width, 1.6 x height, on the step      228.96 um
Core                                       228.96 x 142.56 um (32,641 um2)
Utilization                                45.5%
Die, with a 2.16 um margin                 233.28 x 146.88 um
=========================================  ============================

No lower utilization is chosen for the selection network's wiring. In run F1, at 47.2%,
global routing ended with no overflow, with 42% of the M2 capacity used, 33% of M3, 27% of
M4 and 5% of M5, and the detailed route's remaining marks lie at clock via stacks, not in
crowded regions.

After the freeze the window state was changed for tile-scan order (IPR Design Review,
sections 2 and 3, R2-2 and T-1 to T-6), in ``ipr_window`` and ``ipr_sched`` only. The
synthesized figures before and after that change are given in the following table. Both
come from the same synthesis script, and the placed figures of run F2 predate the change.

=========================================  ==============  ==============
Figure, synthesis                          Frozen RTL      Tile-scan RTL
=========================================  ==============  ==============
Standard cells                             73,745          78,858
Flops                                      12,395          13,278
Flops in ``ipr_sched`` and ``ipr_window``  3,270           4,153
Clock gates                                176             224
Cells in ``ipr_sched`` and ``ipr_window``  13,483          18,124
Area with the SRAMs                        13,410 um2      14,039 um2
=========================================  ==============  ==============

The change adds 883 flops on ``core_clk``, for which the chains were lengthened from 700
to at most 740 flops (section 9). The added 630 um2, and about 60 um2 more when
the new flops become scan flops, raise the utilization of the frozen core from 45.5% to
about 47.6% at placement.

With the other changes up to release 1.0 the placement started at 48.2% (run R1). The area
was then recovered where it arose, with the function unchanged (runs X4 and P7 to P10).
The scheduler's tables are held inverted and read through one-hot selects (section 6.6),
resets are kept only where section 7.1 states a value, each lane holds its three high
index bits once, synthesis maps for area and leaves setup to placement repair, and unit
ports that the next unit never reads are freed in synthesis. The figures before and after
are given in the following table.

=========================================  ==============  ==============
Figure                                     Run R1          Run P10
=========================================  ==============  ==============
Synthesized cells without the SRAMs        10,197 um2      9,068 um2
Placed cells with taps                     11,530 um2      10,525 um2
Placed cells                               83,816          68,982
Utilization at placement                   48.2%           45.2%
Setup at SS at placement, ideal clocks     -29.2 ps        -5.3 ps
=========================================  ==============  ==============

15. Protocol models
===================

The window protocol and the fetch and write-back pipeline are checked with two Murphi
models, run by ``make model`` with rumur outside CI. The window model is run in three
variants, set by its constants ``TILES`` and ``FAULTS``. The pipeline model and the first
window variant take two streams of one parity, which share one above SRAM. The models and
what they check are given in the following table.

=============  =================================  ==========================================
Model          Checks                             Leaves out
=============  =================================  ==========================================
window         Fill request, fill, drain, abort,  FIFOs of one packet, a fabric that holds
               CTU start, disable marker, each    two requests, a reset as a single step
               reset, enable and disable with an  (the cycles of the reset link of section
               in-order fabric. Every window      6.4 are tested in the bench), pictures
               holds the rows of CTUs (r-1, c)    wider than two CTUs, fills of the wrong
               and (r-1, c+1) that it reads at    length and extra fills (tested in the
               its CTU start, every drain         bench), the command port (each start
               carries its CTU's row, no          command and its order packet are one
               unexpected message, no deadlock.   step, taken after the CTU before has
               Pictures 1 x 2 and 2 x 2 CTUs in   ended, so neither a missing end flag nor
               raster order                       the port wait of section 4.1 is modelled)
window, TILES  As window, for one stream whose    Tiles of other widths, several tile rows,
               picture is 8 x 2 CTUs, every       a second stream
               other picture in two tile columns
               of 4 CTUs with order packets
window,        The protocol alone, for one        The window data, which a wrong order
FAULTS         stream with a 2 x 2 picture whose  makes wrong by design, and a second
               order packets may name any CTU     stream
pipeline       Both ports, two-entry queues, the  Only 4x4 intra units of one component
               scoreboard, RA, RD, RB, PS, PI,    with one above word, the reference
               RC and WB cycle by cycle with      builder as one stage, one port for the
               only the stated stalls, disable    above and left stores, windows taken as
               with the discard rule. No fetch    filled, status, geometry changes and
               before the write-back it depends   residual errors
               on, outputs in residual order, no
               deadlock
=============  =================================  ==========================================

The results with two threads are given in the following table. Every run ends with no
error.

===============  ==============  ========
Model            States          Time (s)
===============  ==============  ========
window           19,787,404      253
window, TILES    2,707,656       16
window, FAULTS   1,168,724       7
pipeline         904,352         6
===============  ==============  ========

Each fails on a broken variant: a request sent before the needed drain, no stale-fill count
at a core reset, a request that ignores the order packet (the TILES variant finds a window
of another CTU), a request that never waits for the CTU before, fetch ahead of the
scoreboard, fetch over write-back, and queued commands dropped at a disable.

The models settled these rules, which the RTL follows. A pending abort on ``swo_`` survives
a further core reset. A request held on ``swo_`` at a core reset counts as unanswered.
After a fabric reset the next request goes to the oldest bank that was requested or
filling. In a picture one CTU wide an enable requests CTU 1 only after CTU 0 has drained.
The fabric must forget its accepted requests at its own reset and must not refuse
requests beyond two for a stream, or else hold ``swo_ready`` low. In tile-scan order a
request waits for the CTU before it only when that CTU is its above or above-right CTU by
address. A request lost at a fabric reset keeps its address and is sent again without a
wait. A lost request that waited for the other bank to be empty deadlocks when both banks
are lost, because the other bank can drain only after the lost request is filled.
