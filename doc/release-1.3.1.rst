SRP release 1.3.1
#################

Release 1.3.1 mends two faults that let wrong data leave the block without a
flag, at both levels, and brings the specification and interface up to date.
A jump in ``smp_time`` now expires every cluster, job and event slot from
before it, and the core limits its own copy of ``MAX_AGE`` after the capture.
Both levels were laid out again from the changed RTL.

Both levels are signed off at commit f1317df. One ``make signoff`` (run 37,
160 minutes) and one ``make LEVEL=srp256 signoff`` (run 38, 158 minutes),
each in a clean clone with an empty build folder and side by side, give
SIGNOFF PASS with nothing pending, and every project check passes at both
levels. ``signoff run --release`` passes at both levels on these builds,
``make views`` builds every view and checks each model against the block's
own timing, and the integration notes, skew schedules and hold-cell reports
are generated from runs 37 and 38. Run 38's final database is byte-identical to that of
run 33 (commit 0fe75b3), the first srp256 sign-off of this release.

The base needed three more steps than srp256. Global route overflowed where
the lower bank channel meets the spine (run 29), and global route and the
ECO now hold back more of Metal2 and Metal3 than placement does. The
ECO's second round stopped on a repeated trim-buffer name (run 32). The
insertion delay then read 3.126 ns against the specification's 3.0 ns
(run 35), and with the tree builder's delay buffers ahead of late branches
taken out the ``sram_early`` group read 0.153 ns from its 1.3 ns plan
(run 36). The base now plans the group 1.25 ns early, since its lines
cannot come earlier and a larger offset would take the insertion delay
past 3.0 ns.

What changed since release 1.3
===============================

- RTL: an ``smp_first`` whose ``smp_time`` is not the previous one plus 1
  is a break in the numbering. A one-cycle pulse, which comes with the new
  write period and depth, sets the expired bit of every place of the
  cluster queue, of the window register, of the job queue, the running job
  and the job decided in the cycle of the break, frees every event slot, and
  flags the two beats in flight whose reads reach the macros with the new
  period's writes (specification, sections Readable window, Clusters,
  Coverage and Reading). The coverage loop keeps its one cycle.
- RTL: the core captures ``MAX_AGE`` raw and loads its copy from the capture,
  limited to 126 (254 in ``srp256``), one cycle later. A new value is in use
  at the fourth ``clk_core`` edge after the ring edge that takes byte 5.
- Verification: the bench run ``jump`` (cases of a job being walked, a sweep
  of jump timings, clusters waiting across a jump, a full queue and a reused
  tag) fails on release 1.3's RTL and passes on this one at both levels. The
  reference model judges breaks. The ``ages`` run takes the usable-latency
  table. The proof ``formal/ring_max_age.sby`` shows that the core's copy
  never exceeds its limit with the ring-side bits free, and fails on release
  1.3's ring node (doc/verification.rst).
- Documents: the usable-latency rows of 5 x 5 windows with six and seven
  samples (107 and 106 at ``max_age`` 120, 235 and 234 at 248), the ECO's
  clock-pin threshold of 0.18 ns, and five statements at the ports
  (specification and interface).
- Flow: global route and the ECO hold back 60% of Metal2 and 45% of Metal3
  in the base, while placement and the clock tree keep 65% and 50% (runs 29,
  31 and 32). A trim buffer that a later ECO round puts in takes a name of
  its own (run 32). The base takes out the tree builder's delay buffers
  ahead of late clock-gate branches, as srp256 does (run 35), and plans
  its ``sram_early`` group 1.25 ns before the register mean instead of
  1.3 ns (run 36; specification, section Clock tree and skew schedule).

How to rebuild
==============

From a clean checkout, with the tools that the README lists::

   make signoff
   make views VIEWS_PARASITICS=build/signoff/srp/parasitics
   signoff run signoff/srp.toml --release --out build/signoff/release
   make LEVEL=srp256 signoff
   make LEVEL=srp256 views VIEWS_PARASITICS=build/srp256/signoff/srp256/parasitics
   signoff run signoff/srp256.toml --release --out build/srp256/signoff/release

The two ``make signoff`` runs share nothing and may run side by side.

Figures
=======

.. table:: Targets at both levels (slow corner unless named)

   ====================================== ====================== ========================= =========================
   Target                                 Limit                  ``srp``, run 37           ``srp256``, run 38
   ====================================== ====================== ========================= =========================
   latency, cluster to first word         12 cycles              10                        10
   5 x 5 event of four samples            27 cycles              27                        27
   setup slack, func                      0                      +0.457 ns                 +0.329 ns
   hold slack, fast corner                0                      +0.149 ns                 +0.160 ns
   macro input hold, fast corner          0.15 ns                +0.156 ns                 +0.174 ns
   insertion delay, late                  3.0 ns                 2.945 ns                  2.666 ns
   skew within a domain                   0.6 ns                 0.548 ns                  0.412 ns
   ``sram_early`` mean (plan)             within 0.15 ns         -1.147 ns (-1.25)         -1.057 ns (-1.15)
   ``sram_early`` pins                    within 1.5 ns          -1.271 to -0.819 ns       -1.222 to -0.941 ns
   hold cells                             under 8%               2.13% (1,072)             3.80% (1,963)
   static IR drop                         3%                     0.045%                    0.045%
   worst data edge                        1.5 ns                 1.452 ns                  1.448 ns
   die area                               4.053 / 5.900 mm2      4.053 mm2                 5.830 mm2
   starting utilization                   52%                    52.20%                    52.14%
   workload power, typical                77.0 mW / none         76.432 mW                 92.337 mW
   DRC, LVS                               none                   0, clean                  0, clean
   ====================================== ====================== ========================= =========================

Both levels synthesize to about 2,000 cells more than in release 1.3 (base
38,091 against 36,109, srp256 38,606 against 36,908). The RTL change itself
adds a few dozen cells, and ABC maps the rest of the changed netlist
differently: at the base, 677 more ``sg13g2_buf_1``, 477 more
``sg13g2_nand2_1`` and 321 fewer ``sg13g2_a221oi_1`` than release 1.3's RTL
gives with the same script. The starting utilization leaves ABC's buffers
out and moved by a quarter of a percent in the same outline.

Sign-off verdicts
=================

.. table:: Sign-off of release 1.3.1, commit f1317df

   ================================================ =================================================
   Command                                          Verdict
   ================================================ =================================================
   ``make signoff`` (run 37)                        SIGNOFF PASS, 29 groups; every own check passes
   ``signoff run signoff/srp.toml --release``       SIGNOFF PASS, 30 groups
   ``make views``                                   every view built and checked
   ``make LEVEL=srp256 signoff`` (run 38)           SIGNOFF PASS, 29 groups; every own check passes
   ``signoff run signoff/srp256.toml --release``    SIGNOFF PASS, 30 groups
   ``make LEVEL=srp256 views``                      every view built and checked
   ================================================ =================================================

.. table:: The release 1.3.1 runs

   ====== ================================ ================================================================
   Run    Commit                           Result
   ====== ================================ ================================================================
   29     7ebdbe2, base                    stopped in global route (overflow at the lower bank channel)
   30     7ebdbe2, srp256                  stopped in the ECO once runs 32 and 33 had started
   31     68fca0b, base                    global route failed (lower shares at placement)
   32     0fe75b3, base                    stopped: ECO round 2 lost to a repeated trim-buffer name
   33     0fe75b3, srp256                  SIGNOFF PASS, every own check passes; 173 minutes;
          ``make signoff``                 ``--release`` PASS
   35     f4b8931, base, ECO and           SIGNOFF PASS; clock report fails (insertion 3.126 ns)
          sign-off in run 32's clone
   36     2e36a95, base, from the clock    insertion 2.945 ns; ``sram_early`` 0.153 ns from plan
          tree in run 32's clone           (clock report fails)
   37     f1317df, base,                   SIGNOFF PASS, every own check passes; 160 minutes;
          ``make signoff``                 ``sram_early`` 0.103 ns from its 1.25 ns plan
   38     f1317df, srp256,                 SIGNOFF PASS, every own check passes; 158 minutes;
          ``make signoff``                 final database the same as run 33's
   ====== ================================ ================================================================

``.ci/run`` in a fresh clone of commit f1317df with an empty HOME passed all
eight steps in 26 minutes, at the lowest priority beside the release checks
and views of runs 37 and 38.

Open items
==========

- The clock pins' wires of double width are routed again from scratch in
  every ECO pass, since the router's incremental pass cut them without an
  error (runs 19 and 20). This works around the router.
- srp256 keeps the base's block identifier, so a ring master cannot tell the
  levels apart by ``ID`` (doc/interface.rst).
- The base's macro inputs hold at 0.156 ns after three ECO rounds (run 37),
  6 ps above the schedule's 0.15 ns, since routing takes back what each
  round's estimate gains.
- The base's ``sram_early`` group reads 0.103 ns from its 1.25 ns plan, a
  third of the tolerance left; its lines cannot come earlier.
- The jump run's known weaknesses (doc/verification.rst, Limits of the
  bench).
