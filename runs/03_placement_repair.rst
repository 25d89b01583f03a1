Placement with timing repair
============================

Run 02 left setup at -7.3 ns because the stock place steps only fix slew,
capacitance and fanout. To judge the placement itself we added a
``place_repair`` target, which runs the flow's ``repair_timing`` on the
detailed placement (both corners loaded, flow constraints with the test pins
free) and legalizes again. This run used the RTL with the 16-sample lane
buffer and 8,246 flops, and was timed as before with ``srp_func.sdc`` at the
slow corner, ideal clocks and placement parasitics.

The repair log::

   final |  41 |  746 |  111 |  0 |  100 |  +0.2% |  -0.096 |  -0.4 |  -0.2 |  4 | u_coverage.job_valid$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 540 hold buffers.
   Took 108 seconds: repair_timing -repair_tns 100

Figures
-------

==============================  ===================  ===================
Figure                          After placement      After repair
==============================  ===================  ===================
Placed instances (ties apart)   41,481 (6,571)       42,091 (6,571)
Flops, clock gates              8,246, 254           8,246, 254
Cell area                       868,023 um2          880,862 um2
Utilization (cells and macros)  57.3%                57.6%
Setup WNS, TNS (slow)           -8.370, -5564.82 ns  -0.187, -0.78 ns
Hold WNS (ideal clocks)         -0.663 ns            0.000 ns
==============================  ===================  ===================

The synthesized cell area was 651,092 um2, which set the core at
1786.6 x 2320.9 um for 52.0%. Scan flops, ties, port buffers and repair then
add 35% to the cell area.

A global route of the repaired placement with the flow's layer adjustments
(0.65 on Metal2, 0.5 on Metal3, 0.15 above) took 9 s and left no overflow::

   Metal2          226365         91816           40.56%             0 /  0 /  0
   Metal3          420773        144477           34.34%             0 /  0 /  0
   Metal4          553272        116361           21.03%             0 /  0 /  0
   Metal5          747882         69261            9.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4076596 um

Worst paths
-----------

* ``u_packer.group_read_pointer[0]`` to ``u_packer.lane_count[14]``, -0.19 ns.
  About 30 gate levels through the lane count update, plus a chain of eight
  ``rebuffer*`` cells (``sg13g2_buf_1``) that the repair left on the pointer
  output, about 0.9 ns in all.
* ``u_packer.group_read_pointer[0]`` to ``u_address_gen.credit[14]``,
  -0.13 ns. The same pointer and the credit return.
* ``u_window_expander.window_cluster[15]`` to ``u_coverage.job_valid``,
  -0.10 ns. This is the one-cycle coverage check, 20 levels, a third of them
  fanout buffers on the 64-bit mask.
* ``u_cluster_queue.clu_ready`` and ``port_data``, -0.05 ns, on the cluster
  port at the north edge.

The first three are logic depth, in units that the architecture keeps to one
cycle. The rebuffer chain is a known habit of the repair and should be
removed before the clock tree's repair runs.

Not run: the clock tree, detailed routing, hold at the fast corner with a
real tree, and the shift mode's slack.
