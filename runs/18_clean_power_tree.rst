Clean rebuild with the smaller tree, at commit a26aefd
======================================================

``make signoff`` in a fresh clone with ``build/`` empty, at commit a26aefd,
on 8 threads, in 85 minutes. It carried run 17's tree (the tree builder's
buffer list, no dummy loads, sizing by load, registers hung on the trunk
buffered first), the scan chains restitched by leaf and the reset trees
rebuilt after the clock tree. The power goal was met and three sign-off items
and two project checks were missed::

   figures: ... power_mw=76.492 ... setup_slack_ns=0.25463 hold_slack_ns=0.12645
   SIGNOFF FAIL srp (not signed off): 27 passed; failed: clocks, electrical
   fail slew/func/slow_1p08V_125C: 2 pins over; worst g_bank[4].u_bank.u_sram.u_macro/A_ADDR[0] 0.638 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place21052/X 300.4 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 150.69 ps (at most 150), u_ring_node.g_counter[0].count[6]$_DFF_PN0_/CLK
   MISS skew of clk_core in func is 0.607 ns, limit 0.6
   MISS clk_core register insertion delay is 3.137 ns (late), limit 3.0

.. table:: Power by class against release 1.1 (mW, typical corner, workload; ``scripts/power_report.py``)

   ======================= ======= ======= ======
   Class                   Run 16  Run 18  Change
   ======================= ======= ======= ======
   macros                  55.283  55.283  0.000
   clock buffers           14.095  6.376   -7.718
   delay and dummy cells   2.138   0.914   -1.224
   clock gates             0.606   0.565   -0.041
   flip-flops              9.564   9.520   -0.043
   data buffers            2.528   2.349   -0.179
   logic                   1.499   1.484   -0.015
   total                   85.713  76.492  -9.221
   ======================= ======= ======= ======

Hold cells fell from 2,629 (4.72% of the cell area) to 1,153 (2.32%), most of
the fall on the scan paths.

Clock tree
----------

On the placed tree the registers spread over 0.432 ns, the latest at
2.957 ns late, like run 16's estimate (3.002 ns, which routed came to
2.973). Routed, every ``clk_core`` arrival was 0.17 ns later than in
run 16, SRAM lines included, and the spread grew to 0.607 ns. The project's
measurement on the ECO's extraction located the first part at the pin's
wire to the clock mux::

   run 16   mux/A0 0.276 slew 0.234   mux/X 0.692
   run 18   mux/A0 0.383 slew 0.429   mux/X 0.866

The wire from the ``clk_core`` pin's buffer to the mux, 1.1 mm, was routed
over 1,739 um in run 18 (107 um of it on Metal2, in 110 pieces) against
1,510 um in run 16, and its slow edge also slowed the mux. The pins' wires
now take a rule of double width and spacing. The spread grew most below the
mean (earliest 0.33 ns early, latest 0.28 ns late), so leaves whose
registers all arrive over 0.17 ns early on the placed tree now get a small
buffer ahead of them; at the clock-tree stage that takes the estimated spread
from 0.432 to 0.377 ns (commit 08bc838).

ECO
---

The ECO's first round put one buffer between the two facing pairs on the
net of ``A_ADDR[0]`` of banks 4 to 7, as in run 16, and its second round,
which added buffers at the pins, came out with four slew misses against two
and was rejected, so its first round went to sign-off. A net to several
pairs now gets a buffer at each pair. The ECO had read ``place21052``'s net
under the 300 fF limit, and sign-off read 300.4 fF; the ECO now reads the
slow corner with 2% more capacitance than sign-off's scaling (commit
0ffc3ae). The register clock pin at 150.69 ps was mended in the rejected
round.

Not done on this database: ``make views`` and ``--release``. Run 19 is the
clean rebuild at commit 0ffc3ae.
