Clock tree with the SRAM branch and the balanced clk_ring tree
==============================================================

These runs rebuilt the tree on run 08's placement (``3_place.odb``) with the
new hooks ``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``, one variant each,
four threads, and judged it at the slow corner with placement parasitics.

Before the tree, the hook takes the twenty SRAM clock pins off the clock net,
so that the tree builder balances only registers and clock gates. After it,
the hook buffers the clock pins and the muxes' outputs, draws one buffered
line from the ``clk_core`` root to each facing pair of SRAMs, and puts small
buffers in front of each line until its pins arrive 1.3 ns before the
register mean. The ``clk_ring`` root gets buffers in the same way until its
registers arrive, under ``clk_scan``, at the ``clk_core`` register mean.

What the first runs showed
--------------------------

Run 08's tree spent 0.8 ns between the ``clk_core`` pin and the mux output.
The tree builder had moved the mux a millimetre north, to the centre of its
sinks, and left the pin's wire unbuffered::

     1  260.4067    0.4192    0.3653    0.3653 ^ clk_core (in)
     2   38.6550    0.1881    0.4346    0.7999 ^ u_clock_mux_core.u_cell/X (sg13g2_mux2_2)

A mux placed at the pin before the tree was back at the centre by the end of
the tree step, so that was dropped. A buffer at the pin and one behind the mux stay. The
stock ``repair_clock_nets`` on the same wire put in a ``sg13g2_buf_2`` and a
``sg13g2_buf_8`` and added 0.17 ns, so it is not used.

The first trim cells went in behind the first buffer of a line, where a
``sg13g2_buf_2`` had to drive 300 um of wire, and overshot by 0.2 ns. They now
go in ahead of the line's first buffer. Delay cells are not used, since their
output slew is 0.34 ns.

Figures
-------

``clk_core`` register arrival from the hook's own measure (late, slow corner),
and the project's clock report for the last variant:

=======  ==============  ======================  =============================
Variant  Buffer spacing  Hooks                   clk_core mean (min to max)
=======  ==============  ======================  =============================
ctsA     100 um          first version           3.631 (3.405 to 3.924)
ctsB     200 um          first version           3.112 (2.910 to 3.381)
ctsB     200 um          with repair_clock_nets  3.277 (3.018 to 3.740)
ctsC     300 um          with repair_clock_nets  3.129 (2.879 to 3.693)
ctsE     300 um          without                 2.815 (2.570 to 3.189)
ctsF     300 um          gates clustered 8/150   2.593 (2.400 to 3.005)
ctsG     300 um          as ctsF, lines 450 um   2.593 (2.400 to 3.005)
ctsH     300 um          lines from the mux      2.852 (2.660 to 3.266)
ctsI     300 um          as ctsG, lines 800 um   2.593 (2.400 to 3.005)
=======  ==============  ======================  =============================

=================================  ============  ===========  ===========  ========
Figure (own clock report)          Run 08 tree   ctsE         ctsG         Limit
=================================  ============  ===========  ===========  ========
clk_core insertion, late max       3.954 ns      3.229 ns     3.044 ns     3.0 ns
clk_core skew (midway)             0.484 ns      0.590 ns     0.575 ns     0.6 ns
clk_scan skew in shift             2.140 ns      0.590 ns     0.575 ns     0.6 ns
sram_early mean from plan          +1.301 ns     +0.104 ns    +0.199 ns    0.15 ns
Macro drivers off plan by >0.1 ns  152 of 414    29 of 414    149 of 414   0
Hold buffers after the tree        1009          270          \-           \-
=================================  ============  ===========  ===========  ========

In ctsE the insertion delay was still 0.23 ns over. The latest registers
were the 79 sample port registers at the west edge. Their leaf buffer hangs on
1,500 um of wire from the spine (0.54 ns), and the tree builder had put seven
delay buffers (0.7 ns) at the register tree's root to match the clock-gate
branches. The log shows why the gate branches were slow::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1371.0 um.

The clock gates count as macro sinks. Clustering them eight at a time within
150 um (ctsF) cut the delay buffers from 90 to 53 and the register mean by
0.22 ns, and the latest register came to 3.005 ns.

The SRAM lines then arrived late for the earlier mean: 1.342 to 1.675 ns
against 1.250, since trim cells can only add delay. A buffer every 450 um
instead of 300 gained 0.08 ns (ctsG). Driving the lines from the mux output,
ahead of the root buffer, loaded the mux and moved everything 0.26 ns later
(ctsH), so the lines stay behind the root buffer. A buffer every 800 um (ctsI) gained
only 0.03 to 0.09 ns more, since most of a line's delay is the root's 0.81 ns,
and left 800 um of wire on one buffer, so ctsG's settings are the ones
committed. Its SRAM group mean is about 0.18 ns late against the plan on
placement parasitics, which is more than the 0.15 ns allowed. The routed figure
is in the sign-off run's record.

Neither kind of tree meets every target. ctsE meets the ``sram_early``
plan, and ctsG comes nearest the insertion limit with the better skew.

Not checked here: routed parasitics, the fast corner and the clock slew. The
clock report was also changed so that the SRAM pins count only in their
scheduled group and not in the register skew.
