.. ============================================================================
.. rtl_fixes_1.rst : header-only fill and four-state pointer reset
.. ============================================================================

=======================================================
Runs X1 and M4: fill length and four-state reset fixes
=======================================================

1. What was run
===============

``make synth xprop`` was run on commit 721ef39 and again on the fixed tree (run X1).
``build/sim/Vipr_tb +test=packets +case=header_only`` was run on commit 721ef39, and the
case then joined the standard ``test=packets`` run. After both fixes ``make lint``,
``make model``, every bench run and
``signoff run signoff/ipr.toml --only bench,coverage,mutants`` were run (run M4).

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

4. Result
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

5. Not checked
==============

The sign-off gate-level runs, the crossing check and placement timing were not run on the
fixed tree. The saturation of the fabric side's word count is not reached by any test. An
extra fill of the right length for a bank that is not requested still counts as an
answer, so the unanswered count stays one low until the stream's requests are all
answered.
