Clock-pin slew, port buffers and the clock tree's latest registers
====================================================================

This run is a set of variants on run 13's databases, each to test one fix
before the clean rebuild of run 15. The ECO variants start from run 13's
routed database (``ECO_SOURCE``, results of the flow at commit e5efba4). The
flow variants start from run 13's floorplan (``s4p``) or from ``s4p``'s
placement (``s4q`` to ``s4t``). Global placement is not repeatable run to
run, so ``s4p``'s placement is not run 13's. Flow variants ran on 6 threads,
ECO variants on 8.

Clock-pin slew: the cause
-------------------------

Run 13 closed at 159.1 ps against 150 ps at the typical corner on
``u_coverage.g_slot[1].count[215]``; the same pin read 192.7 ps at the slow
corner in sign-off's tables (``timing/func/*/sta.tsv``). On run 13's
database that register's clock pin is not on a leaf net: it hangs on
``clknet_4_5__leaf_u_coverage.g_slot[1].count_clock``, beside three
``sg13g2_buf_16`` leaf buffers and a dummy load, 270 um from the net's
driver. The tree builder put it there (it is on the same net in
``4_cts.odb``). A count on ``4_cts.odb`` found 103 sequential cells,
a few clock gates among them, on 71 clock nets that also drive clock
buffers. Three more such registers
(``g_slot[0].count[200]``, ``g_slot[1].count[228]``,
``u_coverage.flagged_pulse``) read 186 to 193 ps at the slow corner.
Wire-made edges read 0.83 of their slow value at the typical corner here,
not the 0.7 that the ECO's 0.2 ns threshold assumed.

ECO attempts on run 13's routed database
----------------------------------------

========  ===========  ==============================================================  ==============================================
Attempt   Variant      What changed and what happened                                  Result
========  ===========  ==============================================================  ==============================================
A         ``s4_eco``   ECO threshold 0.15 ns at the slow corner (commit 84c84fb):      ``signoff --only clocks,timing``: clock slew
                       8 slow clock nets at the input instead of 2, each split into    117.2 ps, passes. Own clock report: skew
                       two copies of its buffer; 0 left after round 2                  0.709 ns and latest register 3.113 ns late,
                                                                                       against 0.6 and 3.0 ns: fails
B         ``s5_eco``   A register hung beside clock buffers gets an ``sg13g2_buf_4``   ``signoff --only clocks,timing``: 8 groups
                       of its own; only nets that drive registers alone are split;     pass, clock slew 119.0 ps, skew 0.580 ns,
                       a round that widens skew over 0.55 ns is rejected (7e78fc9)     setup +0.298 ns, hold +0.131 ns. Own clock
                                                                                       report passes: 2.975 ns, 0.580 ns,
                                                                                       ``sram_early`` -1.172, ``ring_shift`` +0.037
========  ===========  ==============================================================  ==============================================

Attempt A split ``clknet_5_6_0_clk_regs``, a level-5 net of the main tree,
because ``flagged_pulse`` hangs on it; the copy of its buffer took four leaf
buffers to their centroid, and the registers under them
(``u_sample_in.port_data``, the ring node's synchronizers) came 0.13 ns
later. The ECO's own figures for attempt B::

   eco input     setup -0.672 ns  hold slow 0.116 ns  fast 0.046 ns  slew 25  capacitance 2  macro nets 23  clock groups off 1  slow clock nets 8  skew 0.605 ns
   eco round 1   setup  0.343 ns  hold slow 0.287 ns  fast 0.051 ns  slew  0  capacitance 0  macro nets  1  clock groups off 0  slow clock nets 0  skew 0.608 ns
   eco round 2   setup  0.344 ns  hold slow 0.287 ns  fast 0.145 ns  slew  0  capacitance 0  macro nets  0  clock groups off 0  slow clock nets 0  skew 0.609 ns

Round 1 gave seven hung registers a leaf buffer each and split one leaf of
the ring node's counters. Both rounds took 14 and 8 minutes.

Port buffers
------------

Run 13's views model check failed on ``scan_in[4]`` (0.077 ns at the slow
corner). Its port net was 249 fF: the port's buffer stood at
(1062.7, 1406.2) um, 1,411 um from its pin on the south edge. On run 13's
final database the first or last cell of 113 of the 370 ports stood 60 to
1,411 um from its pin (every ``out_data`` buffer from 216 to 748 um). A
timing model holds such a net as one lumped pin capacitance, and the chip's
driver sees all of it.

Commit 6ca6a2f puts each port buffer at its pin after global placement and
sets the port net dont_touch, so that no later repair puts a cell between pin
and buffer. In ``s4p`` 365 buffers moved (the farthest 1,493 um), detailed
placement left them within 44.8 um of their pins, global route kept setup at
+0.312 ns (run 13 at the same stage: +0.321 ns), and the final database still
had every port net dont_touch with its buffer within 44.3 um
(``check_floorplan.tcl``, port cells). ``make views`` on ``s4p``'s routed
database, with the flow's SPEF, passed at every corner::

   views: every figure of build/views/s4p/srp_slow_1p08V_125C.lib is within 0.050 ns of the flat timing, largest 0.015 ns (early)
   views: every figure of build/views/s4p/srp_typ_1p20V_25C.lib is within 0.050 ns of the flat timing, largest 0.008 ns (early)
   views: every figure of build/views/s4p/srp_fast_1p32V_m40C.lib is within 0.050 ns of the flat timing, largest 0.004 ns (early)

``out_valid``'s clock-to-output in the slow model grew from 3.582 to
4.094 ns, since the long wire is now inside the block; the port budget
leaves it 5.11 ns.

The clock tree's latest registers
---------------------------------

On ``s4p``'s placement the latest ``clk_core`` registers came later than in
run 13, and the own clock report (placement estimate, global-route database)
found the insertion delay over the specification's 3.0 ns. Each step below
is one ``make cts`` and global route on the same placement.

=======  =============================================================  =========  ======  =====  =====================================
Variant  Post-CTS change                                                Late max   Skew    WNS    Latest registers
=======  =============================================================  =========  ======  =====  =====================================
run 13   (reference, its own placement)                                 3.011 ns   0.447   0.321  ``u_sample_in.port_data``
s4q      hung registers get a leaf buffer (78)                          3.243 ns   0.640   0.274  ``u_out_fifo.g_buffer[0].value``
s4r      and no slew split where a clock gate drives the net before     3.112 ns   0.527   0.361  ``g_bank[0]`` read, ``port_data``
s4s      and slew splits judge register pins only (CTS stage only)      3.134 ns   0.543   \-     ``u_sample_in.port_data``
s4t      and delay buffers ahead of the ungated register tree out       2.948 ns   0.441   0.247  \-
=======  =============================================================  =========  ======  =====  =====================================

Late max and skew are ``clk_core`` in func at the slow corner; WNS is the
flow's global-route repair figure (setup, slow corner). ``s4s``'s row is
from its ``4_cts.odb``.

- In ``s4q`` a slew split of the gated root
  ``clknet_0_u_out_fifo.g_buffer[0].entry_clock`` (0.181 ns estimated, at
  leaf-buffer inputs) hung a copy's wire on the clock gate's output, and that
  branch came 0.2 ns after the others.
- In ``s4r`` the latest path runs through ``clkbuf_3_1_0_clk_regs``, which
  drove 8 loads and 0.357 pF against 6 and 0.237 pF in run 13: copies from
  slew splits of level-5 nets hang on it.
- In ``s4s`` the level-5 net ``clkbuf_5_5_0_clk_regs`` is left whole
  (0.245 pF), and its leaf buffer takes 0.505 ns on the slow edge.
- The tree builder puts four ``delaybuf_*_clk_core`` buffers (0.09 ns each)
  ahead of ``clkbuf_regs_0_clk_core``, the root of the ungated registers, to
  meet the gated branches. On ``s4s``'s tree the ungated registers were the
  latest and gated ones the earliest. Taking out one, two and three of them
  moved the registers from 2.517-3.087 ns to 2.517-2.990, 2.435-2.900 and
  2.338-2.900 ns (estimated, at the clock-tree stage). Commit 0acf75b takes
  them out one at a time while the latest arrival falls and the spread does
  not grow; in ``s4t`` two came out.

``s4t``'s own clock report at global route::

   func   clk_core       7037   2.570   2.316   2.757  0.441    2.948
   shift  clk_scan       7203   2.681   2.423   2.945  0.522    3.143
   sram_early     func      20   -1.300   -1.164   0.136
   MISS ring_shift mean is +0.181 ns from plan, tolerance 0.15

``ring_shift`` is trimmed by the ECO on extracted wires, as in run 13
(+0.204 ns at global route, +0.037 ns at sign-off). The setup figure at
global route is 0.074 ns below run 13's.

What followed
-------------

The three fixes (port buffers, post-CTS tree changes, ECO attempt B) went
into one clean rebuild, run 15, at commit 0acf75b. Its ECO rejected its
round (run 15's record), and run 16 followed.
