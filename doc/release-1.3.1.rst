SRP release 1.3.1
#################

Release 1.3.1 mends two faults that let wrong data leave the block without a
flag, at both levels, and brings the specification and interface up to date.
A jump in ``smp_time`` now expires every cluster, job and event slot from
before it, and the core limits its own copy of ``MAX_AGE`` after the capture.
Both levels were laid out again from the changed RTL.

``srp256`` is signed off: one ``make LEVEL=srp256 signoff`` in a clean clone
of commit 0fe75b3 (run 33, 173 minutes) gives SIGNOFF PASS with nothing
pending, every project check passes, ``signoff run signoff/srp256.toml
--release`` passes, and its views, integration notes, skew schedule and
hold-cell report are generated from run 33.

The base is not signed off in this release. Run 35 (commit f4b8931) passes
sign-off and every project check but the clock report, whose clk_core
insertion delay reads 3.126 ns against the specification's 3.0 ns. Run 36
(commit 2e36a95) rebuilt the base from the clock tree with the late-branch
step that srp256 uses: the insertion delay is 2.945 ns, but the
``sram_early`` mean is 0.153 ns from its plan against the schedule's 0.15 ns.
The base's hand-off documents and views in doc/ are release 1.2's (run 21)
and describe the RTL before this release.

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
  ahead of late clock-gate branches, as srp256 does (run 35).

How to rebuild
==============

From a clean checkout, with the tools that the README lists::

   make LEVEL=srp256 signoff
   make LEVEL=srp256 views VIEWS_PARASITICS=build/srp256/signoff/srp256/parasitics
   signoff run signoff/srp256.toml --release --out build/srp256/signoff/release
   make signoff

The two ``make signoff`` runs share nothing and may run side by side.

Figures
=======

.. table:: Targets at both levels (slow corner unless named)

   ====================================== ====================== ========================= =========================
   Target                                 Limit                  ``srp``, run 35           ``srp256``, run 33
   ====================================== ====================== ========================= =========================
   latency, cluster to first word         12 cycles              10                        10
   5 x 5 event of four samples            27 cycles              27                        27
   setup slack, func                      0                      +0.308 ns                 +0.329 ns
   hold slack, fast corner                0                      +0.099 ns                 +0.160 ns
   macro input hold, fast corner          0.15 ns                +0.151 ns                 +0.174 ns
   insertion delay, late                  3.0 ns                 3.126 ns (missed)         2.666 ns
   skew within a domain                   0.6 ns                 0.534 ns                  0.412 ns
   ``sram_early`` mean (plan)             within 0.15 ns         -1.237 ns (-1.3)          -1.057 ns (-1.15)
   ``sram_early`` pins                    within 1.5 ns          -1.350 to -0.954 ns       -1.222 to -0.941 ns
   hold cells                             under 8%               2.36% (1,189)             3.80% (1,963)
   static IR drop                         3%                     0.042%                    0.045%
   die area                               4.053 / 5.900 mm2      4.053 mm2                 5.830 mm2
   starting utilization                   52%                    52.20%                    52.14%
   workload power, typical                77.0 mW / none         76.515 mW                 92.337 mW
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

.. table:: Sign-off of release 1.3.1

   ================================================ =================================================
   Command                                          Verdict
   ================================================ =================================================
   ``make LEVEL=srp256 signoff`` (run 33, 0fe75b3)  SIGNOFF PASS, 29 groups; every own check passes
   ``signoff run signoff/srp256.toml --release``    SIGNOFF PASS, 30 groups
   ``make LEVEL=srp256 views``                      every view built and checked
   ``make signoff`` (run 35, f4b8931)               SIGNOFF PASS, 29 groups; clock report fails
                                                    (insertion 3.126 ns)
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
   ====== ================================ ================================================================

``.ci/run`` in a fresh clone of commit 776d85d with an empty HOME passed all
eight steps in 25 minutes, at the lowest priority beside two sign-off runs.

Open items
==========

- The base's clock schedule (runs 35 and 36) and, with it, its sign-off,
  hand-off documents and views. The SRAM lines must come a few picoseconds
  earlier, or the base's ``sram_early`` offset be planned nearer the
  register mean, which needs a rebuild from the clock tree.
- The clock pins' wires of double width are routed again from scratch in
  every ECO pass, since the router's incremental pass cut them without an
  error (runs 19 and 20). This works around the router.
- srp256 keeps the base's block identifier, so a ring master cannot tell the
  levels apart by ``ID`` (doc/interface.rst).
- The base's macro inputs hold at 0.151 ns after three ECO rounds (run 35),
  with one picosecond above the schedule's 0.15 ns, since routing took back
  what each round's estimate gained.
- The jump run's known weaknesses (doc/verification.rst, Limits of the
  bench).
