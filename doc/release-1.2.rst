SRP release 1.2 candidate
#########################

Release 1.2 was to hand the ``srp`` block to chip integration with the
workload power cut by 10%, to 77.0 mW or less at the typical corner, and the
function and every target unchanged. It is not released: the scripts at
commit 82ee66c reach 76.7 mW and pass every project check, but sign-off fails
on run 19's database because the three clock pins' wires to the clock muxes,
routed at double width, are open. Release 1.1 (run 16, commit d092379)
remains the signed-off database and rebuilds from its commit.

What changed since release 1.1
==============================

- The clock tree builder gets a buffer list (``sg13g2_buf_4``,
  ``sg13g2_buf_8``, ``sg13g2_buf_16``), ``sg13g2_buf_4`` leaves and no dummy
  loads. After it, every tree buffer below the trunk is sized to the
  smallest that keeps its loads within 0.14 ns (bottom level, down to
  ``sg13g2_buf_2``) or 0.10 ns (the level above) at the slow corner. In
  release 1.1 every tree buffer was an ``sg13g2_buf_16``.
- The wires from the clock pins' buffers to the clock muxes take a rule of
  double width and spacing, and leaves whose registers all arrive well
  before the mean get a small buffer ahead of them. Run 18 missed the
  insertion delay (3.137 ns) and the skew (0.607 ns) without them; run 19
  measured 2.745 and 0.561 ns with them, leaving out the open wires' delay.
- The scan chains are stitched again on the built tree, leaf by leaf, each
  chain with the same registers and the same last register. Hold cells fell
  from 2,629 to 1,149.
- The core and ring resets reach their registers through buffer trees after
  their bypass muxes, built on the clock tree, in place of the chains of
  ``sg13g2_buf_1`` cells that placement left.
- The ECO buffers each facing pair of macros on a net that reaches several,
  reads the slow corner with 2% more capacitance than sign-off's scaling,
  and rejects a round whose repair session stops.
- ``scripts/power_report.py`` reports power by class and by unit from
  sign-off's instance table, against an earlier table, and fails over
  77.0 mW; it is part of ``make own-checks``.

Power by class
==============

.. table:: Workload power at the typical corner, from sign-off's instance tables (mW)

   ======================= ===================== ===================== =====================
   Class                   Release 1.1 (run 16)  Run 18 (a26aefd)      Run 19 (82ee66c)
   ======================= ===================== ===================== =====================
   macros                  55.283                55.283                55.283
   clock buffers           14.095                6.376                 6.562
   delay and dummy cells   2.138                 0.914                 0.921
   clock gates             0.606                 0.565                 0.565
   flip-flops              9.564                 9.520                 9.514
   data buffers            2.528                 2.349                 2.351
   logic                   1.499                 1.484                 1.490
   total                   85.713                76.492                76.687
   ======================= ===================== ===================== =====================

Run 18's report counts its clock buffers without the ECO's later names and
run 19's counts the 86 early-leaf buffers as clock buffers. The macros'
accesses are the function's own and did not change. The whole comparison,
by unit too, is runs/19_power_report.txt.

Where the runs stand
====================

.. table:: The release 1.2 runs

   ====== ================================ ================================================================
   Run    Commit                           Result
   ====== ================================ ================================================================
   18     a26aefd, one ``make signoff``    SIGNOFF FAIL (clocks, electrical); own clock report misses
                                           insertion 3.137 ns and skew 0.607 ns; 85 minutes
   19     0ffc3ae flow stages, 82ee66c     SIGNOFF FAIL (routing, LVS, DRC, parasitics: the three pin
          ECO and sign-off                 wires open); every own check passes; ECO and sign-off 55 minutes
   ====== ================================ ================================================================

Not run: a fresh uninterrupted ``make signoff`` at one commit that passes,
``make views`` and ``signoff run signoff/srp.toml --release`` on such a
database, and the release's skew schedule and hold-cell report in doc/
(``make release-reports``).

Open items
==========

- The clock pins' wires of double width: either route them (the detailed
  router reported no violation in the flow's route, and the ECO's second
  round stopped on one of them with DRT-0206) or take the rule off and
  shorten the wire another way, keeping the 0.17 ns that run 18 lost on it.
- One mutant of the packer (the flag of a data word's sample 0) survives
  with no killing test and no proof; no legal input shows it
  (doc/verification.rst). It is the project's own pending row.
- The coverage loop's worst path keeps two ``sg13g2_buf_1`` cells that
  routed drive about 190 fF at a 1.0 ns edge, since no repair's margin
  reaches it.
