Base at commit f4b8931, ECO and sign-off again: insertion delay missed
======================================================================

Run 35 is ``make signoff`` at commit f4b8931 in run 32's clone, whose build
held run 32's databases. Every stage up to the routed database found its
inputs unchanged in content and was kept, so the run redid the ECO, with the
repeated-name fix, and sign-off. It took 90 minutes beside run 33.

The ECO's first round repeated run 32's, and the second and third put in the
trim buffers that run 32 could not, bringing the macro inputs to the check's
0.15 ns with one picosecond to spare::

   eco round 1   setup 0.328 ns  hold fast 0.083 ns  slew 0  macro nets 0  clock groups off 1  macro hold 0.139 ns  schedule 0.077 ns
   eco round 2   setup 0.322 ns  hold fast 0.080 ns  slew 0  macro nets 0  clock groups off 1  macro hold 0.149 ns  schedule 0.060 ns
   eco round 3   setup 0.323 ns  hold fast 0.098 ns  slew 0  macro nets 0  clock groups off 1  macro hold 0.151 ns  schedule 0.060 ns

Sign-off passed (``SIGNOFF PASS srp: 29 passed``), and every project check
but the clock report::

   macro-hold: PASS func fast_1p32V_m40C: worst 0.151 ns at u_out_fifo.u_sram_low.u_macro/A_DIN[5], margin 0.15 ns
   MISS clk_core register insertion delay is 3.126 ns (late), limit 3.0
   clock-report: FAIL

.. table:: Base at sign-off, run 35 (RTL of 7ebdbe2) against run 27 (release 1.3)

   ========================================= ================ ================
   Figure (slow corner unless named)         run 35           run 27
   ========================================= ================ ================
   setup slack, func                         +0.308 ns        +0.372 ns
   hold slack, fast corner                   +0.099 ns        +0.076 ns
   macro input hold, fast corner             +0.151 ns        +0.176 ns
   insertion delay, clk_core, late           3.126 ns         2.843 ns
   clk_core register mean                    2.649 ns         \-
   skew, clk_core                            0.534 ns         0.562 ns
   ``sram_early`` mean (plan -1.3)           -1.237 ns        -1.236 ns
   hold cells                                1,189 (2.36%)    1,160 (2.33%)
   starting utilization                      52.20%           51.96%
   synthesized cells                         38,091           36,109
   workload power, typical                   76.515 mW        76.702 mW
   static IR drop                            0.042%           0.051%
   DRC                                       0 (2,053 s)      0 (1,858 s)
   ========================================= ================ ================

The clock-tree stage had already estimated the latest register at 3.061 ns
(``srp: SRAM group +0.119 ns from plan, latest register 3.061 ns late``),
with the tree builder's delay buffers in place: release 1.2's placement met
the limit with them, this one, which global route needed (run 29), does not.
srp256 takes those buffers out ahead of clock-gate branches whose registers
all arrive late since run 22 (34 buffers in run 33). Commit 2e36a95 does the
same for the base, and run 36 rebuilds the base from the clock tree in this
clone.
