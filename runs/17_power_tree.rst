Clock tree for power, judged at the clock-tree stage
====================================================

Release 1.1 drew 85.7 mW on the workload at the typical corner (run 16,
sign-off's ``power_mw``). The SRAM macros take 55.3 mW of it, for accesses
that the function needs. Of the 30.4 mW outside them, the clock tree took
15.9 mW: 2,201 tree buffers, every one an ``sg13g2_buf_16`` (13.3 mW), 57
delay buffers (1.3 mW), 758 dummy loads (0.8 mW) and the SRAM lines
(0.5 mW). Half of it went to buffers that drive a few registers each: 1,252
gated-branch buffers and 352 leaves with five loads on average, 50 to 110 um
of wire. The tree builder had been given no buffer list, so it characterized
the largest buffer alone and used it everywhere, and it then balanced the
light leaves with dummy loads.

Method
------

Each variant reran the clock-tree stage (the tree builder and
``flow/post_cts.tcl`` with its repair) on run 16's placement, in a worktree
of its own. Power was read on the result with sign-off's method: the
typical Liberty, run 16's workload activity on every pin that keeps its
name (new buffers take theirs from their inputs), and wires estimated from
placement. On run 16's own clock-tree database this read 85.2 mW, against
85.7 mW at sign-off. The clock figures are the project's midway arrivals at
the slow corner on the same estimate; the latest late arrival is the
insertion delay, which came 0.03 ns lower once routed and extracted in
run 16.

.. table:: Clock-tree stage, run 16's placement unless noted (mW; ns at the slow corner)

   =======  =================================================  =====  =====  =====  ======  =====
   Variant  Change                                             Power  Mean   Skew   Latest  Hold
   =======  =================================================  =====  =====  =====  ======  =====
   run 16   release 1.1's tree                                 85.22  2.670  0.442  3.002   1,924
   c1       buffer list, leaves ``sg13g2_buf_4``               81.74  2.648  0.435  2.992   1,998
   c2       c1 and no dummy loads                              80.78  2.649  0.381  2.999   2,024
   c3       stock tree, then sized by load (level 0 from       78.26  2.620  0.473  2.966   1,665
            ``buf_4``, level 1 from ``buf_8``)
   c4       c2, then sized by load as in c3                    77.11  2.625  0.413  2.972   1,699
   c6       c4 with level 1 from ``buf_4``                     76.85  2.673  0.458  3.065   1,896
   e8       c4 with level 0 from ``buf_2``, registers hung     75.97  2.623  0.432  2.966   869
            on the trunk buffered first, scan chains
            restitched by leaf
   e10      e8 and the reset trees rebuilt after the tree      75.98  2.623  0.432  2.966   872
   =======  =================================================  =====  =====  =====  ======  =====

Power falls mostly in the bottom level: ``clkbuf_leaf`` went from 5.0 to
1.9 mW between run 16 and c4, and the gated branches' buffers from 8.2 to
4.5 mW. The sizing keeps each load within 0.14 ns (bottom) and 0.10 ns
(the level above) at the slow corner, so the worst register clock pin went
from 0.088 to 0.150 ns there. The mean arrival hardly moved, because the
smaller inputs of each level speed up the level that drives it.

What was tried and left out
---------------------------

- The level above the leaves at ``sg13g2_buf_4`` (c6, and the same sizing
  on c4's database) saved another 0.25 mW but made the latest register
  0.1 ns later, 3.07 ns against the specification's 3.0 ns.
- The tree builder's delay buffers sized by their own delay, one at a time,
  looked neutral locally but spread the registers from 0.41 to 0.59 to
  0.90 ns of skew, since each chain feeds a whole gated branch.
- A buffer after the clock mux with repeaters on the pin's 1.1 mm wire (c5),
  and the mux buffer alone: the mux spent 0.46 ns on its six loads, but each
  repeater took 0.17 ns and the mux driving one buffer still about 0.3 ns,
  so the latest register moved by 0.003 ns (c5) and 0.014 ns later (the
  buffer alone, on another placement).
- Leaves of the latest registers one size up, and delay buffers over late
  branches taken out: the latest register moved by 0.03 ns at most, because
  it is late through the chain above its gate, not through its leaf.
- Scan chains grouped by clock net at the first placement: timing-driven
  placement then spread the coverage bitmap registers over the whole core
  height (y 412 to 2,276 um, against 1,380 to 2,276 in run 16) and the
  latest register came at 3.55 ns. The chains are restitched after the tree
  instead, where placement no longer follows them.
- The reset trees built right after global placement: the new cells
  displaced registers in legalization, and on that placement the latest
  register came at 3.05 to 3.08 ns in three variants, against 2.97 to
  3.02 ns on run 16's. Built after the tree (e10) they change no clock
  figure.

Restitching the chains by leaf halved the hold cells (hops between leaf
nets fell from 886 to 283 in a chain of 1,006). It does not lower the power
of the scan data pins: each register's output drives one scan input
whatever the order, so the chain's toggles stay the same. Setting every
scan input quiet would save 0.54 mW, which only gating the scan path could
give.

Not done here: routing, extraction and sign-off of these variants. Run 18
took e10's scripts from a clean clone; routed, its tree came out 0.17 ns
later and 0.17 ns wider than estimated here, which these figures did not
foresee.
