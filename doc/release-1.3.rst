SRP release 1.3
###############

Release 1.3 adds the derivative ``srp256`` to the ``srp`` block: the same
design with 256 sample periods (8.71 us of history) in eight
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` banks, for detectors whose trigger
latency is longer than the base's 4.36 us. Both levels were built from
commit cf1b788, each by one uninterrupted ``make signoff`` in a clean clone
with ``build/`` empty and no commit during the run, on 8 threads, the two side
by side: run 28 for ``srp256`` (120 minutes) and run 27 for the base
(129 minutes). Both give SIGNOFF PASS with nothing pending, and every
project check passes at both levels. ``signoff run signoff/srp256.toml
--release`` passes on the derivative's database, its views build and check,
and its integration notes, skew schedule and hold-cell report are generated
from run 28. The base's final database is byte-identical to that of run 23,
an earlier rebuild with the same scripts, and differs from release 1.2's only
by its ECO. Release 1.2 (run 21,
commit 27b0399) stays described in its own notes.

What changed since release 1.2
===============================

- The derivative: one define, ``SRP_PERIODS`` (128 by default, 256 in
  ``designs/srp256.json``), sets the time fields, bank addresses, depth and
  ``MAX_AGE`` and picks the 1024 x 32 bank wrapper. The base's synthesized
  netlist is unchanged. The specification's section Derivative srp256 gives
  the ports, the header fields at 8-bit time, ``MAX_AGE`` (reset 248, limit
  254), the usable trigger latency, the storage, the outline and the clock
  schedule (``sram_early`` planned 1.15 ns early).
- The flow by level: ``LEVEL=srp256`` selects the derivative's design file,
  macros, outline and build folder, and the macro, floorplan, grid and pin
  scripts find each master by query. The base's databases up to the clock
  tree are byte-identical to release 1.2's (runs 23 and 27).
- After the tree, srp256 takes out the tree builder's delay buffers ahead of
  clock-gate branches whose registers all arrive late (run 22).
- The block has a data transition limit of its own, 1.5 ns at every corner,
  in the sign-off constraints of both levels. The ECO mends against it, and
  buffers drivers that have no larger size.
- The ECO counts the macro inputs' worst hold slack, calls a round clean
  only at the schedule's 0.15 ns, and aims its hold repair at the level's
  margin (0.15 ns for the base, 0.17 ns for srp256). The count of groups off
  their trim target no longer rejects a round (runs 24 and 26).
- The project's own SRAM simulation models take one-bit upsets from the
  bench, so the parity flags are checked at both levels and the packer's
  sample-0 flag mutant is caught. Its pending row is gone.
- The X check and the scan flush load the 1024 x 32 model, the clock report
  and macro-hold check work by level, the power report compares srp256 with
  release 1.2's base through a committed summary, and the hand-off views,
  integration notes, skew schedule and hold-cell report are made per level.

How to rebuild
==============

From a clean checkout of commit cf1b788, with the tools that the README
lists::

   make signoff
   make LEVEL=srp256 signoff
   make LEVEL=srp256 views VIEWS_PARASITICS=build/srp256/signoff/srp256/parasitics
   signoff run signoff/srp256.toml --release --out build/srp256/signoff/release

The two ``make signoff`` runs share nothing and may run side by side.

Figures
=======

.. table:: Targets at both levels (slow corner unless named)

   ====================================== ====================== ========================= =========================
   Target                                 Limit                  ``srp``, run 27           ``srp256``, run 28
   ====================================== ====================== ========================= =========================
   latency, cluster to first word         12 cycles              10                        10
   5 x 5 event of four samples            27 cycles              27                        27
   setup slack, func                      0                      +0.372 ns                 +0.295 ns
   hold slack, fast corner                0                      +0.076 ns                 +0.121 ns
   macro input hold, fast corner          0.15 ns                +0.176 ns                 +0.174 ns
   insertion delay, late                  3.0 ns                 2.843 ns                  2.731 ns
   skew within a domain                   0.6 ns                 0.562 ns                  0.369 ns
   ``sram_early`` mean (plan)             within 0.15 ns         -1.236 ns (-1.3)          -1.094 ns (-1.15)
   ``sram_early`` pins                    within 1.5 ns          -1.304 to -1.025 ns       -1.207 to -1.016 ns
   hold cells                             under 8%               2.33% (1,160)             3.82% (1,951)
   static IR drop                         3%                     0.051%                    0.049%
   worst data edge                        1.5 ns                 1.473 ns                  1.449 ns
   die area                               4.053 / 5.900 mm2      4.053 mm2                 5.830 mm2
   starting utilization                   52%                    51.96%                    51.99%
   workload power, typical                77.0 mW / none         76.702 mW                 92.067 mW
   DRC, LVS                               none                   0, clean                  0, clean
   ====================================== ====================== ========================= =========================

The derivative's power is compared with release 1.2's base in
``runs/28_power_report.txt``: the macros take 71.35 against 55.28 mW, since
each 1024 x 32 bank draws about 2 mW more on the same accesses, and the clock
buffers 6.14 against 6.58 mW.

Sign-off verdicts
=================

.. table:: Sign-off at commit cf1b788

   ================================================ =================================================
   Command                                          Verdict
   ================================================ =================================================
   ``make signoff`` (run 27)                        SIGNOFF PASS, 29 groups; every own check passes
   ``make LEVEL=srp256 signoff`` (run 28)           SIGNOFF PASS, 29 groups; every own check passes
   ``signoff run signoff/srp256.toml --release``    SIGNOFF PASS, 30 groups
   ``make LEVEL=srp256 views``                      every view built and checked
   ================================================ =================================================

.. table:: The release 1.3 runs

   ====== ================================ ================================================================
   Run    Commit                           Result
   ====== ================================ ================================================================
   22     b1f129e and 1eb1edd, working     srp256 placement and placed tree; late-branch step added,
          build                            ``sram_early`` kept at 1.15 ns
   23     1eb1edd, base ``make signoff``   SIGNOFF PASS, every own check passes; 132 minutes
   24     1eb1edd, srp256                  SIGNOFF PASS; X check, scan flush and macro-hold fail
          ``make signoff``
   25     c37b50c, base                    stopped in the ECO with run 26
   26     c37b50c, srp256                  stopped in the ECO: the round that mended macro-hold was
                                           rejected
   27     cf1b788, base ``make signoff``   SIGNOFF PASS, every own check passes; 129 minutes
   28     cf1b788, srp256                  SIGNOFF PASS, every own check passes; 120 minutes;
                                           ``--release`` PASS
          ``make signoff``
   ====== ================================ ================================================================

Open items
==========

- The clock pins' wires of double width are routed again from scratch in
  every ECO pass, since the router's incremental pass cut them without an
  error (runs 19 and 20). This works around the router.
- srp256 keeps the base's block identifier, so a ring master cannot tell the
  levels apart by ``ID`` (doc/interface.rst).
- In srp256 the ECO needs all three of its rounds to bring the macro inputs'
  hold to the schedule's 0.15 ns (+0.174 ns in run 28), since routing took
  0.026 to 0.042 ns of each estimate back, and its 0.17 ns hold margin
  added 670 hold cells, most on scan paths.
- The base's views, integration notes, skew schedule and hold-cell report in
  doc/ are release 1.2's (run 21); run 27 changed only the ECO's result.
