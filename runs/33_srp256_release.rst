srp256 release run, at commit 0fe75b3
=====================================

``make LEVEL=srp256 signoff`` in a fresh clone of commit 0fe75b3, with
``build/`` empty and no commit made in the clone during the run, on 8
threads beside runs 30 and 32. It took 173 minutes and gave SIGNOFF PASS,
with every project check passing::

   SIGNOFF PASS srp256: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   macro-hold: PASS func fast_1p32V_m40C: worst 0.174 ns at g_bank[4].u_bank.u_sram.u_macro/A_DIN[17], margin 0.15 ns
   own checks passed

Up to the ECO's input it repeats run 30 (same figures). Global route needed
four extra iterations and ended without overflow, and detailed routing took
39 minutes with no violation. The ECO took two rounds::

   eco input     setup 0.292 ns  hold fast 0.068 ns  slew 35  macro nets 25  clock groups off 3  macro hold 0.068 ns  schedule 0.142 ns
   eco round 1   setup 0.289 ns  hold fast 0.137 ns  slew  2  macro nets  0  clock groups off 0  macro hold 0.137 ns  schedule 0.087 ns
   eco round 2   setup 0.288 ns  hold fast 0.162 ns  slew  0  macro nets  0  clock groups off 0  macro hold 0.174 ns  schedule 0.089 ns

No round put in a second trim buffer for one group, so the repeated name that
stopped run 32's ECO (fixed in f4b8931) did not arise; at f4b8931 the run
names and builds everything the same way. The flow inputs of srp256 are the
same at 0fe75b3 and at the later commits up to this record.

.. table:: srp256 at sign-off, run 33 (RTL of 7ebdbe2) against run 28 (release 1.3)

   ========================================= ================ ================
   Figure (slow corner unless named)         run 33           run 28
   ========================================= ================ ================
   setup slack, func                         +0.329 ns        +0.295 ns
   hold slack, fast corner                   +0.160 ns        +0.121 ns
   macro input hold, fast corner             +0.174 ns        +0.174 ns
   insertion delay, clk_core, late           2.666 ns         2.731 ns
   skew, clk_core                            0.412 ns         0.364 ns
   ``sram_early`` mean (plan -1.15)          -1.057 ns        -1.094 ns
   ``sram_early`` pins                       -1.222 to -0.941 -1.207 to -1.016
   ``clk_ring`` under ``clk_scan``           +0.038 ns        +0.059 ns
   hold cells                                1,963 (3.80%)    1,951 (3.82%)
   starting utilization                      52.14%           51.99%
   synthesized cells                         38,606           36,908
   placed cells, ties apart                  41,107           39,980
   workload power, typical                   92.337 mW        92.067 mW
   static IR drop                            0.045%           0.049%
   DRC                                       0 (2,591 s)      0 (2,165 s)
   ========================================= ================ ================

``signoff run signoff/srp256.toml --release`` on this database, after the
record was written, gave ``SIGNOFF PASS srp256: 30 passed``. ``make
LEVEL=srp256 views`` built every view and checked each model against the
block's own timing (1,452 figures at each corner, the largest difference
0.002 ns). ``make LEVEL=srp256 release-reports`` and ``make LEVEL=srp256
integration-notes INTEGRATION_RUN="run 33" RELEASE=1.3.1`` wrote the skew
schedule, hold report and integration notes of srp256 from this build. The
notes' generator stopped once on its own check that the worst IR cells are
clock buffers (run 33's worst VDD cell is an input buffer); the notes now name
the worst cells instead, and were generated with that change, which is later
than 0fe75b3. The power report is ``runs/33_power_report.txt``.
