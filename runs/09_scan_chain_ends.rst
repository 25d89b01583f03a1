Scan chains that end on a reset register
========================================

The X check on run 08's final netlist failed in shift mode::

   MISS final shift: scan_out[0] unknown in 4 of 4 samples from 405.00 ns
   MISS final shift: scan_out[2] unknown in 4 of 4 samples from 405.00 ns
   MISS final shift: scan_out[3] unknown in 4 of 4 samples from 405.00 ns

The stitcher ordered each chain by placement and only kept a synchronizer's
first stage off the end. Chains 0, 2 and 3 ended on registers whose reset pin
is tied (lane buffer and group queue entries), so their ``scan_out`` is
unknown until the first shift. ``flow/scan_stitch.tcl`` now ends each chain on
the nearest register that has a reset and is no synchronizer's first stage.

We checked the change through global placement in a variant of its own
(``make global_place FLOW_VARIANT=scanfix``), wrote the netlist and ran the X
check on it::

   srp scan: chain 0, 1006 flops   (chain lengths as before)
   xprop: PASS

========================  =========================  =====================
X check, shift mode       Run 08 final netlist       Placed, this change
========================  =========================  =====================
scan_out unknown          3 of 8                     0 of 8
========================  =========================  =====================

Not run: the routed database with this change. Run 08's database predates it.
