Clean rebuild at commit 0acf75b, stopped after its ECO kept nothing
====================================================================

``make signoff`` in a fresh clone with ``build/`` empty, at commit 0acf75b
(run 14's three fixes), on 8 threads. The flow stages ran through; the ECO
rejected its first round, and the run was stopped before sign-off, since
sign-off would have judged the routed database without any ECO change.

Flow stages
-----------

Synthesis to the routed database took about 50 minutes. The clock-tree
stage printed the same figures as variant ``s4t`` of run 14, whose
placement it repeated::

   srp: 78 registers hung beside clock buffers given a leaf buffer each
   srp: delaybuf_52_clk_core taken out, clk_core registers 2.348 to 2.803 ns, mean 2.545
   srp: delaybuf_51_clk_core taken out, clk_core registers 2.275 to 2.730 ns, mean 2.534
   srp: delaybuf_50_clk_core kept: without it clk_core registers 2.178 to 2.730 ns

Global route repaired setup to +0.247 ns and hold to +0.100 ns (the flow's
own figures). The project's clock report on the routed database, with the
flow's SPEF rather than sign-off's extraction::

   func   clk_core       7037   2.397   2.108   2.659  0.551    2.829
   shift  clk_scan       7203   2.492   2.198   2.779  0.581    2.967
   sram_early     func      20   -1.300   -1.135   0.165
   ring_shift     shift    166    0.000    0.207   0.207
   MISS sram_early mean is +0.165 ns from plan, tolerance 0.15

The ECO
-------

::

   eco input     setup -0.108 ns  hold slow 0.129 ns  fast 0.035 ns  slew 21  capacitance 1  fanout 0  macro nets 28  clock groups off 1  slow clock nets 1  skew 0.631 ns
   eco round 1   setup  0.311 ns  hold slow 0.287 ns  fast 0.091 ns  slew  0  capacitance 0  fanout 1  macro nets  4  clock groups off 0  slow clock nets 1  skew 0.631 ns
   eco: round 1 is rejected, worse in: fanout

(Skew here is the spread of late arrivals, as the ECO then measured it.)
Round 1 split ``clknet_4_10__leaf_u_ring_node.snapshot_clock`` for slew
into two copies of its buffer. The copy takes its input from the net above,
which then had nine loads against the library's limit of eight, and the
verdict rule rejected the whole round, which had also closed setup, slew and
capacitance. The ECO went on to fill its input, and the run was stopped.

Causes and what followed
------------------------

- A slew split adds a load to the net above. The ECO now gives each register
  clock pin over the threshold a buffer of its own, which changes no net's
  load count (commit 901b134).
- The SRAM lines. Measured midway between early and late, as the clock
  report judges the schedule, the ECO's extraction read the bank lines
  0.07 to 0.10 ns late and the FIFO pair's 0.41 ns late, and none had a trim
  to take out: the bare lines are slower than the plan asks. Post-CTS had
  trimmed them on late arrivals, which count the 5% derate on the whole
  path, about 0.06 ns more on the register tree than on the lines, so the
  lines looked on time there. Post-CTS and the ECO now measure midway, and
  post-CTS delays the registers instead (a buffer after the register root,
  which the lines do not share) while that brings the group's mean to the
  plan and the estimated latest register stays within 3.0 ns. On this
  run's placement, one buffer went in: group +0.038 ns from plan, latest
  register 2.990 ns late, both estimated at the clock-tree stage (variant
  ``s7c``).

Run 16 is the clean rebuild at commit 901b134.
