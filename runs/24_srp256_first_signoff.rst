srp256 first sign-off run, at commit 1eb1edd
============================================

``make LEVEL=srp256 signoff`` in a fresh clone of commit 1eb1edd, with
``build/`` empty, on 8 threads beside run 23 (the base at the same commit).
It took 89 minutes. Sign-off passed at the first attempt; three of the
project's own checks failed::

   eco input            setup   0.083 ns  tns    0.000 ns  hold slow   0.226 ns  fast   0.079 ns  violations: slew  12  ... macro nets 14  clock groups off 3
   eco round 1          setup   0.304 ns  tns    0.000 ns  hold slow   0.299 ns  fast   0.117 ns  violations: slew   0  ... macro nets  0  clock groups off 0
   SIGNOFF PASS srp256: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks failed: xprop scan-flush macro-hold

Clock tree
----------

The routed tree came out well under its placed estimate (run 22). On
sign-off's extraction at the slow corner the ``clk_core`` registers arrive
at 2.202 to 2.569 ns (midway, mean 2.418 ns), the latest at 2.736 ns late,
against the specification's 3.0 ns. ``sram_early`` achieved -1.094 ns
against its plan of -1.150 ns, its earliest pin -1.207 ns and its latest
-1.014 ns, each inside the 1.5 ns offset limit. The three late lines of the
placed tree (the two northern bank groups and the FIFO pair) are still the
late ones, and the ECO aimed the trimmed lines 0.1 ns early to balance them::

   eco clock: SRAM line sram_clock_buf_116 at 1.393 ns, target 1.273, off by +0.119
   eco clock: SRAM line sram_clock_buf_116 is late and has no trim buffer to take out
   eco clock: SRAM line sram_clock_buf_113 takes out sram_trim_buf_135 (0.121 ns)

.. table:: srp256 at sign-off (run 24) against the base (run 21)

   ========================================= ================ ================
   Figure (slow corner unless named)         srp256, run 24   base, run 21
   ========================================= ================ ================
   setup slack, func                         +0.294 ns        +0.324 ns
   hold slack, fast corner                   +0.117 ns        +0.077 ns
   insertion delay, late                     2.736 ns         2.843 ns
   skew, clk_core                            0.367 ns         0.562 ns
   ``sram_early`` mean (plan)                -1.094 (-1.15)   -1.238 (-1.3)
   hold cells                                1,281 (2.54%)    1,160 (2.33%)
   workload power, typical                   92.030 mW        76.701 mW
   IR drop                                   0.049%           0.051%
   DRC (deck time)                           0 (1,980 s)      0 (1,425 s)
   placed cells (sign-off)                   45,929           44,929
   ========================================= ================ ================

The macros draw 71.35 mW of srp256's 92.03 mW, against 55.28 mW in the base,
since each 1024 x 32 bank takes about 2 mW more on the same accesses; the
clock buffers take 0.43 mW less (the run's power report, against
``runs/21_power_summary.json``).

The worst data edge at the slow corner on sign-off's extraction is 1.449 ns
(``u_sample_in.port_data[220]`` D), under the block's 1.5 ns limit.

What failed, and the fixes
--------------------------

- ``xprop`` and ``scan-flush`` stopped in Icarus with
  ``Unknown module type: RM_IHPSG13_2P_1024x32_c2_bm_bist``: their model list
  named only the 512 x 32. With the 1024 x 32 model added
  (``scripts/sim_models.py``), both pass on this run's netlists.
- ``macro-hold`` failed at the fast corner in both modes::

     macro-hold: FAIL func fast_1p32V_m40C: worst 0.117 ns at g_bank[7].u_bank.u_sram.u_macro/A_DIN[18], margin 0.15 ns

  The ECO's first round estimated the fast hold at +0.150 ns, and once routed
  it read +0.117 ns, but the round counted as clean, since its criterion was
  hold at or above zero, and no second round ran. The ECO now counts the
  macro inputs' worst hold slack over both corners and calls a round clean
  only at the schedule's 0.15 ns; on this run's final database its measure
  reads ``macro hold 0.117 ns`` and the verdict ``keep``, so a second round
  follows.

Commit c37b50c carries both fixes, and runs 25 and 26 rebuild both levels
from it.
