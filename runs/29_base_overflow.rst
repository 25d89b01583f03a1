Base at commit 7ebdbe2, stopped in global route
===============================================

Runs 29 (the base) and 30 (srp256) started together from fresh clones of
commit 7ebdbe2, the RTL change for breaks in the sample numbering and the
core's own ``MAX_AGE`` limit, on 8 threads each. Run 29 reached global route
with the clock tree built (SRAM group +0.119 ns from plan, latest register
3.061 ns, estimated at the clock-tree stage) and stayed there. Global route
ran its 30 extra iterations four times over, dropping the double-width rule
of one clock net before each new set, and still reported overflow after 140
iterations and 30 minutes. The run was stopped. The stop also ended run 30,
which was in detailed routing; run 30 was started again from global route in
the same clone and its figures are not affected.

The overflow was one track in 10 to 20 gcells along the bottom edge of banks
1 and 5 (y = 885 to 907 um), where the channel between banks 0 and 1 meets
the spine, from x = 700 to 1072 um. The nets there were the banks' read data,
the packer's entries of lanes 0 and 1 with their clock-gate enables, and the
clock nets of those entries::

   violation type: Horizontal congestion
      srcs: ... net:bank_read_data\[52\] net:bank_read_data\[53\] ... net:clknet_5_7_0_clk_regs ...
      comment: capacity:22 usage:23 overflow:1
      bbox = (712.8000, 885.6000) - (720.0000, 892.8000) on Layer -

Cell density in the spine at that height was 50% to 72%, no higher than
elsewhere, so the cause is the wiring that turns out of the channel into the
spine, where the crossbar's select logic sits along the spine's west edge
(runs 29 and 31), not in its middle as in release 1.2.

On run 29's clock-tree database, global route alone with 60% of Metal2 and
45% of Metal3 held back, against the flow's 65% and 50%, routed without
overflow in 26 extra iterations at 22.7% of the resources. The same command
with the old shares reproduced the failure (82 iterations, two clock rules
dropped, still overflowing when stopped).

=====================================  ======================  ======================
Global route of run 29's tree          Metal2 65%, Metal3 50%  Metal2 60%, Metal3 45%
=====================================  ======================  ======================
extra iterations                       over 80, not converged  26
overflow                               yet to clear            0
resources used                         \-                      22.69%
=====================================  ======================  ======================

Commit 68fca0b set the lower shares by level at the floorplan, where they also
reach placement. Run 31 is that change.
