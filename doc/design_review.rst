.. ============================================================================
.. design_review.rst : findings against the plan and their cover
.. ============================================================================

====================
IPR Design Review
====================

1. Findings
===========

The plan was reviewed against the requirements before any design work, independently of
its writing. Concrete cases were worked through it, and each fault is given with the case
that shows it. The plan was fixed for every finding. The findings are given in the
following table, most serious first. The last column says whether the test or run that
covers a finding exists and passes now, or comes with the layout pass.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Available
   * - DR-1
     - High
     - Issue waited for output credit for a whole unit. A 32x32 unit needs 128 beats
       against a 12-beat FIFO, so the first large unit blocked the residual port and all
       16 streams. Back-to-back 8x8 units gave 4.6 to 4.9 samples a cycle.
     - Credit is taken for each beat at PS, and write-back never waits once a unit's last
       beat has left PS. The output FIFO then needs only the credit round trip of 4 beats,
       and it has 8.
     - ``test=workload``: 16 streams with every unit size, checked bit-exactly.
       ``test=stall``: ``rec_ready`` held low for 100 to 300 cycles in the middle of 32x32
       units, then random back-pressure
     - Now
   * - DR-2
     - High
     - A fixed delay from IS to RC. One idle cycle of ``res_valid`` inside an 8x8 unit
       paired a predicted beat with an empty slot and shifted every later residual.
     - A residual FIFO of about 20 beats, popped at RC. PS releases a beat only when its
       residual is present.
     - ``test=stall``: gaps of 1 to 4 cycles in ``res_valid`` inside units
     - Now
   * - DR-3
     - High
     - Fetch takes 2 to 16 reads by unit size, but the stages had fixed delays. A 4x4
       unit after a 32x32 unit loaded the broadcast register while 14 beats of the
       32x32 unit were still to be predicted.
     - The broadcast register loads only after the previous unit's last beat leaves PS.
       Fetch is decoupled and runs ahead. The left store is split by group parity.
     - ``test=sweep``: every pair of unit sizes back to back and every size and mode,
       compared bit-exactly
     - Now
   * - DR-4
     - High
     - Commands A0 A1 A2 B0 against residuals B0 A0 A1 A2. A2 waited at the command port
       behind A's full queue, B0's command never entered, and the residual head waited on
       it. A residual ahead of its command was also treated as an error.
     - Unit commands must follow the residual port's unit order. A residual whose command
       has not arrived waits. Configuration and status are handled at the port, outside
       the queues.
     - Murphi pipeline model (``make model``). ``test=order``: coding-unit order with the
       command port lagging, then random order with it leading or lagging
     - Now
   * - DR-5
     - High
     - Fills were requested only after a CTU ended, so a newly enabled stream never got
       CTUs 0 and 1. A fabric reset during a fill or a drain lost the request or the
       bottom row. A picture one CTU wide deadlocked across streams with an in-order
       fabric.
     - Each bank has a state. Enable requests two windows. A bank is empty only when its
       drain's last word is accepted. A request leaves only when the CTUs that it needs
       are drained. Resets return banks to empty or draining.
     - Murphi window model (two streams, widths one and two, each reset). ``test=narrow``:
       pictures one and two CTUs wide. ``test=reset`` with ``reset=fab``: a fabric reset at
       every word of a fill and of a drain packet
     - Now
   * - DR-6
     - High
     - A core reset during a fill. The fabric held word 10 of a 33-word packet, and after
       the reset the block took it as a header and wrote 32 words into another stream's
       window.
     - Packets carry ``swi_last``, ``swo_last`` and ``swo_abort``. The fabric side keeps
       its framing through a core reset, aborts an outgoing packet and discards the rest
       of an incoming one. A fabric reset also resets the fabric's side of the port.
     - ``test=reset`` with ``reset=core``: a core reset at every word of a fill and of a
       drain packet, and with a request or a drain word held on ``swo_``, which must end
       with the zero abort word. Two core resets in one drain packet, with the cut word
       and then the abort word waiting on ``swo_``, which must end with one abort word.
       Murphi window model
     - Now
   * - DR-7
     - High
     - The stage budget of 680 ps was about 50 ps too high. A 64-sample DC sum is about
       850 ps as one tree at SS, and PS had the index calculation in series with a
       seven-level select.
     - Budget 630 ps. The DC sum is added in carry-save form in RB2 and resolved in PS
       beside the select. Lane indices advance in registers, so PS holds only the select.
       The edge filters share the lanes' weighted sum in PI.
     - Layout pass: placement timing at SS (runs P1 to P5), then sign-off setup and hold on
       the routed layout
     - Run R1: setup and hold met at SS, TT and FF in both modes (+0.23 ps at SS; F1 missed by 54.9 ps)
   * - DR-8
     - Medium
     - Ready flops with a synchronous clear still showed 1 in the first cycle of a reset,
       so a command was taken and lost. Flops behind closed clock gates kept their
       power-up state and gave a garbage output beat.
     - Every ready is ANDed with the synchronized reset of each domain behind it, which
       its pin asserts without a clock. Clock gates are forced open in reset. The minimum reset lengths cover the gates and
       synchronizers.
     - ``test=reset`` with ``reset=core``, ``fab`` and ``both``: in mid-traffic, at every
       word of a transfer, with the pin released within 11 ps of an edge and the port
       outputs judged 1 ps after every fall of a pin. Layout pass:
       sign-off gate-level runs from random starts. Four-state simulation of the netlist
       (``make xprop``)
     - Now: bench, four-state run of the final netlist and gate-level runs in run R1 (24 of 24)
   * - DR-9
     - Medium
     - Three unit commands for a disabled stream filled its queue and blocked the command
       port, with the enable and every status request behind them.
     - Configuration and status never enter the queues. The first fix, dropping such
       commands at the port, was replaced by R2-1.
     - ``test=packets``: three unit commands each for ten streams that were never enabled,
       then the status of each
     - Now
   * - DR-10
     - Medium
     - A scoreboard kept for each stream held a coding unit's Cb and Cr behind its luma
       unit, though they share no words. Units of one stream arriving together gave 3.2
       samples a cycle.
     - Scoreboard for each stream and component.
     - ``test=workload``: streams in turn. ``test=order``: units in coding-unit order
     - Now
   * - DR-11
     - Medium
     - The SRAM band draws about 3.5 W/mm². Scaled from 2.7% at 1.6 W/mm², its drop is
       near 5% against 3%.
     - Grid analysed on the first floorplan, fed over the bump footprint, with a bump row
       over the SRAM band, wider M8 and M9 straps there, and the pairs spread if needed.
     - Layout pass: IR drop on the first floorplan (run IR1), then sign-off static IR drop
       on the routed layout
     - Run R1: 0.68% on VDD and 0.40% on VSS, an estimate
   * - DR-12
     - Medium
     - The loop was stated as 9 and 10 cycles. Two reads from one SRAM make it 11, and a
       late scoreboard release up to 13, so the three spare stages did not exist.
     - Loop restated as 10 cycles, 11 with an above-right word. The bound applies to 4x4
       units, and the specification gives the loop for every size.
     - ``test=loop``: dependent 4x4 units of one stream, figure ``loop_cycles``
     - Now
   * - DR-13
     - Medium
     - Level 5 streams may use CTUs of 32, which the plan could not configure. A 16-word
       drain would then send stale above-right samples as a bottom row.
     - CTU size 32 or 64 in each stream's configuration. Drain length and window use
       follow it.
     - ``test=narrow``: streams with CTUs of 32, and a change from 64 to 32 that restarts a
       stream
     - Now
   * - DR-14
     - Low
     - Planar 32x32 needs p[32][-1] and p[-1][32], 66 samples, against a 65-sample
       broadcast register.
     - The broadcast register holds 66 samples.
     - ``test=sweep``: planar 32x32 under all 32 availability classes
     - Now
   * - DR-15
     - Low
     - The size table counted synthesized cells. Hold buffers at the SRAMs and scan
       paths, the clock tree and repair add about 5,000, so 8 lanes place about 54,500.
     - Placed cells are budgeted. The lane rule that followed was replaced by R2-3.
     - Layout pass: cell counts of synthesis and placement, recorded for runs P1 to P5
     - Run R1: 83,816 cells at placement and 87,295 at the end, within the ceiling of 100,000 and above the 50,000 of the plan

The review also found the following sound: the column-indexed above window and the
row-group left store with its corner sample, for every size, component and CTU boundary,
the merge of partial words with one unit of a stream and component in flight, the SRAM
read path, the need of 5.03 samples a cycle, the pin counts of each edge, and the 48 nm
M7 keep-out for minimum-width shapes.

2. Second review
================

A second review of the revised plan worked six further cases through it. Each held for
the plan, and each is given in the following table with its fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Available
   * - R2-1
     - High
     - Disabling a stream emptied its queue while its residual units were still to come.
       IS then found no command for them, and the in-order residual port stopped for all
       16 streams. After a new enable, commands paired with old residuals.
     - Queued and arriving commands of a disabled stream are kept and marked for
       discard. Each consumes its residual unit up to ``res_last`` with no fetch,
       write-back or output.
     - ``test=packets``: a disable while two commands wait for their residuals, then a new
       enable of the same stream
     - Now
   * - R2-2
     - High
     - With two tile columns the next CTU after CTU 29 of a 60-CTU row is CTU 60. The
       block prefetched the window of CTU 30 and predicted CTU 60 from the wrong row.
     - The decoder names the next CTU in decoding order in a CTU order packet (command
       type 3) wherever it is not the raster successor. Each stream requests its windows
       in decoding order, one request after each start command, and waits for the CTU
       before only when that CTU is the window's above or above-right CTU. This fix was
       reviewed again (section 3).
     - Murphi window model, TILES variant: 8 x 2 CTUs in two tile columns of 4.
       ``test=order``: two pictures 3840 samples wide in tile-scan order with a tile-row
       boundary, CTUs of 64 and of 32, and a fab reset while the request after a tile jump
       is unanswered. ``test=packets``: two packets before one start command, one outside
       the picture and one for a disabled stream
     - Now
   * - R2-3
     - High
     - The rule of the placed count nearest 50,000 selected 6 lanes. A 4x4 unit then takes
       3 cycles, 18 lane-cycles (21 at 7 lanes), against the limit of 16.
     - ``LANES`` is fixed at 8. The placed count is recorded but does not select fewer
       lanes.
     - ``test=peak4x4``: 16 streams of 4x4 units, figures ``cycles_per_4x4`` and ``lanes``.
       Layout pass: placed cell counts in runs
     - Now. Run R1 placed 83,816 cells, 87,295 at the end
   * - R2-4
     - High
     - ``swi_ready`` was gated by the core reset, which is asynchronous to ``fab_clk``. The
       fabric could count the last word of a fill as sent while the block missed it, and
       the block then discarded the next whole packet, so a window stayed requested and
       blocked every stream.
     - ``swi_ready`` comes only from ``fab_clk`` flops. After a core reset the core side
       clears its FIFO pointers and resumes only once the fabric side confirms that
       ``swi_ready`` is low.
     - ``test=reset`` with ``reset=core``: a core reset at every word of a fill. Layout
       pass: sign-off crossing check on the final netlist
     - Bench now. Sign-off crossings pass in run R1 (F1 failed on the reset synchronizer
       and the raw reset paths, fixed under F-2 and F-3)
   * - R2-5
     - High
     - After a core reset or a disable, the fabric answered the old fill requests in
       order. The old answer for CTU 0 arrived after the new CTU 0 had started and
       overwrote its bottom rows.
     - The fabric side counts accepted and unanswered requests for each stream in flops
       that a core reset does not clear. After a core reset or a disable it discards that
       many fills of the stream.
     - Murphi window model with a core reset and a disable while requests are outstanding.
       ``test=reset`` with ``reset=core``: fills delayed by 300 to 400 cycles, a request
       held on ``swo_`` across the reset with its fill kept back, and an enable offered in
       the first cycle after the reset while a fill is owed. ``test=packets``: a disable
       with fills outstanding and a fill of the header alone ahead of them, then a new
       enable, an extra fill of the right length ahead of a disable with a fill owed,
       a fill of the other CTU size ahead of a disable with its answer owed, and a fill
       owed to a disabled stream that reaches the core side before the flush marker
     - Now
   * - R2-6
     - Medium
     - With each coding unit sent whole before the next stream, 8x8 coding units of four
       4x4 luma units gave about 2.6 samples a cycle against 5.1.
     - The residual source must send streams in turn and alternate stream parity, with
       enough beats between units of one stream and component to cover the loop. The rates are
       specified for that order only.
     - ``test=workload``: streams in turn, figure ``samples_per_cycle``. ``test=order``:
       coding-unit order, which gives the lower rate
     - Now

3. Review of the tile-scan order
================================

The CTU order packet and the request rules of R2-2 were reviewed in the same way before
the RTL change. The review enumerated every tile layout of pictures up to 8 x 4 CTUs and
ran variants of the window model. Its six findings are given in the following table with
their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Available
   * - T-1
     - High
     - A picture one CTU wide whose CTU 0 ends without ``ctu_end``. The start command of
       CTU 1 waited at the port for the request of CTU 1, which waited for CTU 0's drain,
       and CTU 0 was closed only when that start command issued. The command port stopped
       for all 16 streams until a core reset.
     - While a start command waits in the decode register, its stream's open CTU is closed
       once no unit of the stream is queued or in flight. The other suggested fix, holding
       start commands at issue with a count of starts, was not taken because it changes
       the queues as well.
     - ``test=narrow``: pictures one CTU wide on all 16 streams, each with CTU 0
       lacking ``ctu_end``, checking that every CTU drains and that the command port
       keeps taking words
     - Now
   * - T-2
     - Medium
     - A stream disabled in mid-picture still received two CTUs of commands. The first
       start command set the start flag, which only a request of an enabled stream
       clears, and the second waited at the port for every stream.
     - A start command of a disabled stream neither sets the start flag nor waits for it.
       Discarded start commands of an enabled stream keep the flag.
     - ``test=packets``: a stream disabled after two of its six CTUs and then sent two
       more CTUs of unit commands while five other streams run, checking that their
       commands still flow and the disabled-command error bit
     - Now
   * - T-3
     - Medium
     - A picture one CTU wide with both banks requested when ``fab_rst_n`` is asserted.
       The lost request for CTU 1 waited for the other bank to drain, but that bank was
       lost too and could drain only after CTU 1 was filled. The window model with that
       wait deadlocks after about 79,000 states.
     - A lost request is sent again without a wait, and the per-bank wait flag is
       dropped. The drain that it waited for was done before the first request, and a
       fabric reset does not undo it.
     - Murphi window model (each reset at every step). ``test=narrow``: ``fab_rst_n``
       asserted while the requests of the last CTU of a picture one CTU wide and of
       CTU 0 of the next picture are both unanswered, checking that both are sent
       again, oldest first, with their own addresses
     - Now
   * - T-4
     - Medium
     - Tiles of 6 CTUs in a picture 60 CTUs wide. An order packet sent right after the
       previous start command waited at the port until the CTU two before had drained,
       which holds all 16 streams for the drain latency at every packet. With a 1 us
       drain path and CTUs of 32 the rate fell to about 4.4 samples a cycle against 5.1.
     - Each stream keeps a second order entry, so an order packet never waits. The
       suggested rule that a packet must follow the end command of the CTU before was
       not taken, because the close of T-1 would then have to act on a waiting packet,
       which a packet sent before that end command would turn into an early close. The
       second entry costs 272 flops. A start command still waits, with the slack of a
       whole CTU, and the fabric-reset case is stated.
     - ``test=order``: each order packet sent right after the previous start command,
       with ``swo_ready`` held low for 1 us after every drain header. The second of two
       status requests behind each packet must be taken within 16 cycles of the first
     - Now
   * - T-5
     - Low
     - Tiles of 6 CTUs and the packet at the end of a tile row left out. The block
       requested the raster successor and its successors, so up to 5 CTUs were predicted
       from wrong windows, while the documents stated one. A late packet was not covered.
     - The interface and the specification state that wrong windows run on to the next
       packet, give the late packet's outcome, and advise a packet for every CTU of a
       tiled picture.
     - ``test=order``: a missing and a late order packet in a picture of two tile
       columns, checking the requested and drained window addresses, ``ctu_address``
       inside each run of wrong windows, and that every port keeps moving
     - Now
   * - T-6
     - Low
     - The window model with arbitrary order packets ran past five minutes and was cited
       with 31 million states explored. Its only tiled picture had tiles one CTU wide,
       which Main profile does not allow.
     - The window model runs in three variants within five minutes: two narrow streams in
       raster order, one stream 8 x 2 CTUs with two tile columns of 4, and one stream
       2 x 2 with arbitrary order packets. The documents cite only tile columns of at
       least 256 luma samples.
     - ``make model``: 19.8 million, 2.7 million and 1.2 million states in 253 s, 16 s and
       7 s
     - Now

The review also found the following sound: the wait rule by address over every tile
layout up to 8 x 4 CTUs, bank alternation with a successor that is not the raster
successor, the last CTU of a tile and the first of the next, the left store and corner
sample across tile edges, a fabric reset with one bank lost, a core reset, a duplicated
packet, a packet outside the picture, and the command bandwidth of the packets.

4. Review of the first full pass
================================

The routed layout of run F1 and its sign-off run were reviewed against the plan. Its six
findings are given in the following table with their fixes. The last column names the run
whose figures show the state of each, which is run R1, the run of release 1.0, for the
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Available
   * - F-1
     - High
     - Gated and ungated clock branches differed by up to 114 ps, so 7,244 hold buffers
       were added, 5,285 of them on scan inputs, and the placed count rose from 75,154 to
       84,429.
     - Leaf clusters of 16 flops, leaf drivers sized toward the median arrival of their
       clock at SS, and every chain ordered after the tree so that it visits its flops
       leaf by leaf (runs/cts_leaves_1.rst). The leaf spread itself narrowed little.
     - Hold buffers and hold slack in the runs table, the own clock tree check (skew) and
       the scan shift simulation of the final netlist
     - Run R1: 1,666 hold buffers in all against 7,244, sign-off hold met (+6.1 ps at FF), clock pin slew at TT 57.8 ps (at most 60), core_clk skew 48.8 ps at SS against the own 30 ps (open)
   * - F-2
     - High
     - The raw reset pins gated the port readys, so ``core_rst_n`` reached port registers'
       data inputs (246 unlisted crossings) and ``res_ready`` through a path that shift
       mode could not time (-2.38 ns).
     - The readys and valids are gated by the last stage of the domain's synchronizer,
       which the pin sets without a clock. The pin drives only the synchronizers, and no
       path from a reset pin reaches an output in either mode.
     - Sign-off crossings and slack; ``test=reset`` judges the port outputs 1 ps after
       every fall of a pin
     - Run R1: crossings pass, shift output setup passes
   * - F-3
     - High
     - The core reset synchronizer's first stage fed six second stages.
     - One first and one second stage per domain. The second stage drives the whole domain
       through the buffers of synthesis and repair, so every unit leaves reset on the same
       edge.
     - Sign-off crossings; reset tests at the minimum length; ``make formal`` (both reset
       outputs low while the pin is low)
     - Run R1: crossings pass; proofs now
   * - F-4
     - High
     - Clock nets on M4 and above left Rect Only and M4 and M5 width and bend errors at
       their via stacks, and the router was stopped after 10 iterations with 233
       violations and 2 shorts.
     - The deck allows only odd multiples of the minimum width on M4 and M5 (M4.W.3,
       M5.W.3), and the clock rule doubled the width. The rule now doubles the spacing at
       minimum width, and the router runs without an iteration cap.
     - Router violations, sign-off routing, DRC and LVS
     - Run R1: 0 router violations after 6 iterations, and again after the full route that follows the ECO; routing, LVS and DRC pass
   * - F-5
     - Medium
     - The worst setup path (-54.9 ps) in each predictor lane was an index register driving
       64 select legs through one buffer, with 160 ps of wire.
     - Four copies of each lane's index registers, one for each pair of sample bits, and
       a copy of the availability bits for the substitution scan (runs/register_copies_1.rst).
       The ECO stage resizes the clock leaves of the worst paths and repairs what is left
       on the routed database, and threshold swaps follow the full route after it
       (runs/closure_2.rst, runs/closure_3.rst).
     - Slack at SS, TT and FF in both modes
     - Run R1: setup met at SS, TT and FF in both modes (+0.23 ps at SS)
   * - F-6
     - Medium
     - The own utilization check held the final figure after the tree and repair to the 46%
       starting target.
     - The check holds the utilization at the legal placement to 46% and reports the final
       figure beside it.
     - Own utilization check
     - Now; run R1 measures 48.2% at placement and 49.8% at the end (open)

5. Review of release 1.0
========================

Release 1.0 (run R1) and a clean-checkout run of it on another machine of the same kind
were reviewed against the requirements. The seven findings are given in the following
table with their fixes. The last column gives the state at the time of writing.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Available
   * - G-1
     - High
     - The changes after the RTL freeze raised the synthesized cell area from 9,282 um2
       (run X1) to 10,197 um2 (run X3), so the fixed outline starts at 48.2% against the
       specification's 46%.
     - Account for the area by unit and class (``make area-report``, runs A1 and A2), and
       recover it where it arose, with the function, the lanes, the outline and the bench
       unchanged.
     - Own utilization check at placement; area report by unit and class
     - Runs A1 and A2 (runs/area_recovery_1.rst); run P10 starts at 45.2%
       (runs/area_recovery_2.rst). The release run R6 places at 45.2% by the own check of
       its sign-off pass (runs/area_recovery_3.rst, runs/release_1_1_r6.rst); closed
   * - G-2
     - Medium
     - Release 1.0 closed at setup +0.23 ps at SS, hold +6.1 ps at FF, and the clock pin
       slew at TT and the slew at FF 2.2 ps and 1.4 ps under their bounds. No stage held
       these margins. The full route after the ECO moved setup by 45 ps, and one leaf's
       wire alone added 22 ps of slew.
     - Split long leaves in the tree stage, keep a slew margin through the ECO, and end
       the ECO and the threshold swaps at a setup and hold margin of their own.
     - Slack, clocks and electrical in the next release run; own margin check
       (``make check-margins``, run C6)
     - Tree stage: worst clock sink slew at TT 48.5 ps at global route (run F12). ECO to
       a margin (runs E2, R3, E3, E4). Release run R6 signs off at setup +7.07 ps at SS
       and hold +8.63 ps at FF in both modes, clock pin slew 48.4 ps at TT and slew
       272.7 ps at FF; ``make check-margins`` passes. Its full route after the ECO moved
       setup by 18 ps, which the threshold swaps after it took back, so that step still
       carries the closure (README, Status); closed for the margins
   * - G-3
     - Medium
     - The recorded and the release sign-off runs of release 1.0 compared no lock, because
       the clone that ran them had no lock beside it.
     - Make the release runs in a checkout where the lock is compared.
     - Lock in the next release run
     - Run R6's recorded sign-off run, in a checkout beside the lock: ``PASS lock 3 of 3
       items`` and SIGNOFF PASS (runs/release_1_1_r6.rst); closed
   * - G-4
     - Low
     - The README named release 1.0 by a tag that the repository does not carry, and said
       that a clean checkout repeats it.
     - Name each release by its commit, and state the other machine's result.
     - README
     - Now
   * - G-5
     - Low
     - The functional SDC still said that the reset pins gate the port readys, which the
       reset synchronizer change had removed.
     - State what the reset pins' max delay covers now: the clear and set pins of their own
       synchronizer.
     - Sign-off sdc and exceptions
     - Now
   * - G-6
     - Low
     - Run name P1 stood for the first placement and for a later global-route run, and the
       skew record cited it.
     - The later run is G1, in the runs table, its records and the open-items row.
     - Runs table
     - Now
   * - G-7
     - High
     - ``make signoff THREADS=8`` from a clean checkout of release 1.0 on another machine
       ended SIGNOFF FAIL: setup -0.011 ps at SS on one endpoint, and Liberty views up to
       3% off the committed ones. Its stages parted from R1's at the scan stitching.
     - Remove ``optimize_mirroring``, whose result follows the process's memory layout
       (run RP1), record each stage's MD5 in every release run, and close setup and hold
       with a margin that the spread between runs cannot take.
     - Clean-checkout sign-off of the release commit, with the stage sums in its record
     - Run RP1 (runs/reproduction_1.rst); run R3 repeats run F12's databases byte for
       byte up to global route. The stage sums of runs R4 and R5 parted at synthesis:
       the planar cone, made a module of its own by ``submod``, mapped differently in
       each run. Since commit 8e3527e it is mapped as a selection, and three runs give one
       netlist (run X7, runs/reproduction_2.rst). Release run R6 records its stage sums
       (runs/r6/stage_sums.txt) and signs off with 7.07 ps of setup and 8.63 ps of hold
       margin. A clean rebuild of its flow inputs on another machine of the same kind
       wrote R6's stage sums at every stage and signed off (section 6); closed

6. Review of release 1.1
========================

Release 1.1 (run R6) and a clean rebuild of its flow inputs on another machine of the same
kind were reviewed against the requirements. The rebuild wrote the stage sums of R6 at
every stage and signed off with the same figures. The four findings are given in the
following table with their fixes. The last column gives the state at the time of writing.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 22 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Available
   * - H-1
     - High
     - The ECO stage changes a few hundred cells, but the stage after it removes the wires
       of every signal net and routes the whole block again. In run R6 that route took
       5,590 s and took setup at SS from the ECO's +8.1 ps to -9.9 ps, so the last 17 ps
       of the closure came from the threshold swaps after it, and no later ECO could keep
       the signed-off wiring.
     - Route only the nets that the ECO touched, keep every other wire, move no cell that
       the ECO did not change, and report the nets routed again, the cells moved, the
       router's violations by iteration and its run time.
     - ECO route summary of the next release run; run E5 on release 1.1's databases
     - Commits 60ceaab and c309777. Release run R7 (runs/release_1_2_r7.rst): one
       attempt, 1,363 -> 0 violations in 5 iterations, 765 of 71,922 nets routed again
       (699 touched by the ECO, 66 by the router), no unchanged cell moved, 2,273 s
       against 5,775 s for the full route of run R6; setup at SS -1.0 ps and hold at FF
       -0.6 ps against the ECO. Trials E5, E6, F14 and E7 in
       runs/eco_route_incremental_1.rst and runs/eco_route_incremental_2.rst
   * - H-2
     - Medium
     - The route after the ECO took 18 ps from the paths of ``ref_build/step[0]``, whose
       buffer tree reached about 100 select legs over the whole unit.
     - Give the filter's lane selects and the DC operand selects copies of the step
       counter of their own, proven equal to it.
     - Run P15 at placement and global route; ``make equiv-rtl``; ``make formal``
     - Commit 7a651d2; run P15: the step's loads from about 100 to 10, worst slack
       through it +9.4 to +24.6 ps at placement (runs/step_copies_1.rst). In release run
       R7 the step family is not among the ten worst setup paths at SS; the ten worst
       setup and hold paths are read with their families and causes in
       runs/release_1_2_r7.rst, section 5
   * - H-3
     - Low
     - The integration notes, section 10, still described release 1.0 as the current
       layout.
     - Give the figures of the release that the notes describe, named by commit.
     - Integration notes, sections 8.1 and 10
     - Now
   * - H-4
     - Low
     - The tables by unit at the end of the flow put the clock tree, the hold buffers,
       taps and fill into one row of the top (131,972 cells, 17,229.4 um2 and 5.5 mW in
       run R6).
     - Give the clock network, the hold buffers, taps and fill rows of their own in the
       area report and the power table, at placement and at the end of the flow.
     - ``make area-report``, ``make area-report-final``, ``make power-by-unit``
     - Commit d8af9d2; measured at placement and global route, and on release run R7's
       final database and sign-off power report (runs/release_1_2_r7.rst, section 8;
       the README's table by unit)
