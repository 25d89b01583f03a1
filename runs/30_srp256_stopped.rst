srp256 at commit 7ebdbe2, stopped in the ECO
============================================

Run 30 built srp256 from a fresh clone of commit 7ebdbe2 beside run 29 (the
base), on 8 threads. Stopping run 29 ended it in detailed routing; it was
started again in the same clone and went on from global route. Global route
needed four extra iterations and ended without overflow, at 17.4% of the
resources, and detailed routing ended with no violation.

The ECO's first round brought the macro inputs' hold at the fast corner from
0.068 to 0.137 ns and left two slew violations, so a second round was due::

   eco input     setup 0.292 ns  hold fast 0.068 ns  slew 35  macro nets 25  clock groups off 3  macro hold 0.068 ns  schedule 0.142 ns
   eco round 1   setup 0.289 ns  hold fast 0.137 ns  slew  2  macro nets  0  clock groups off 0  macro hold 0.137 ns  schedule 0.087 ns

The run was stopped in that round, since runs 32 and 33 had started from
commit 0fe75b3, which builds srp256 with the same content (the bench and
documents changed, not the layout inputs), and the three runs were slowing
each other. Its figures decided nothing beyond the global route of srp256 at
the old shares of Metal2 and Metal3, which 0fe75b3 keeps for srp256.
