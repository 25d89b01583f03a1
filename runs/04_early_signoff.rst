Early sign-off of the constraints
=================================

``make early`` ran the sign-off command's early checks on the globally placed
database in both modes. The first run failed on port budgets::

   FAIL  sdc          18 of 22 items passed, 38 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns (the SDC has [0, 3.4] ns as written at slow_1p08V_125C)
           fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 4 more: no [[timing.port]] gives output_ns (the SDC has [0, 3.4] ns as written at slow_1p08V_125C)
           fail input_delay/shift: clu_data[0], clu_data[10], clu_data[11] and 277 more: no [[timing.port]] gives input_ns (the SDC has [0, 16] ns as written at slow_1p08V_125C)
           fail output_delay/shift: clu_ready, out_data[0], out_data[10] and 80 more: no [[timing.port]] gives output_ns (the SDC has [0, 16] ns as written at slow_1p08V_125C)

The specification gives budgets for the functional pins in functional mode
only. Every delay that the SDCs set must have a stated budget, so the project's
sign-off configuration now states one for the scan pins in functional mode and
for every toggling pin in shift mode, each at 40% of the period of its clock.

The same run's timing report showed ``scan_out[7]`` timed against
``clk_core`` through the crossing exception, because chain 7 holds the
``clk_ring`` registers. Chain 7's pins are now budgeted against ``clk_ring``
in ``srp_func.sdc``, and ``scan_in[7]`` and ``scan_out[7]`` leave the crossing
exceptions.

==============  ==================  ==================
Check           Before              After
==============  ==================  ==================
lock            pass                pass
constrained     19 of 19            19 of 19
exceptions      3 of 3              3 of 3
sdc             18 of 22            22 of 22
verdict         SIGNOFF FAIL        SIGNOFF PARTIAL
==============  ==================  ==================

An early run judges constraints only. Slack, clock latency and the reference
pins of the port delays come with the routed database.
