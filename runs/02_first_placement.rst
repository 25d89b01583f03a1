First placement of the full RTL
===============================

This run took the full RTL from synthesis at 8.51 ns through global and
detailed placement with the stock placement steps (``make place``), then
timed it in functional mode at the slow corner with ``srp_func.sdc`` (5% OCV,
0.26 ns setup uncertainty, ideal clocks, placement parasitics).

The floorplan hook derived the outline from the synthesized area::

   srp outline: cells 615216 um2, macros 1506501 um2, core 1771.68 x 2302.02 um, spine 370.7 um, utilization 52.02%
   srp scan: 7763 scan flops

The cell area is 1.6 times the 0.39 mm2 of the plan, so the core came out at
1772 x 2302 um and the spine at 371 um instead of about 300.

Counts and slack
----------------

::

   srp placed instances 39101 (without 6102 tie cells, 10 macros, fill and decap)
   srp flops 7763, clock gates 222
   srp cell area 818311 um2, macro area 1506501 um2, core 4078443 um2, utilization 57.0%
   srp setup wns -7.279 ns, tns -5383.45 ns

The worst path runs from ``u_window_expander.window_cluster[21]`` to
``u_coverage.header_selected[51]``. Of its 14.9 ns, about 8 ns sit in chains
of ``sg13g2_buf_1`` that ``repair_design`` inserted for the Liberty fanout
limit of 8 and never sized up: single stages of 0.8 to 1.2 ns at 1.2 ns slew.
The stock flow repairs setup only after the clock tree, so this figure says
little about the placement itself. Run 03 repairs it in place.

Supply pins
-----------

The CI check on the globally placed database failed on the port buffers that
global placement inserts::

   FAIL supply pins: 730 supply pins off VDD and VSS input6118/VSS

Nothing in the stock place steps connects them. A ``global_connect`` in the
hook after global placement (``flow/place_connect.tcl``) fixed it, and the
next run passed ``make ci-place``.

==============================  =================  ==================
Figure                          This run           Next run
==============================  =================  ==================
Supply pins off VDD and VSS     730                0
Setup WNS after placement       -7.279 ns          see run 03
==============================  =================  ==================

Global placement took 26 s without pins (with scan stitching, 9 s of it) and
77 s with them, on 8 threads. Not run here: clock tree, routing, hold at the
fast corner.
