.. ============================================================================
.. interface.rst : ports, packets and ordering rules of ipr
.. ============================================================================

=====================
IPR Interface
=====================

1. Ports
========

The block ``ipr`` has five handshake ports, two clocks with their resets, and the scan
ports. Every handshake port transfers one word in a cycle in which both ``valid`` and
``ready`` are high at the rising edge of its clock. A source must hold ``valid`` and its data
stable until the transfer, and ``ready`` may change in any cycle. The ports are listed in
the following table.

=================  =====  ======  ==========  ===================================================
Port               Dir    Width   Clock       Description
=================  =====  ======  ==========  ===================================================
``core_clk``       in     1       -           Core clock, 1.188 GHz (841.75 ps)
``core_rst_n``     in     1       async       Core reset, active low
``fab_clk``        in     1       -           Fabric clock, 600 MHz, asynchronous to core_clk
``fab_rst_n``      in     1       async       Fabric reset, active low
``cmd_valid``      in     1       core_clk    Command word valid
``cmd_ready``      out    1       core_clk    Command word accepted
``cmd_data``       in     64      core_clk    Command word (section 2)
``res_valid``      in     1       core_clk    Residual beat valid
``res_ready``      out    1       core_clk    Residual beat accepted
``res_data``       in     128     core_clk    Eight signed 16-bit residuals, sample i in bits 16i+15:16i
``res_sid``        in     4       core_clk    Stream of the unit that the beat belongs to
``res_last``       in     1       core_clk    Last beat of a unit
``rec_valid``      out    1       core_clk    Output beat valid
``rec_ready``      in     1       core_clk    Output beat accepted
``rec_data``       out    64      core_clk    Eight reconstructed samples, sample i in bits 8i+7:8i, or a status word
``rec_tag``        out    8       core_clk    Beat tag (section 4)
``swi_valid``      in     1       fab_clk     Fill word valid
``swi_ready``      out    1       fab_clk     Fill word accepted
``swi_data``       in     64      fab_clk     Fill packet word (section 5)
``swi_last``       in     1       fab_clk     Last word of a fill packet
``swo_valid``      out    1       fab_clk     Request or drain word valid
``swo_ready``      in     1       fab_clk     Request or drain word accepted
``swo_data``       out    64      fab_clk     Request or drain packet word (section 5)
``swo_last``       out    1       fab_clk     Last word of a packet
``swo_abort``      out    1       fab_clk     With ``swo_last``: the packet is cut short and must be dropped
``scan_en``        in     1       both        Scan shift enable
``scan_mode``      in     1       static      Test mode: reset synchronizers bypassed
``scan_in``        in     20      both        Scan chain inputs, chains 0 to 17 on core_clk, 18 and 19 on fab_clk
``scan_out``       out    20      both        Scan chain outputs
=================  =====  ======  ==========  ===================================================

2. Command port
===============

Each command word is one packet. Its type is given by ``cmd_data[63:62]``: 0 is a unit
command, 1 a configuration packet, 2 a status request and 3 a CTU order packet. Bits 2:0
are reserved in every type and are never read.

2.1 Unit command
----------------

A unit command describes one transform unit of one component. Its fields are given in the
following table. Positions are counted inside the CTU in 4-sample steps of the component,
so a luma unit at x = 36 has ``x4`` = 9, and a chroma unit in a CTU of 64 has ``x4`` below 8.

==========  =================  ===============================================================
Bits        Field              Meaning
==========  =================  ===============================================================
63:62       kind               0
61:58       sid                Stream
57:56       comp               0 luma, 1 Cb, 2 Cr; 3 is a packet error
55          edge_update        Inter unit: the residual beats carry its bottom row and right column
54:53       size               log2(N) - 2, for N = 4, 8, 16, 32
52:49       x4                 Horizontal position in the CTU, in 4-sample steps
48:45       y4                 Vertical position in the CTU, in 4-sample steps
44:39       mode               Final intra mode: 0 planar, 1 DC, 2 to 34 angular
38          strong_enable      The sequence's strong intra smoothing flag
37          ctu_start          First unit of a CTU in decoding order
36          ctu_end            Last unit of a CTU in decoding order
35          corner_avail       Sample (x0-1, y0-1) is available
34:19       above_avail        Bit i: samples x0+4i to x0+4i+3 of row y0-1 are available
18:3        left_avail         Bit i: samples y0+4i to y0+4i+3 of column x0-1 are available
2:0         reserved           0
==========  =================  ===============================================================

Availability is given as the parser derives it from z-order, slice, tile and picture edges
and constrained intra prediction. Bits 0 to N/4-1 of ``above_avail`` cover the above
neighbors and bits N/4 to N/2-1 the above-right neighbors. The left bits are arranged the
same way for the left and below-left neighbors. Bits at and above N/2 are ignored. For an
edge-update unit the mode, smoothing and availability fields are ignored.

2.2 Configuration packet
------------------------

A configuration packet sets the geometry of one stream and enables or disables it.

==========  =================  ===============================================================
Bits        Field              Meaning
==========  =================  ===============================================================
63:62       kind               1
61:58       sid                Stream
57          enable             1 enables the stream, 0 disables it
56          ctu64              CTU size: 0 is 32, 1 is 64
55:48       width_m1           Picture width in CTUs, minus one
47:40       height_m1          Picture height in CTUs, minus one
39:0        reserved           0
==========  =================  ===============================================================

Enabling a disabled stream sets its CTU address to 0 and requests the window of CTU 0 at
once. The window of the second CTU in decoding order is requested after the stream's first
CTU start command has been taken (section 5.2). An enable waits at the port until the
stream is quiet after an earlier disable or reset, which means that its drains are sent and every fill still owed for it has arrived
and been dropped. A packet that changes the geometry of an enabled stream waits at the port
until that stream has no queued or issued unit, and then acts as a disable followed by an
enable, so the picture restarts at CTU 0. A packet that disables a stream takes effect at
once. Units already issued complete, and the stream's queued commands are marked to be
discarded (section 3.4).

2.3 Status request
------------------

==========  =================  ===============================================================
Bits        Field              Meaning
==========  =================  ===============================================================
63:62       kind               2
61:58       sid                Stream
57          clear_errors       Clear the stream's error bits after the reply is formed
56:0        reserved           0
==========  =================  ===============================================================

The reply is one beat on the ``rec_`` port with ``rec_tag[7]`` set (section 4.2).

2.4 CTU order packet
--------------------

A CTU order packet names the CTU that follows, in decoding order, the CTU whose start
command comes next for the same stream. It is needed wherever that CTU is not the raster
successor, which happens only in pictures with more than one tile column, and may be sent
for any CTU. Its fields are given in the following table.

==========  =================  ===============================================================
Bits        Field              Meaning
==========  =================  ===============================================================
63:62       kind               3
61:58       sid                Stream
57:42       next_address       Address in raster order of the CTU that follows the stream's
                               next CTU in decoding order. After the last CTU of a picture
                               this is 0
41:0        reserved           0
==========  =================  ===============================================================

The packet for CTU k, which names CTU k + 1 in decoding order, must be sent after the
stream's start command of CTU k - 1 and before its start command of CTU k. Any other
command may stand between them. The packet is handled at the command port, never waits
there and never enters the stream's queue. It is kept until the stream's next start
command is taken, which passes it on to that CTU's request of section 5.2. A disable of
the stream or a core reset drops a kept packet. Where no packet is sent for a CTU, the block takes the raster successor, which is the address plus one,
or 0 after the last CTU of the picture.

A unit command with ``ctu_start`` of an enabled stream waits in the decode register (IPR
Specification, section 4.1) while the request that the stream's previous start command
allowed is not yet written (section 5.2), and ``cmd_ready`` falls once one more word has
been taken behind it. That request waits for the drain of the CTU two before it
in decoding order, and in pictures one or two CTUs wide sometimes for the CTU before, so
in normal decoding the start command finds it written. The wait is long only when the
fabric is slow to take drains, during a fabric reset (section 7), and in pictures one or
two CTUs wide. A start command of a disabled stream never waits. If the stream's current
CTU is still open when its next start command waits, because its last unit came without
``ctu_end``, that CTU is closed and drained as soon as no unit of the stream is queued or
in flight, so the port does not stop.

The following packets are dropped at the port and set an error bit of the stream
(section 4.2):

* A packet for a disabled stream sets the disabled-stream command bit (bit 0).
* A packet whose ``next_address`` lies outside the picture sets the packet error bit
  (bit 3). A packet kept earlier for the same start command is dropped as well, so the
  raster successor is taken.
* A second packet before the start command that the first belongs to sets the packet
  error bit. The later packet is kept and the earlier one is dropped.

The block cannot check that an address inside the picture is the true successor, and
takes every packet as given. A wrong address, a missing packet and a late one all leave
the windows in order and every port working, but the following CTUs are predicted from
the wrong above rows and their output is not bit-exact:

* A wrong address is requested, filled and used for the CTU that follows. Each later
  window is the raster successor of the one before, up to the next packet.
* A missing packet gives the raster successor, with the same outcome. At the end of a tile
  row in tiles T CTUs wide, up to T CTUs are predicted from wrong windows, and the
  status reports their wrong addresses in ``ctu_address``.
* A packet sent after its own start command is kept for the next start command. The CTU
  that it belongs to gets the raster successor, and every later window is one CTU behind
  its true place up to the next packet.

A decoder can keep the damage of a lost packet to one CTU by sending a packet for every
CTU of a tiled picture.

3. Residual port and ordering
=============================

3.1 Beats
---------

Every unit sends its full beat count on the residual port, and its last beat carries
``res_last``. All beats of a unit carry its stream in ``res_sid``. An intra unit of size N
sends N x N / 8 beats in raster order: a 4x4 unit sends rows 0 and 1 in its first beat
(samples 0 to 3 and 4 to 7) and rows 2 and 3 in its second, an 8x8 unit one row a beat, and
larger units N/8 beats a row, left to right. A unit without coded residual sends zeros.

An edge-update unit of size N sends its bottom row and then its right column, top to
bottom, as 8-bit samples in the low bits of each 16-bit field. A 4x4 edge-update unit sends
one beat, with the bottom row in samples 0 to 3 and the right column in samples 4 to 7.
Larger ones send N/8 beats of bottom row and N/8 beats of right column.

Residuals beyond the range -256 to 255 give the same clipped result as the range's ends,
so the block saturates each residual to that range at the port.

3.2 Order between the command and residual ports
------------------------------------------------


The residual port sets the order in which units are predicted and output. Unit commands
must arrive on the command port in the same unit order as the residual port's units.
Configuration and status packets may stand anywhere between unit commands. A residual
unit whose command has not yet arrived waits in the residual FIFO and is not an error. The
command port may lead the residual port by up to two units of each stream, since each
stream's queue holds two commands. A further unit command of that stream waits in the
decode register, and ``cmd_ready`` falls once one more word has been taken behind it.
Command words are handled in order.

3.3 Residual order for the stated rate
--------------------------------------

The stated rate needs the residual source to interleave streams. Units of one stream and
component are issued one at a time, because each reads the samples that the one before it
writes back, and a 4x4 unit's loop is 10 or 11 cycles. The residual source must therefore
send its units in rotation over the active streams, and consecutive units must alternate
in stream parity where the stream set allows, so that the above SRAMs are shared evenly.
A source that finishes a whole coding unit of one stream before it turns to the next
stream gives about 4.7 samples a cycle in the sustained workload instead of 7.8 (bench
run ``test=order``). Both orders give correct results.

3.4 Discarded units and errors
------------------------------

A unit command for a disabled stream, and every command queued for a stream when it is
disabled, is kept in the queue and marked for discard. A discarded unit consumes its
residual beats up to ``res_last`` and produces no output, no fetch and no write-back, so
the pairing of commands and residual units is kept for every later unit. The first sets the
stream's disabled-command error bit.

A unit command with component 3 is queued as a discarded unit and sets the packet error bit.
It still acts on its CTU start and end flags, so the stream's windows keep their order.

A unit whose residual ends with ``res_last`` before its full beat count is completed with
zero residual for the missing beats. An edge-update unit writes 0 for its missing samples.
A unit whose full beat count arrives without ``res_last`` takes and drops further beats up
to and including ``res_last``. A discarded unit's residual is checked in the same way,
against the beat count of its kind and size. Each case sets a sticky error bit of the
stream named by the unit's command. No port waits on an error.

4. Output port
==============

4.1 Unit beats
--------------

Each intra unit leaves as N x N / 8 beats in the order of section 3.1, in the order in which
the units' residuals arrived. Edge-update and discarded units produce no beats. The tag is
given in the following table.

==========  =================  ===============================================================
Bits        Field              Meaning
==========  =================  ===============================================================
7           status             0 for a unit beat, 1 for a status reply
6           last               Last beat of the unit (1 for a status reply)
5:4         comp               Component of the unit (0 for a status reply)
3:0         sid                Stream
==========  =================  ===============================================================

4.2 Status reply
----------------

A status reply takes one of the block's 8 output slots. It is placed at the next beat
boundary after the request is handled, which is after every command word before it, and
behind the unit beats that already hold output slots, so it can appear between two beats
of one unit. The reply is formed in the cycle in which the request is
handled, and ``clear_errors`` clears the error bits after that, so a bit raised in that
cycle stays set. Once the first CTU start of the enable has issued, ``ctu_address`` is the
address of the window in the bank named by ``active_bank``. That is the CTU of the
stream's last issued unit with ``ctu_start``, until that CTU has drained and its bank
has been requested again. From then until the next CTU start issues, it is the address of
that request, which is the CTU two after it in decoding order. Its fields, with bit
63 first, are given in the following table.

==========  =================  ===============================================================
Bits        Field              Meaning
==========  =================  ===============================================================
63:60       sid                Stream
59          enabled            Stream enabled
58          ctu64              CTU size 64
57:50       width_m1           Picture width in CTUs, minus one
49:42       height_m1          Picture height in CTUs, minus one
41:26       ctu_address        CTU address of the active bank's window in raster order, 0
                               until the first CTU start of the enable issues
25:24       queued             Commands in the stream's queue
23:21       bank0_state        0 empty, 1 requested, 2 filling, 3 filled, 4 active, 5 draining.
                               A request lost at a fabric reset and not yet sent again
                               shows as 0
20:18       bank1_state        As bank0_state
17          active_bank        Bank of the current CTU
16          busy               An intra or edge-update unit of the stream is between issue and
                               write-back
15:11       errors             Bit 0 disabled-stream command, 1 early res_last, 2 late res_last,
                               3 packet error, 4 unexpected fill. Only ``clear_errors`` and a
                               core reset clear them
10:0        reserved           0
==========  =================  ===============================================================

An enable loads the geometry fields and sets ``active_bank`` to 1, which it reads until
the stream's first CTU start command of that enable issues and makes bank 0 active. A
disable clears ``enabled`` and leaves ``ctu64``, ``width_m1``, ``height_m1``,
``ctu_address`` and ``active_bank`` as they were, so a disabled stream reports the values
of its last enable. Their values after a core reset are given in section 7.

5. Line-swap ports
==================

5.1 Packets
-----------

Packets on ``swo_`` and ``swi_`` start with a header word and end with a word that carries
``_last``. The header is given in the following table.

==========  =================  ===============================================================
Bits        Field              Meaning
==========  =================  ===============================================================
63:60       kind               1 fill request (swo), 2 drain (swo), 3 fill (swi)
59:56       sid                Stream
55          bank               Window bank
54          ctu64              CTU size of the stream
53:16       reserved           0
15:0        ctu_address        CTU address in raster order
==========  =================  ===============================================================

A fill request is the header alone. The fabric answers every fill request with one fill
packet, in the order of the requests, and its header repeats the request's header with kind
3. A fill packet for CTU (r, c) carries the bottom sample row of CTUs (r-1, c) and
(r-1, c+1), luma then Cb then Cr, each as the above and above-right halves. For a CTU of 64
that is 16 luma words, 8 Cb words and 8 Cr words, for a CTU of 32 half as many. Samples
that lie outside the picture or in row -1 are ignored by the block and may have any value.
The same holds for a half whose CTU lies in another tile than CTU (r, c), because intra
prediction reads no neighbor across a tile edge. Such a CTU may not yet be decoded, so the
fabric must answer from the drains that it accepted before the request and must never wait
for a further drain.

A drain packet carries the bottom sample row of one finished CTU: for a CTU of 64, 8 luma,
4 Cb and 4 Cr words after the header, for a CTU of 32 half as many. Word k of a row holds
samples 8k to 8k+7, sample 8k+i in bits 8i+7:8i.

Only one packet is sent on ``swo_`` at a time. Drains go first, then fill requests, lowest
stream first, and each stream's drains and requests go in CTU order. A packet cut short by
a core reset ends with a word of zeros that carries both ``swo_last`` and ``swo_abort``.

A fill header is accepted when its stream is enabled, the named bank is requested and the
CTU size matches. The CTU address of a fill header is not compared, because the fabric
answers in order. A fill for a bank that is not requested, or of the wrong length, is
dropped and sets error bit 4. Fills still owed for requests sent before a core reset or a
disable of the stream are dropped without an error. The fabric must answer every request
that it accepted, also across a core reset or a disable, and it forgets its accepted
requests when ``fab_rst_n`` is asserted.

5.2 Window order
----------------

Each stream requests its windows in decoding order, into alternate banks. The first
window after an enable is CTU 0, requested at once. Every later window is the CTU that
follows the one named by the stream's last CTU start command taken at the port, either
from its CTU order packet or as its raster successor (section 2.4). It is requested only
after that start command has been taken, and only once its bank is empty, which means
that the CTU two before it in decoding order has drained.

The window of CTU (r, c) in a picture W CTUs wide reads the bottom rows of CTUs (r-1, c)
and (r-1, c+1) where they lie in the picture and in the same tile. Both are decoded before
CTU (r, c). Every CTU decoded two or more places before it has drained by the time its
bank is empty, so only the CTU just before it in decoding order can still be undrained.
The request therefore also waits for that CTU's drain when the CTU's address is (r-1, c),
or (r-1, c+1) with c+1 inside the picture. This compares addresses only and holds in
raster and in tile-scan order. In Main profile every tile column is at least 256 luma
samples wide, which is 4 CTUs of 64 or 8 CTUs of 32. The CTU before a CTU of a tile is
then never its above or above-right CTU, so this wait occurs only in pictures one or two
CTUs wide, which have one tile column. At the first CTU row of a tile row, and for the
above-right half at the last column of a tile, the neighbor lies in another tile and
nothing is awaited, because the block does not read that half.

The block finds the wait from the difference d of the two addresses, modulo 2^16: it
waits when d is W, or W-1 unless W is 2 and the new address is odd. For every order that
a legal picture can have this is the rule above. For a wrong order packet it can add a
wait that the window does not need, which ends when the CTU before has drained. A fabric
that answers in order therefore has every row that the block reads drained before the
request.

6. Where requests meet
======================

The following table gives the outcome wherever two requests can meet on one address or
resource.

====================================================  ====================================================
Requests                                              Outcome
====================================================  ====================================================
Fetch and write-back on one SRAM in one cycle         Write-back first; the fetch waits a cycle
Fetch of a unit and write-back of an earlier unit of  Cannot meet: the scoreboard holds the fetch until
the same stream and component                         that write-back is done
Fill or drain and a fetch on one SRAM                 Fetch first; fill and drain use free cycles
Fill and fetch on one bank                            Cannot meet: a bank is filled only while
                                                      requested or filling, and fetched only while
                                                      active
Fill and drain on one SRAM                            Drain first; a drain also waits for a fetch on
                                                      the other SRAM of its pair
Request and the CTU before it in decoding order       The request waits for that CTU's drain when it
                                                      is the window's above or above-right CTU by
                                                      address (section 5.2)
CTU start and the stream's pending request            The start command waits at the port until the
                                                      request is written
CTU start waiting and an open CTU of its stream       The open CTU is closed once no unit of the
                                                      stream is queued or in flight
CTU order packet and the stream's pending request     Order free: the packet is kept for the next
                                                      start command and never waits
Two CTU order packets for one CTU                     The later one is kept; packet error bit
Lost request sent again and a new request             Lost requests go first, oldest first, with
                                                      their own addresses and without a wait
Drain and write-back on one bank                      Cannot meet: a bank drains only after its CTU's
                                                      last write-back
Status reply and unit beats                           Order free: the reply takes the next beat slot
Configuration and queued units of the same stream     A geometry change waits until the stream is idle;
                                                      a disable marks queued units for discard
Unit command and residual of a disabled stream        Both are consumed; see section 3.4
====================================================  ====================================================

7. Resets
=========

Each reset must be held low for at least 16 cycles of the slower clock, which is 26.7 ns at
the rated frequencies, alone or together with the other. No port accepts a transfer while
the logic behind it is in reset. Each ready and valid output falls without a clock when
the reset pin of its domain falls, so no edge after the fall can complete a transfer, and
it rises only on an edge of the port's own clock. The outputs after each reset is
released are given in the following table, with edges counted on the port's clock from
the release of the pin.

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

A pin released within the resolution window of an edge can add one edge. A transfer
offered in the first cycle after the release waits for the ready. In test
mode (``scan_mode`` high) ``cmd_ready`` and ``res_ready`` rise one edge earlier, after the
second edge.

The neighbors on the ``cmd_``, ``res_`` and ``rec_`` ports must be reset with ``core_rst_n``,
and the fabric's side of the line-swap ports with ``fab_rst_n``. After a core reset every
stream is disabled and must be configured again. Until a stream is enabled, its status
reply then holds ``sid``, ``active_bank`` as 1, the error bits raised since the reset and
in ``queued`` its discarded commands that wait in the queue, and every other field is 0.
The geometry of an enable before the reset is not kept.

After a fabric reset alone, decoding goes on: the windows being filled are requested
again, with the addresses of their first requests and without waiting for a drain, and the
drains being sent are sent again. A request written after ``fab_rst_n`` is asserted is lost
as well, and new requests go out only after the link handshake that follows the reset
(IPR Specification, section 6.4). A CTU start command that waits for its stream's request
can therefore hold ``cmd_ready`` low until then.
