Current RTL with timing-driven placement
========================================

The flow's own targets rebuilt every stage after two RTL changes (7,203 flops
now) and the switch to timing-driven placement in run 06. This is the state
that ``make place``, ``make place_repair`` and ``make ci-place`` leave in
``build/flow``. Timing is as in run 03.

::

   srp outline: cells 554668 um2, macros 1506501 um2, core 1746.24 x 2271.78 um, spine 345.3 um, utilization 51.96%
   srp placed instances 34286 (without 6588 tie cells, 10 macros, fill and decap)
   srp flops 7203, clock gates 247

==============================  ==================  ==================
Figure                          After placement     After repair
==============================  ==================  ==================
Placed instances (ties apart)   34,286 (6,588)      34,781 (6,588)
Cell area                       747,467 um2         755,551 um2
Utilization (cells and macros)  56.8%               57.0%
Setup WNS, TNS (slow)           +0.795, 0.00 ns     +0.767, 0.00 ns
Hold WNS (ideal clocks)         -0.645 ns           -0.002 ns
==============================  ==================  ==================

Stage times on 8 threads: floorplan 29 s, global placement 19 s without pins
and 175 s with them, resizing 61 s, detailed placement 73 s, placement
repair 73 s. ``make ci-place`` passed in all three constraint sets, and the
early sign-off run gave SIGNOFF PARTIAL with lock, constrained, exceptions
and sdc passing.

The worst setup paths after placement:

* ``u_window_expander.window_cluster[14]`` to ``u_coverage.job_valid``,
  +0.795 ns: the one-cycle coverage check.
* ``clu_valid`` to ``u_cluster_queue.port_data[8]`` and ``[10]``, +0.908 ns:
  the cluster port with its 5.5 ns input budget.
* The asynchronous reset release from ``u_reset_sync_core.second`` into the
  cluster queue, +3.60 ns.

Not run: clock tree, routing, fast-corner hold, shift-mode slack.
