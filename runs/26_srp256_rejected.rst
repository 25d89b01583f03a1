srp256 at commit c37b50c, stopped in the ECO
============================================

Runs 25 (the base) and 26 (srp256) started together from fresh clones of
commit c37b50c, which mends the three own checks that failed in run 24. Both
were stopped after run 26's ECO, before sign-off, since it had kept a round
that the macro-hold check would fail again. Run 25 had reached its ECO with
run 23's figures and was stopped with it; it decided nothing new.

The ECO's new macro-hold figure did its part: round 1 left the worst macro
input at +0.117 ns at the fast corner, as in run 24, so the round was not
clean and a second one ran. That round brought it to +0.152 ns and was then
rejected, because one more scheduled group stood off its trim target::

   eco round 1   setup 0.304 ns  hold fast 0.117 ns ... clock groups off 0  skew 0.368 ns  macro hold 0.117 ns
   eco round 2   setup 0.305 ns  hold fast 0.121 ns ... clock groups off 1  skew 0.369 ns  macro hold 0.152 ns
   eco: round 2 is rejected, worse in: schedule
   eco: filling .../base_eco/6_0_eco_1.odb

The group was the ``clk_ring`` root, 0.054 ns after its plan against 0.049 ns
in round 1, where the ECO's trim target is 0.05 ns and the skew schedule's
tolerance 0.15 ns. A 5 ps drift in a group that stays far inside the schedule
rejected a round that mended an own check.

Fix (commit cf1b788): the count of groups off their trim target no longer
rejects a round. The largest distance of a group's mean from its plan is
measured instead, and a round is rejected where it passes 0.1 ns and grows.
Measured again with the new script on this run's round databases, round 1
reads ``schedule 0.052 ns`` and round 2 ``schedule 0.054 ns``, and round 2 is
kept. The ECO's hold repair also aims at 0.17 ns for srp256 (0.15 ns for the
base, as before), since repair to exactly the check's margin left no room for
the reroute. Runs 27 and 28 rebuild both levels from cf1b788.
