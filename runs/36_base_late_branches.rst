Base at commit 2e36a95, from the clock tree: insertion met, SRAM group 3 ps late
================================================================================

Run 36 is ``make signoff`` at commit 2e36a95 in run 32's clone. Synthesis,
floorplan and placement found their inputs unchanged in content and were
kept (run 29's placement), and the run rebuilt the base from the clock tree
with the late-branch step, which took out 22 of the tree builder's delay
buffers ahead of clock-gate branches whose registers all arrived late::

   srp: 22 delay buffers taken out ahead of late branches
   srp: SRAM group +0.113 ns from plan, latest register 2.913 ns late

against 3.061 ns in run 35 at the same point. Global route ended without
overflow after 21 extra iterations, and detailed routing took 24 minutes
with no violation. The ECO took three rounds::

   eco input     setup -0.082 ns  hold fast 0.079 ns  slew 100  macro nets 22  clock groups off 1  macro hold 0.103 ns  schedule 0.151 ns
   eco round 1   setup  0.438 ns  hold fast 0.103 ns  slew   3  macro nets  2  clock groups off 1  macro hold 0.146 ns  schedule 0.148 ns
   eco round 2   setup  0.439 ns  hold fast 0.150 ns  slew   0  macro nets  0  clock groups off 1  macro hold 0.157 ns  schedule 0.149 ns
   eco round 3   setup  0.437 ns  hold fast 0.150 ns  slew   0  macro nets  0  clock groups off 1  macro hold 0.156 ns  schedule 0.149 ns

The clock report, run by hand on sign-off's extraction as soon as sign-off
had written it, meets the insertion delay and misses the skew schedule by
3 ps::

   func   clk_core       7046   2.477   2.220   2.769  0.548    2.945
   sram_early     func      20   -1.300   -1.147   0.153   -1.271  -0.819
   MISS sram_early mean is +0.153 ns from plan, tolerance 0.15

Taking the delay buffers out brought the register mean 0.17 ns earlier
(2.477 against 2.649 ns in run 35), while the SRAM lines, which leave the
``clk_core`` mux ahead of the register tree, stayed where they were. Their
lines have few trim buffers left to take out, so the ECO held the group at
0.149 ns from its plan on its own estimate, and sign-off's extraction reads
0.153 ns.

Sign-off itself passed, and so did every other project check::

   SIGNOFF PASS srp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   macro-hold: PASS func fast_1p32V_m40C: worst 0.156 ns at u_out_fifo.u_sram_high.u_macro/A_DIN[4], margin 0.15 ns
   own checks failed: clock-report

The base is therefore not signed off in this release. The next step is to
bring the SRAM lines earlier by the few picoseconds the schedule needs, or
to plan the base's ``sram_early`` offset nearer the register mean, as srp256
plans 1.15 ns, since setup has 0.44 ns of room; either changes the clock tree
and needs a rebuild from it.
