Clean rebuild for release 1.2, at commit 0ffc3ae
================================================

``make signoff`` in a fresh clone with ``build/`` empty, at commit 0ffc3ae,
on 8 threads. Besides run 18's tree, it routed the clock pins' wires to the
muxes at double width and spacing, buffered the leaves whose registers all
came early on the placed tree (86 of them), and let the ECO buffer each
facing pair of macros.

Flow stages
-----------

The flow stages took 44 minutes. The clock-tree stage::

   srp: clk_core registers 2.226 to 2.658 ns, mean 2.458; 82 early leaves delayed
   srp: clk_core registers 2.288 to 2.658 ns, mean 2.461; 4 early leaves delayed
   srp: SRAM group +0.079 ns from plan, latest register 2.957 ns late
   srp: after legalization, clk_core registers mean 2.627 ns, 2.446 to 2.823

The wider pin wires cost the detailed router more work (3,789 violations
after its first pass, against 62 in run 18) and it ended clean. The ECO read
the routed database as::

   eco input  setup -0.022 ns  hold slow 0.292 ns  fast 0.080 ns  violations: slew 9  macro nets 19  skew 0.571 ns

The register mean was 2.338 ns against 2.600 in run 18 (SRAM lines at
1.10 to 1.13 ns, run 18: 1.37 to 1.40 ns), so the pin wires gave back what
run 18 lost, and the spread was 0.571 ns against 0.607.

ECO
---

The first round met setup (+0.257 ns), hold (+0.089 ns at the fast corner)
and every slew and capacitance limit that the ECO judges, with one macro net
over its own stricter slew target and the ``clk_ring`` root 0.063 ns after
its plan. The second round stopped in the router::

   [ERROR DRT-0206] checkConnectivity error.
   Error: eco.tcl, 683 DRT-0206

on ``clk_scan_port24391``, the ``clk_scan`` pin's wire of double width, after
69 minutes of the run, and ``make signoff`` ended there (exit 2). The ECO now
rejects a round whose repair session stops and goes on with the last kept
database (commit 82ee66c).

Rerun of the ECO and sign-off
-----------------------------

``make signoff`` was started again in the same clone at commit 82ee66c. No
input of a flow stage had changed, so the flow stages were not redone; the
ECO and the sign-off ran again.

The rerun took 55 minutes. Its ECO rejected the second round as before and
filled the first::

   eco: round 2 stopped in its repair session and is rejected
   eco: filling .../base_eco/6_0_eco_1.odb

Sign-off failed on the three pin wires::

   figures: ... power_mw=76.687 ... setup_slack_ns=0.33446 hold_slack_ns=0.080966
   SIGNOFF FAIL srp (not signed off): 25 passed; failed: routing, drc, lvs, parasitics
   fail opens: 3 of 45832 signal nets open: clk_ring_port24390 ..., clk_core_port24389 ...
   fail slow_1p08V_125C: 3 of 45495 loaded nets have no or partial parasitics: clk_core_port24389, clk_ring_port24390, clk_scan_port24391
   fail rule/M3.d: 3 of 'Min. Metal3 area (um2) = 0.144' ...

Every other group passed, electrical and clocks among them, and every
project check passed::

   func   clk_core       7037   2.305   2.024   2.586  0.561    2.745
   sram_early     func      20   -1.300   -1.239   0.061
   ring_shift     shift    166    0.000    0.066   0.066
   hold cells 1,149, 2.31% of the cell area; power-report: PASS (76.687 mW)

The clock figures leave out the pin wires' delay, since sign-off's
extraction has no parasitics on them; run 18 put 0.17 ns more on that wire
than run 16 did. Whether the wires opened in the flow's route or in the
ECO's first round was not determined. ``make views`` and ``--release`` were
not run on this database.

The run is therefore not the single uninterrupted ``make signoff`` at one
commit that release 1.2 asks for: its flow stages ran at 0ffc3ae and its ECO
and sign-off at 82ee66c, whose only change is the ECO's handling of a stopped
round.
