Base release run, at commit cf1b788
===================================

``make signoff`` for the base in a fresh clone of commit cf1b788, with
``build/`` empty and no commit during the run, on 8 threads beside run 28
(srp256 at the same commit). It took 129 minutes and gave SIGNOFF PASS, with
every project check passing::

   SIGNOFF PASS srp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   Total 76.702 mW, limit 77.000 mW
   own checks passed

Its final database is byte-identical to run 23's (sha256 38db05cf...), so
every figure is run 23's: setup +0.372 ns, hold +0.076 ns (shift, fast
corner), insertion 2.843 ns, skew 0.562 ns, ``sram_early`` -1.236 ns against
-1.3, macro input hold +0.176 ns at the fast corner, 1,160 hold cells,
workload power 76.702 mW and no data pin over 1.5 ns. The ECO's new
macro-hold figure and verdict rule did not change a round of the base, and its
hold margin stays 0.15 ns. DRC took 1,858 s. This is the base of release 1.3
(design review, row D4).
