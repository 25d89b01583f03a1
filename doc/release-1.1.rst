SRP release 1.1
###############

Release 1.1 hands the ``srp`` block to chip integration from the database of
run 16, which sign-off passes: ``signoff run signoff/srp.toml`` gives
SIGNOFF PASS with nothing pending, and so does ``--release``. The project's
own checks all pass on sign-off's extraction, and ``make views`` builds and
checks every view. Release 1.0 (run 13) stays described in its own notes.

What changed since release 1.0
==============================

- Each data port's buffer stands at its pin, and the port net is
  dont_touch. Run 13 had the buffer of 113 ports 60 to 1,411 um from the
  pin; the chip now sees one cell's input at each input pin (``scan_in[4]``:
  4.6 fF in the slow model, 252 fF before), and the timing models agree with
  the block's own timing within 0.017 ns (0.077 ns before).
- The clock tree: registers that the tree builder hangs beside clock buffers
  on the tree's upper levels get a leaf buffer each; slew splits after the
  tree judge register pins only, and none lies under a clock gate; the
  tree builder's delay buffers ahead of the ungated register tree come out
  while the latest register gets earlier; and when the bare SRAM clock
  lines are late for the schedule, the register root takes a delay buffer.
  The schedule is measured midway between early and late arrival, as the
  clock report judges it.
- The ECO mends register clock pins over 0.18 ns at the slow corner with a
  copy of their net's buffer, sizes drivers by their database names, and
  rejects a round that widens the skew.
- The runs are recorded in runs/: 14 (variants on run 13's databases), 15
  (a clean rebuild stopped after its ECO was rejected) and 16.

How to rebuild
==============

From a clean checkout of the release commit, with the tools that the README
lists::

   make signoff
   make views VIEWS_PARASITICS=build/signoff/srp/parasitics

Run 16 ran its flow stages at commit 901b134, its ECO at 77bc061 and its
sign-off step at 8c0cc5a, in one clone; the commits after 901b134 change the
ECO script, ``signoff/pending`` and documents. On this machine the flow
stages took about 50 minutes, the ECO 43 and the sign-off run with the own
checks 33.

Sign-off verdicts
=================

.. table:: Sign-off on the run 16 database

   ============================================== ===============================================================
   Command                                        Verdict
   ============================================== ===============================================================
   ``signoff run signoff/srp.toml --record``      SIGNOFF PASS: 29 groups pass, none pending
   (through ``make signoff``)
   ``signoff run signoff/srp.toml --release``     SIGNOFF PASS: 30 groups pass, the record comparison among them
   ``make own-checks``                            every check passes
   ``make views``                                 every view built and checked; models within 0.017 ns
   ============================================== ===============================================================

Setup slack is +0.216 ns at the slow corner and hold slack +0.136 ns at the
fast corner. The ``clk_core`` insertion delay is 2.973 ns against 3.0, skew
0.584 ns against 0.6, the SRAM group 1.230 ns early against a plan of 1.3 ns,
the worst clock pin 135.4 ps at the typical corner against 150, hold cells
4.72% of the cell area, and the static drop 0.065% per rail at the chip
grid's crossings.

Open items
==========

- One mutant of the packer (the flag of a data word's sample 0) survives
  with no killing test and no proof; no legal input shows it
  (doc/verification.rst). It is the project's own pending row.
- The insertion delay and the skew meet their limits by 27 and 16 ps. A
  rebuild that places differently can land on either side; the run record
  gives the figures that post-CTS estimates for them.
