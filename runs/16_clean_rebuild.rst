Clean rebuild at commit 901b134, with three ECO versions
=========================================================

``make signoff`` in a fresh clone with ``build/`` empty, at commit 901b134,
on 8 threads. The flow stages ran once, at that commit. The ECO stopped or
was rejected twice; each fix was committed, pulled into the clone, and
``make signoff`` started again there, which reran only the ECO and what
follows it, since no input of a flow stage had changed.

Flow stages (commit 901b134)
----------------------------

The clock-tree stage::

   srp: 78 registers hung beside clock buffers given a leaf buffer each
   srp: 2 delay buffers taken out ahead of the ungated register tree
   srp: SRAM group +0.134 ns from plan, latest register 2.890 ns late
   srp: register root delay 1 in, SRAM group +0.038 ns from plan, latest register 2.990 ns late
   srp: after legalization, clk_core registers mean 2.670 ns, 2.415 to 2.857

Global route repaired setup to +0.218 ns and hold to +0.109 ns (the flow's
own figures). The project's clock report on the routed database with the
flow's SPEF::

   func   clk_core       7037   2.455   2.162   2.689  0.528    2.863
   shift  clk_scan       7203   2.582   2.283   2.901  0.618    3.096
   sram_early     func      20   -1.300   -1.219   0.081
   ring_shift     shift    166    0.000    0.233   0.233

The SRAM group is now 0.081 ns from its plan (run 15: 0.165 ns) and the
insertion delay 2.863 ns (run 15: 2.829 ns). The shift-mode skew and
``ring_shift`` are over their limits until the ECO moves the ``clk_ring``
root, as in runs 13 and 15.

ECO versions
------------

The ECO's input on its own extraction (midway skew)::

   eco input   setup -0.177 ns  hold slow 0.190 ns  fast 0.063 ns  slew 32  capacitance 4  fanout 0  macro nets 30  clock groups off 1  slow clock nets 2  skew 0.576 ns

========  ========  =========================================================  ==========================================
Version   Commit    What happened                                              Fix that followed
========  ========  =========================================================  ==========================================
1         901b134   stopped in round 1 (``invalid command name "NULL"``):      drivers collected by database names
                    drivers over a limit were looked up in the database by
                    OpenSTA's names, whose brackets the database escapes
2         ae81cb3   round 1: setup +0.217, hold +0.088 ns (fast), slew 2,      a copy of the net's buffer, on that
                    macro nets 1, skew 0.690 ns; rejected for skew. The 7      buffer's input, beside each slow pin
                    slow register pins each got a leaf buffer in front and
                    became a stage later
3         f9ebe04   round 1: setup +0.216, hold +0.109 ns (fast), slew 2,      clock-slew threshold 0.18 ns at slow
                    macro nets 1, skew 0.657 ns; rejected for skew. The
                    snapshot registers, which took leaf buffers, came
                    0.20 ns later and became the latest; the counter leaf,
                    whose buffer's input net took three copies, 0.08 ns
4         77bc061   kept three rounds; see below                               \-
========  ========  =========================================================  ==========================================

The seven pins that versions 2 and 3 mended read 0.162 to 0.175 ns at the
slow corner on the ECO's extraction: the far ends of two leaf nets of the
ring node, ``u_ring_node.snapshot[51,53,54]`` and
``u_ring_node.g_counter[0].count[3:6]``. They are among the latest
registers, so any stage put in front of them raises the skew. In run 13's
sign-off the same registers read 102 to 127 ps at the typical corner. The
own clock report on version 3's round, with the ECO's extraction (midway,
``clk_core``, slow)::

   before the round   mean 2.512  earliest 2.208  latest 2.784  skew 0.575  late max 2.962
   after the round    mean 2.520  earliest 2.214  latest 2.869  skew 0.655  late max 3.063

The fourth version
------------------

The ECO at commit 77bc061, on 8 threads, its own figures (midway skew)::

   eco input     setup -0.177 ns  hold slow 0.190 ns  fast 0.063 ns  slew 32  capacitance 4  macro nets 30  clock groups off 1  slow clock nets 0  skew 0.576 ns
   eco round 1   setup  0.217 ns  hold slow 0.368 ns  fast 0.127 ns  slew  4  capacitance 0  macro nets  1  clock groups off 0  slow clock nets 0  skew 0.580 ns
   eco round 2   setup  0.216 ns  hold slow 0.369 ns  fast 0.135 ns  slew  4  capacitance 0  macro nets  1  clock groups off 0  slow clock nets 0  skew 0.580 ns
   eco round 3   setup  0.216 ns  hold slow 0.373 ns  fast 0.135 ns  slew  0  capacitance 0  macro nets  1  clock groups off 0  slow clock nets 0  skew 0.584 ns

Round 1 took two ``clk_ring`` trim buffers out, put 30 buffers at macro
pins, sized up 4 drivers over a limit and 6 slow drivers on setup paths, and
repaired hold (17 minutes). The four slew misses after rounds 1 and 2 were
``A_ADDR[0]`` of banks 4 to 7 (0.65 to 0.73 ns against 0.595 ns): one
``sg13g2_buf_4`` drove the four pins from beside banks 6 and 7, 470 to
570 um from the pins of banks 4 and 5. Rounds 2 and 3 each put one more
buffer at macro pins (13 and 9 minutes), and round 3's met the limit. The
one macro net that the ECO still counts is held to the typical corner's
0.476 ns at the slow corner, which sign-off does not ask.

A pending row for that slew, added while round 3 ran, made the first
sign-off run fail its electrical group on the row alone (nothing failed under
it); that run was stopped, the row left (commit 8c0cc5a), and ``make
signoff`` ran the sign-off step again.

Sign-off
--------

``make signoff`` in the clone at commit 8c0cc5a: flow stages of 901b134,
ECO of 77bc061, sign-off and own checks of 8c0cc5a (33 minutes)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed, 373 s
   PASS  lvs          10 of 10 items passed, 462 s
   PASS  drc          3 of 3 items passed, 1413 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=9.098e+05 wire_length_um=3.014e+06 power_mw=85.713 period_ns=8.51 setup_slack_ns=0.21568 hold_slack_ns=0.13562 ...
   SIGNOFF PASS srp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on sign-off's extraction::

   xprop: PASS
   scan-flush: PASS
   clock-report: PASS
   hold-report: PASS
   util-report: PASS
   top-metal2: PASS
   macro-hold: PASS func fast_1p32V_m40C: worst 0.153 ns at u_out_fifo.u_sram_low.u_macro/A_DIN[1], margin 0.15 ns

=====================================  ================================  ===========================
Figure                                 Run 16                            Run 13
=====================================  ================================  ===========================
Verdict                                SIGNOFF PASS                      SIGNOFF OPEN (clock slew)
Setup, func, slow                      +0.216 ns                         +0.308 ns
Hold, worst (fast corner)              +0.136 ns                         +0.131 ns
Clock-pin slew, typical                135.4 ps (``snapshot[51]``)       159.1 ps, 2 pins over
Worst macro-pin slew, slow             0.511 ns of 0.595                 \-
``clk_core`` insertion delay, late     2.973 ns                          2.973 ns
Skew, func and shift                   0.584, 0.584 ns                   0.578, 0.578 ns
``sram_early`` from plan               +0.070 ns                         +0.128 ns
``ring_shift`` from plan               +0.019 ns                         +0.037 ns
Macro input hold, fast                 +0.153 ns                         +0.152 ns
Hold cells, share of cell area         4.72% (2,629)                     4.77% (2,653)
Cell area                              909,804 um2                       908,985 um2
IR drop (chip-grid crossings)          0.065%                            0.058%
Power, workload, typical               85.7 mW                           85.7 mW
=====================================  ================================  ===========================

``clk_core`` registers at the slow corner (own clock report, sign-off's
extraction, midway)::

   func   clk_core       7037   2.516   2.209   2.793  0.584    2.973
   func   clk_ring        166   2.366   2.269   2.459  0.190    2.628
   shift  clk_scan       7203   2.624   2.317   2.901  0.584    3.088
   sram_early     func      20   -1.300   -1.230   0.070   -1.310  -0.927
   ring_shift     shift    166    0.000    0.019   0.019   -0.078   0.112

The insertion delay meets its limit with 27 ps to spare, as in run 13.

Release bar and views
---------------------

``signoff run signoff/srp.toml --release --out build/signoff/release`` on the
same database, after the run above had recorded its figures::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views VIEWS_PARASITICS=build/signoff/srp/parasitics`` built every view
from sign-off's extraction and passed all its checks::

   views: abstract has 368 signal pins as placed and blocks Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   views: every figure of build/views/base/srp_slow_1p08V_125C.lib is within 0.050 ns of the flat timing, largest 0.017 ns (early)
   views: every figure of build/views/base/srp_typ_1p20V_25C.lib is within 0.050 ns of the flat timing, largest 0.009 ns (early)
   views: every figure of build/views/base/srp_fast_1p32V_m40C.lib is within 0.050 ns of the flat timing, largest 0.004 ns (early)

With the port buffers at their pins, the slow model's pin capacitance of
``scan_in[4]`` is 4.6 fF (run 13: 252 fF) and of ``out_valid`` 6.9 fF
(run 12: 118 fF).
