Base rebuild with the shared scripts, at commit 1eb1edd
=======================================================

``make signoff`` for the base in a fresh clone of commit 1eb1edd, with
``build/`` empty, on 8 threads beside run 24 (srp256), to see what the
scripts that both levels now share do to the base (design review, row D4).
It took 132 minutes, the last 35 of them at a lower priority than runs 25
and 26. It passed: SIGNOFF PASS and every project check::

   SIGNOFF PASS srp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   macro-hold: PASS func fast_1p32V_m40C: worst 0.176 ns at u_out_fifo.u_sram_low.u_macro/A_DIN[1], margin 0.15 ns
   Total 76.702 mW, limit 77.000 mW
   own checks passed

What the shared scripts changed
-------------------------------

Up to the routed database nothing: the flow by level finds the masters by
query in the base's order, and ``4_cts.odb`` is byte-identical to run 21's
(its tree log too). The ECO is where the base moves, since it now mends
against the block's 1.5 ns data transition limit, which the sign-off
constraints of both levels carry. Its input is run 21's, with 54 pins over
the limit on the ECO's extraction::

   eco input    setup -0.022 ns  hold slow 0.292 ns  fast 0.080 ns  violations: slew  54 ... macro nets 19  skew 0.571 ns
   eco round 1  setup  0.323 ns  hold slow 0.295 ns  fast 0.087 ns  violations: slew   0 ... macro nets  1  skew 0.571 ns
   eco round 3  setup  0.326 ns  hold slow 0.295 ns  fast 0.087 ns  violations: slew   0 ... macro nets  0  skew 0.571 ns

.. table:: Base at sign-off, run 23 against release 1.2 (run 21)

   ================================= ================= =================
   Figure (slow corner unless named) run 23            run 21
   ================================= ================= =================
   setup slack, func                 +0.372 ns         +0.324 ns
   hold slack, shift, fast corner    +0.076 ns         +0.077 ns
   hold slack, func, fast corner     +0.087 ns         +0.087 ns
   insertion delay, late             2.843 ns          2.843 ns
   skew, clk_core                    0.562 ns          0.562 ns
   ``sram_early`` mean (plan -1.3)   -1.236 ns         -1.238 ns
   macro input hold, fast            +0.176 ns         +0.176 ns
   hold cells                        1,160 (2.33%)     1,160 (2.33%)
   workload power, typical           76.702 mW         76.701 mW
   cell area                         812,428 um2       812,330 um2
   ================================= ================= =================

The coverage loop, release 1.2's worst path, now reads +0.402 ns (run 21:
+0.324 ns), so the worst functional path is ``clu_valid`` into the cluster
port register at +0.372 ns, the same path and slack as run 21's second. We
did not trace which of the ECO's sized or buffered drivers moved the loop.
Every other figure is within a picosecond or two of release 1.2's.

On sign-off's slow-corner extraction the worst data edge is now 1.473 ns
(``place21409/A``, an ``sg13g2_buf_2`` input), and no pin is over the
1.5 ns limit; run 21 had 28 over it, the worst at 1.859 ns (read with the
same script, ``set_max_transition`` at 1.5 ns, on each run's final database).

Not run here: ``--release`` and ``make views``, which run 25 covers at the
release commit.
