.. ============================================================================
.. status_reply_1.rst : status reply under rec_ready back-pressure
.. ============================================================================

====================================================
Runs D5 and M7: status reply under back-pressure
====================================================

1. What was run
===============

Run D5 is ``make status-starve-test`` (tests/status/status_starve_tb.sv) on the RTL of
41140d9 and of 5d6a4bc, each from an empty build folder. The test holds ``rec_ready`` 1
on and 1 off while a 32x32 luma unit and a 16x16 Cb and Cr unit of stream 3 stream out
(128, 32 and 32 beats). Case 1 sends one status request once eight luma beats have left.
Case 2 sends three requests in a row, whose third word fills the port register behind the
second. The test fails when more than 14 unit beats leave between a request and its reply,
when ``cmd_ready`` stays low over 64 cycles after the third word, or when it rises only
after the last unit beat. The same test also ran on 5d6a4bc in copies with ``fab_clk`` at
150 MHz and 1.2 GHz and with ``core_clk`` at 300 MHz, each reset held for at least 16
cycles of the slower clock. These copies are not kept.

Run M7 is ``signoff run signoff/ipr.toml --only lock,design,bench,coverage,mutants -j 4``
on 5d6a4bc, in a checkout beside the lock.

2. Cause
========

The output side takes a status reply only while two of its 8 slots are free, and the
credit that lets PS release an intra beat was given whenever one slot was free. Under
``rec_ready`` back-pressure every slot that a pop freed went to the next PS release, so the
count stayed at 7 or 8. The reply stayed in the scheduler's ``st_valid_q``, and the credit
hold that opens a gap for it never started. A second request then waited in the decode
register, and one more word in the port register dropped ``cmd_ready`` for every stream
until PS paused. Commit 5d6a4bc withholds the credit while a reply waits
(``st_valid && !st_ready_q`` in ``ipr_recon_out``), so the slots drain to two free.

3. Result
=========

The figures of each run of the test are given in the following table::

  RTL                       Case 1 reply           Case 2 replies                  cmd_ready after third word
  41140d9 (before)          184 beats, 368 cycles  184, 183, 182 beats; 368, 369   low 352 cycles
                                                   and 369 cycles
  5d6a4bc                   10 beats, 20 cycles    10, 9, 8 beats; 20, 21, 21      high after 4 cycles
  5d6a4bc, fab_clk 150 MHz  10 beats, 20 cycles    10, 9, 8 beats                  high after 4 cycles
  5d6a4bc, fab_clk 1.2 GHz  10 beats, 20 cycles    10, 9, 8 beats                  high after 4 cycles
  5d6a4bc, core_clk 300 MHz 10 beats, 20 cycles    10, 9, 8 beats                  high after 4 cycles

The log of 41140d9 ends::

  ERROR at 475.309 ns: status reply of stream 3 left behind 184 unit beats, at most 14 allowed
  ERROR at 1108.493 ns: case 2: cmd_ready low for 352 cycles after the third word, at most 64 allowed
  BENCH FAIL: 5 errors, case 1 reply after 184 beats, 368 cycles; ...

Run M7 passed every group. The bench kept its figures (7.765 samples a cycle at 8 lanes,
loop 11 cycles at the ports). The mutant draw changes with the RTL, and two of 30 mutants
survived the locked bench::

  survivor 4:  rtl/ipr_ref_build.sv:246, reset value of the filter's step copy inverted
  survivor 16: rtl/ipr_recon_out.sv:99, '!(st_valid && !st_ready_q)' stuck at 1

Survivor 4 is the one that ``make formal`` catches (runs/step_copies_1.rst). Survivor 16
removes the new credit term, which gives the RTL of 41140d9 for ``credit_q``, and
``make status-starve-test`` fails on that RTL as shown above. The locked bench sends its
status requests with ``rec_ready`` high or with the output side quiet, so it cannot see
either mutant.

4. Not checked
==============

The bound of 14 unit beats comes from the test, not from a proof. By the credit and
slot counts a lone request is answered behind at most about 11 unit beats, but that count
was reasoned from the RTL and not checked by a formal tool. The frequency copies ran only
this test, not the locked bench.
