First clock tree, routing and sign-off run
==========================================

This run took the run 07 placement (commit 15b414b for the flow, a46cf4b for
the bench fix) through the stock clock tree, global and detailed routing, fill
and GDS with ``make cts route finish``, then ran the sign-off command by
groups on the result (``--only`` with its own ``--out`` each) and the
project's own clock, hold and utilization reports.

Global routing first hung in the stock metrics report after its repair::

   Report metrics stage 5, global route...

and nothing followed for 17 minutes. With clocks propagated, ``test_mode``
selects the clock ahead of the port budgets' reference pins, and the report's
path search never ends. We stopped the run, set ``SKIP_REPORT_METRICS = 1``
in ``flow/route.mk``, and routed again from the clock tree database.

The tree and the two repairs::

   [INFO RSZ-0032] Inserted 1009 hold buffers.        (after the tree)
   [INFO RSZ-0032] Inserted 186 hold buffers.         (at global route)
   [INFO DRT-0199]   Number of violations = 0.

Figures
-------

========================================  ===========================  ===============================
Figure                                    Value                        Source
========================================  ===========================  ===============================
Setup slack, func, slow                   -1.356 ns (9 endpoints)      sign-off slack
Setup slack, flow's own repair            +0.028 ns                    global-route repair log
Hold slack, worst over modes and corners  -1.008 ns (shift, ring out)  sign-off slack
Hold slack, func, fast                    -0.024 ns (14 endpoints)     sign-off slack
Router violations, opens, shorts          0                            sign-off routing
Antenna violations                        0                            sign-off antenna
Static IR drop                            0.06%                        sign-off ir
Power on the workload                      91.4 mW (55.3 in macros)    sign-off power
Placed cells, all kinds                   45,774                       sign-off placement
Cell area                                 899,951 um2                  sign-off placement
Starting utilization                      51.96%                       own util report
Hold cells                                2.17% of cell area           own hold report
clk_core insertion delay, late            3.954 ns                     own clock report, on 4_cts
Skew in shift mode                        2.140 ns                     own clock report, on 4_cts
sram_early mean from plan                 +1.301 ns                    own clock report, on 4_cts
========================================  ===========================  ===============================

The sign-off groups that pass: placement, macros, grid, routing, antenna,
power, ir, size, structure, equiv, rtl, crossings, corners, parasitics, sdc,
constrained, exceptions, gatesim, drc (the kit's main and extra rules, 1662 s)
and lvs (505 s), and the function checks. The IR figure
feeds the grid at every TopMetal1 strap, as the chip grid will, so the chip
grid's own drop comes on top of it and the figure is a lower bound.

Causes of the misses
--------------------

* Setup: the coverage check from the window register to ``job_valid``. The
  flow repaired it to +0.028 ns without the 5% derates and with its own
  parasitics; sign-off reads 1.38 ns less. Next step: retime the
  ``job_valid`` term (any crystal selected) out of the loop, since the header
  and job can be pushed on the slot hit alone and the empty job dropped by
  the address generator.
* Hold into the bank macros' ``A_DIN`` and the clock misses all come from
  the stock tree: the macro clock pins sit at the register mean instead of
  1.3 ns early, the ``clk_ring`` tree is 1.8 ns early under ``clk_scan``, and
  insertion is 3.95 ns from the south pin. The tree must be built by our
  own script: the macro branch first, the register tree from a trunk at the
  spine centre, and a delay at the ``clk_ring`` root.
* Electrical: 100 pins over slew at the slow corner and the SRAM address pins
  over their typical limit. The flow repaired slew at placement only.

The scan flush passed on the final netlist: all eight chains (1006 flops in
chains 0 to 5, 1001 in chain 6, 166 ``clk_ring`` flops in chain 7) shifted
their pattern with no wrong or unknown bit. The X check failed in shift mode
(run 09 has the cause and fix). Not run here: an ECO,
and one whole sign-off run in a single command, so ``record`` is open.
