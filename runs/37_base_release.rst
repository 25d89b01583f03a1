Base release run, at commit f1317df
===================================

``make signoff`` in a fresh clone of commit f1317df, with ``build/`` empty
and no commit made in the clone during the run, on 8 threads beside run 38.
It took 160 minutes and gave SIGNOFF PASS, with every project check
passing::

   SIGNOFF PASS srp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock-report: PASS
   macro-hold: PASS func fast_1p32V_m40C: worst 0.156 ns at u_out_fifo.u_sram_high.u_macro/A_DIN[4], margin 0.15 ns
   power-report: PASS
   own checks passed

The commit plans the base's ``sram_early`` group 1.25 ns before the
``clk_core`` register mean instead of 1.3 ns. On the placed tree no line
gets a trim at either plan, and the register root delay is tried and not
kept at either (it would take the latest register to 3.012 ns), so the
clock tree is the same as run 36's::

   srp: SRAM group +0.063 ns from plan, latest register 2.913 ns late
   srp: a register root delay would leave the SRAM group -0.032 ns from plan, latest 3.012 ns; not kept

Global route ended without overflow after extra iterations, detailed
routing took 33 minutes with no violation, and the ECO took three rounds
with the same figures as run 36's::

   eco input     setup -0.082 ns  hold fast 0.079 ns  slew 100  macro nets 22  macro hold 0.103 ns  schedule 0.101 ns
   eco round 3   setup  0.437 ns  hold fast 0.150 ns  slew   0  macro nets  0  macro hold 0.156 ns  schedule 0.099 ns

The final database has the same SHA-256 as run 36's (``524808...``), so
every figure of run 36 repeats, and the clock report now judges the group
against the 1.25 ns plan::

   func   clk_core       7046   2.477   2.220   2.769  0.548    2.945
   sram_early     func      20   -1.250   -1.147   0.103   -1.271  -0.819

.. table:: The base at sign-off, run 37 (RTL of 7ebdbe2) against run 27 (release 1.3)

   ========================================= ================== ==================
   Figure (slow corner unless named)         run 37             run 27
   ========================================= ================== ==================
   setup slack, func                         +0.457 ns          +0.372 ns
   hold slack, fast corner                   +0.149 ns          +0.076 ns
   macro input hold, fast corner             +0.156 ns          +0.176 ns
   insertion delay, clk_core, late           2.945 ns           2.843 ns
   skew, clk_core                            0.548 ns           0.562 ns
   ``sram_early`` mean (plan)                -1.147 ns (-1.25)  -1.236 ns (-1.3)
   ``sram_early`` pins                       -1.271 to -0.819   -1.304 to -1.025
   hold cells                                1,072 (2.13%)      1,160 (2.33%)
   starting utilization                      52.20%             51.96%
   synthesized cells                         38,091             36,109
   placed cells, ties apart                  39,712             \-
   workload power, typical                   76.432 mW          76.702 mW
   static IR drop                            0.045%             0.051%
   worst data transition                     1.452 ns           1.473 ns
   DRC                                       0 (2,170 s)        0 (1,858 s)
   ========================================= ================== ==================

Hold slack in shift mode at the fast corner is +0.150 ns. The worst data
transition is read by ``report_check_types -max_slew`` on sign-off's slow
extraction with the functional constraints (pin ``_37470_/A``). The power
report is ``runs/37_power_report.txt`` and the layout picture
``runs/srp_routed.png``.

``signoff run signoff/srp.toml --release`` on this database, after the
record was written, gave ``SIGNOFF PASS srp: 30 passed``. ``make views
VIEWS_PARASITICS=build/signoff/srp/parasitics`` built every view and checked
each model against the block's own timing (largest difference 0.007 ns, at
the slow corner). ``make release-reports`` and ``make integration-notes
INTEGRATION_RUN="run 37" RELEASE=1.3.1`` wrote the base's skew schedule,
hold report and integration notes from this build.
