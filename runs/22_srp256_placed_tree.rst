srp256 placement and placed tree
================================

The derivative's first layout, in the working build at commits b1f129e and
1eb1edd: synthesis with ``SRP_PERIODS`` = 256, the floorplan from the
level's own utilization report, global and detailed placement, and two builds
of the clock tree on the same placement. It decided the outline, kept the
``sram_early`` plan at 1.15 ns and added the late-branch step to the tree.

Outline and placement
---------------------

Synthesis gives 562,994 um2 of cells (ABC's buffers removed) and the ten
macros 2,414,639 um2, so 52% at an aspect of 1.3 is a core of 2098.56 x
2729.16 um (51.99%) in a die of 2118.72 x 2751.84 um, 5.83 mm2 against the
ceiling of 5.90 mm2. The base's rounding on the base's synthesis gives back
release 1.2's 1746.24 x 2271.78 um exactly. Placement::

   [INFO GPL-1014] Final placement area: 816500.78 (+9.22%)
   srp placed instances 35467 (without 6624 tie cells, 10 macros, fill and decap)
   srp cell area 762750 um2, macro area 2414639 um2, core 5727306 um2, utilization 55.5%
   srp setup wns 0.008 ns, tns 0.00 ns

The final overflow of global placement is 0.10 and its routability
congestion 1.08 (base 1.10). The floorplan and placed checks pass in every
mode, and no cell lies in a keep-out after legalization. The picture by unit
(``runs/22_srp256_units.png``) keeps the base's order, with the wider spine
holding the queue, expander and coverage stage in its north half. The worst
path at placement runs from ``clu_valid`` through the port's
``sg13g2_buf_1`` and 89 fF of wire to the 27 port-register enables, since the
queue sits about 400 um below the cluster pins. Repair after the tree clears
it (worst slack +0.335 ns against the 0.3 ns margin, 9 cells sized up).

Clock tree
----------

The first tree, with the base's steps, put the latest register 3.26 ns after
the ``clk_core`` edge at the slow corner, late, against the specification's
3.0 ns. Its path::

   clk_core_port_buffer  0.173      clkbuf_3_7_0_clk        1.698
   mux input             0.425      delaybuf_9, 8, 6, 7     1.914 to 2.327
   clock mux             0.898      clkbuf_leaf_11_clk      2.492
   clock root            1.088      delaybuf_2, 3           2.612, 2.729
   clkbuf_0_clk          1.212      clock gate GCLK         2.908
                                    gated leaf              3.257

The tree builder balances each clock gate as a sink and puts delay buffers
ahead of it, so the registers behind a gate come later by the gate and its
subtree. The second tree takes out, after the tree, each delay buffer whose
registers all arrive more than 0.12 ns after the mean and none more than
0.05 ns before it, latest branches first (``srp_clock::untrim_late_branches``,
``SRP_LATE_BRANCHES`` = 1 for this level only)::

   srp: 15 delay buffers ahead of late branches taken out, clk_core registers 2.433 to 2.875 ns, mean 2.661
   srp: 7 delay buffers ahead of late branches taken out, clk_core registers 2.433 to 2.818 ns, mean 2.642
   srp: 7 delay buffers ahead of late branches taken out, clk_core registers 2.433 to 2.818 ns, mean 2.619
   srp: 3 delay buffers ahead of late branches taken out, clk_core registers 2.433 to 2.783 ns, mean 2.616
   srp: SRAM group +0.099 ns from plan, latest register 3.053 ns late
   srp: after legalization, clk_core registers mean 2.740 ns, 2.571 to 2.907

.. table:: Placed tree, slow corner (midway arrivals unless marked late)

   ===================================== ============ ============ ==================
   Figure                                first tree   second tree  base, run 21
   ===================================== ============ ============ ==================
   register mean before the macro lines  2.728 ns     2.616 ns     2.461 ns
   register mean with the lines          2.885 ns     2.773 ns     2.617 ns
   latest register, late                 3.254 ns     3.053 ns     2.957 ns
   registers after legalization          2.668-3.101  2.571-2.907  2.446-2.823
   ``sram_early`` from plan              +0.025 ns    +0.099 ns    +0.079 ns
   ===================================== ============ ============ ==================

The lines to the two northern bank groups (1,418 and 1,504 um) and to the
FIFO pair (1,585 um) reach their pins at 1.72 to 1.75 ns with no trim, up to
0.13 ns after the plan, and the group's mean is 0.10 ns from it. A larger
offset would need a register root delay, and the latest register has no
room for one, so the plan stays at 1.15 ns (design review, row D2). Routed,
the base's latest register came 0.11 ns under this estimate (run 21), which
leaves srp256 about 0.06 ns inside the 3.0 ns limit if it does the same.

Not checked here: routing, extraction and every sign-off figure, which are
run 24's.
