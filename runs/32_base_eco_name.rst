Base at commit 0fe75b3, ECO round rejected for a repeated name
==============================================================

Run 32 built the base from a fresh clone of commit 0fe75b3 on 8 threads,
beside run 33 (srp256 at the same commit). Placement and the clock tree are
byte-identical to run 29's (``3_place.odb`` and ``4_cts.odb`` compared), and
global route, with 60% of Metal2 and 45% of Metal3 held back, ended without
overflow after 19 extra iterations at 22.70% of the resources. Detailed
routing took 34 minutes and ended with no violation.

The ECO's first round met everything but the macro inputs' hold, which it
brought from 0.120 to 0.139 ns at the fast corner, short of the 0.15 ns that
the macro-hold check needs::

   eco input     setup 0.138 ns  hold fast 0.101 ns  slew 94  macro nets 24  clock groups off 5  skew 0.536 ns  macro hold 0.120 ns  schedule 0.169 ns
   eco round 1   setup 0.328 ns  hold fast 0.083 ns  slew  0  macro nets  0  clock groups off 1  skew 0.540 ns  macro hold 0.139 ns  schedule 0.077 ns

The second round stopped in its repair session::

   eco clock: clk_ring root at 3.038 ns, target 3.114, off by -0.077
   Error: eco.tcl, 528 invalid command name "NULL"

The clk_ring root needed one more trim buffer, and ``add_trim`` named it
from the group's label and a serial that starts at 1 in every round, a name
that round 1's buffer already had. The database refused the second instance
and returned none. The round was rejected, and the ECO went on to sign-off
with round 1, which the macro-hold check would fail. The run was stopped.

Fix (commit f4b8931): a name that an earlier round took gets a suffix. A
round that puts in no second buffer of one name names every buffer as before,
so srp256's run 33 at 0fe75b3 is not affected unless its log shows the same
error. Run 35 continues in this clone at f4b8931: its ``make signoff`` finds
every stage up to the routed database unchanged in content and redoes the
ECO and sign-off.
