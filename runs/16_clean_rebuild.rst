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
4         77bc061   see below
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
