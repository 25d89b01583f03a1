srp256 release run, at commit cf1b788
=====================================

``make LEVEL=srp256 signoff`` in a fresh clone of commit cf1b788, with
``build/`` empty and no commit during the run, on 8 threads beside run 27
(the base at the same commit). It took 120 minutes and gave SIGNOFF PASS,
with every project check passing::

   SIGNOFF PASS srp256: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   macro-hold: PASS func fast_1p32V_m40C: worst 0.174 ns at g_bank[7].u_bank.u_sram.u_macro/B_ADDR[2], margin 0.15 ns
   own checks passed

Up to the routed database the run repeats run 24 to the digit (same ECO
input). The ECO now takes three rounds, since it holds the macro inputs to
0.15 ns and repairs hold to 0.17 ns::

   eco input     setup 0.083 ns  hold fast 0.079 ns  slew 12  macro nets 14  clock groups off 3  macro hold 0.081 ns
   eco round 1   setup 0.306 ns  hold fast 0.122 ns  slew  0  macro nets  0  clock groups off 1  macro hold 0.129 ns
   eco round 2   setup 0.306 ns  hold fast 0.122 ns  slew  0  macro nets  0  clock groups off 1  macro hold 0.145 ns
   eco round 3   setup 0.306 ns  hold fast 0.121 ns  slew  0  macro nets  0  clock groups off 1  macro hold 0.174 ns

Each round's estimate before routing read 0.171 ns at the macro inputs, and
routing took 0.026 to 0.042 ns of it back in the first two rounds. The rounds
took 20, 9 and 8 minutes.

.. table:: srp256 at sign-off, run 28 against run 24

   ========================================= ================ ================
   Figure (slow corner unless named)         run 28           run 24
   ========================================= ================ ================
   setup slack, func                         +0.295 ns        +0.294 ns
   hold slack, fast corner                   +0.121 ns        +0.117 ns
   macro input hold, fast corner             +0.174 ns        +0.117 ns
   insertion delay, late                     2.731 ns         2.736 ns
   skew, clk_core                            0.364 ns         0.367 ns
   ``sram_early`` mean (plan -1.15)          -1.094 ns        -1.094 ns
   ``sram_early`` pins                       -1.207 to -1.016 -1.207 to -1.014
   ``clk_ring`` under ``clk_scan``           +0.059 ns        +0.054 ns
   hold cells                                1,951 (3.82%)    1,281 (2.54%)
   workload power, typical                   92.067 mW        92.030 mW
   worst data edge                           1.449 ns         1.449 ns
   ========================================= ================ ================

The ECO's 0.17 ns hold margin added 670 hold cells, 609 of them on scan
paths, which meet hold at the fast corner in shift mode with less room than
functional paths. They add 0.04 mW to the workload's power and stay far
under the specification's 8% of cell area.

The power report compares srp256 with release 1.2's base: the macros take
71.35 mW against 55.28 mW (each 1024 x 32 bank about 2 mW more on the same
accesses), the clock buffers 6.14 against 6.58 mW, and the total is 92.067 mW
against 76.701 mW (+20.0%).

``signoff run signoff/srp256.toml --release``, started before the run had
written its record, failed its record check (``runs/signoff.csv has no row
for srp256``) and passed every other item; it was run again on the same
database after the record was written, where it passed::

   SIGNOFF PASS srp256: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make LEVEL=srp256 views`` built every view and checked each model against
the block's own timing (1,452 figures at each corner, the largest difference
0.002 ns), and ``make LEVEL=srp256 release-reports`` and
``make LEVEL=srp256 integration-notes INTEGRATION_RUN="run 28" RELEASE=1.3``
wrote ``doc/skew_schedule-srp256.rst``, ``doc/hold_report-srp256.rpt`` and
``doc/integration-srp256.rst`` from this build. The notes' generator first
stopped on a check that took a latest SRAM group that differs between the
corners for a fault (the bank lines are latest at one corner, the FIFO pair's
at another); it now names the latest group at each corner, and the notes were
generated with that change, which is later than cf1b788.
