.. ============================================================================
.. rtl_fixes_1.rst : header-only fill and four-state pointer reset
.. ============================================================================

==============================================================
Runs X1, M4 and M5: fill length and four-state reset fixes
==============================================================

1. What was run
===============

``make synth xprop`` was run on commit 721ef39 and again on the fixed tree (run X1).
``build/sim/Vipr_tb +test=packets +case=header_only`` was run on commit 721ef39, and the
case then joined the standard ``test=packets`` run. After both fixes ``make lint``,
``make model``, every bench run and
``signoff run signoff/ipr.toml --only bench,coverage,mutants`` were run (run M4).
Run M5 added the check of section 4 to the standard ``test=packets`` run on commit
1dc3bff, ran it with seeds 1 to 6, and repeated ``make lint``, the same sign-off groups
and ``make synth xprop``.

2. Header-only fill
===================

On commit 721ef39 the header-only case failed with this line::

  ERROR at core cycle 31424 (26459.429 ns): stream 0 gave no output beat of CTU 2
  within 10000 cycles of its faulty fill, so its window bank 0 was left waiting

A fill of the header alone raised the header acceptance and the completion in one cycle.
The window moved the bank from requested to filling and lost the completion, so the bank
stayed filling and the correct fill that followed was refused. The specification also let
a short fill complete its bank, against the interface, which drops a fill of the wrong
length.

A fill now completes only at the write of its last word, and only at the right length.
A fill of the wrong length (short, the header alone or long) sets the error bit and
returns its bank to requested a cycle later, so the next correct fill completes it. The
fabric side counts a fill as the answer to a request at its last word and only at the
right length, because the bench, like the interface, treats a dropped fill as an extra
packet after which the answer is still owed. The bench now sends the surplus-word fill
ahead of the answer with random rows, and a header-only fill ahead of the old fills of a
disabled stream.

The new bench was checked against the old RTL. With the tree of commit 721ef39 the long
fill gave output mismatches on stream 1, and with only the old fabric-side count the
disable case failed with this line::

  ERROR at core cycle 9811 (8260.974 ns): stream 3 requested CTU 0 of a new enable
  while 1 fills of its earlier enable were unsent

3. Four-state reset
===================

On commit 721ef39 the four-state run of the synthesized netlist failed::

  FAIL: swi_ready unknown in 996 samples, first at 321.973 ns
  FAIL: swo_valid unknown in 990 samples, first at 331.973 ns
  FAIL: swo_last unknown in 990 samples, first at 331.973 ns
  FAIL: 2976 unknown samples, 1 stalls

The unknown came from bit 0 of the incoming FIFO's write pointer and from bit 0 of the
fabric side's drain count, which only the link clear reset. The mapped logic of each
feeds the flop's own output back through two gates, so the clear left the unknown in
place. The binary write pointers of both FIFOs and the binary drain count now also take
their own domain's reset. The Gray copies that cross keep the link clear alone, so a
reset of one domain moves nothing that the other side reads. Bit 1 of the Gray drain
count was clean once the binary count was.

4. Fill that follows a dropped fill
===================================

A dropped fill returns its bank to requested a cycle after the length error, so the
answer that follows it on ``swi_`` could meet a bank that is still filling and be refused.
The earliest cycles are given in the following table. They are counted from the cycle of
the length error, which is the header check of a header-only fill and the take of the
last word (or of the first surplus word) of a short or long fill.

=========================  ===========  ===========  ==============  ===========
Fill of the wrong length   Next header  Bank lookup  Bank requested  Spare
                           taken                     from            cycles
=========================  ===========  ===========  ==============  ===========
Header alone               +1           +2           +2              0
Short                      +2           +3           +2              1
Long, one surplus word     +1           +2           +2              0
=========================  ===========  ===========  ==============  ===========

A header waits two cycles for its check, and the first of them registers the bank lookup.
A short fill also holds the next header until its last word has left the fill port
register. The fabric cannot bring a header sooner, because these waits are on the core
side of the FIFO. The hazard is therefore not reachable from the ports, but two of the
cases have no spare cycle.

The packets run now sends the answer in the ``fab_clk`` cycle after the last word of every
fill of the wrong length, and fails if it does not. The phase for such fills runs twice,
first with a header-only, a long and a repeated fill on streams 0 to 2, then with short
fills of one to three random words on streams 0 and 2 and a header-only fill on stream 1.
Every stream must give output of the CTU behind the faulty fill, matched against the
model, and report error bit 4. A probe of the core side, which was not kept, saw the
answer's header taken at +1 after the header-only fill and at +2 after each short fill.

The check was tried against a scratch copy of the window whose drop waits one or two
cycles longer. The results with seeds 1 to 3 are given in the following table, where the
second column replaced the header-only and long fills with short ones.

=================  =============  ===========
Drop delay         Standard run   Short only
=================  =============  ===========
1 cycle (RTL)      PASS           PASS
2 cycles           FAIL           PASS
3 cycles           FAIL           FAIL
=================  =============  ===========

With a delay of 2 cycles and seed 1 the standard run failed with this line::

  ERROR at core cycle 31487 (26512.475 ns): stream 0 gave no output beat of CTU 2
  within 10000 cycles of its faulty fill, so its window bank 0 was left waiting

The RTL was not changed. The drop must not wait longer than it does now, and this bench
case guards that. The figures of run M5 are given in the following table.

=================================  ========================
Item                               Run M5
=================================  ========================
``test=packets``, seeds 1 to 6     PASS
``make lint``                      0 warnings
Bench runs                         12 of 12
Coverage, lines and branches       99.89% and 99.78%
Mutants, all and control           29 of 30, 19 of 20
``make xprop``                     PASS to 907.8 ns
Synthesized cells                  73,751
=================================  ========================

5. Result
=========

The figures before and after are given in the following table. Cells and area are from
the synthesis report and include the six SRAMs.

=================================  ========================  ========================
Item                               Commit 721ef39            Fixed tree
=================================  ========================  ========================
``test=packets`` header-only case  FAIL (stall)              PASS, in the standard run
``make xprop``                     FAIL, 2976 samples        PASS to 907.8 ns
Bench runs                         12 of 12                  12 of 12
Coverage, lines and branches       99.8% and 99.8%           99.89% and 99.78%
Mutants, all and control           29 of 30, 19 of 20        29 of 30, 19 of 20
Window model                       13.9 million states       10.9 million states
Synthesized cells                  74,244                    73,751
Synthesized area (um2)             13,427.5                  13,409.7
Line-swap cells                    5,128                     5,269
=================================  ========================  ========================

The survivors are the same two as in run M3. The cells of units that were not changed
also moved, by up to 241, because one mapping run covers every unit.

6. Placement of the frozen RTL
==============================

Run F2 took the fixed tree (commit 3a9279d) through placement, scan stitching, the clock
tree and global route with 5 threads, in the outline of the first placement. The figures
are given in the following table. The outline that the freeze takes follows from them
(specification, section 14.3). Detailed routing of run F2 was started and stopped, because
the route of run F1 showed that it would not end in this session.

=========================================  ========================
Figure                                     Run F2
=========================================  ========================
Standard cells placed, with taps           75,154
Standard-cell area placed                  10,647.5 um2
Utilization at placement                   47.1%
Setup WNS / TNS at SS, placement           -29.9 ps, -0.31 ns
Hold buffers after the tree                7,321
Setup WNS at SS, global route              -29.4 ps, TNS -2.44 ns
Hold WNS at FF, global route               -3.0 ps
Global-route overflow                      0
=========================================  ========================

7. Not checked
==============

The sign-off gate-level runs and the crossing check were not run on the fixed tree. The saturation of the fabric side's word count is not reached by any test. An
extra fill of the right length for a bank that is not requested still counts as an
answer, so the unanswered count stays one low until the stream's requests are all
answered.

The long fill with one surplus word was not isolated in the delayed-drop trial, and its
row in the table of section 4 follows from the RTL alone. The window model has no fill of
the wrong length and no cycle timing, so it was not run again.
