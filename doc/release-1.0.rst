SRP release 1.0
###############

Release 1.0 hands the ``srp`` block to chip integration from the database of
run 13, at commit the commit that carries these notes (the flow stages of e5efba4, the ECO of 56d9e3b). The block is not signed off: one sign-off item and
a few of the project's own checks are open, each listed below with its figure
and cause. Everything else that sign-off judges passes on this database,
setup and hold at every corner and mode, slew, capacitance and fanout, DRC,
LVS, antennas and the static IR drop among it.

Contents
========

.. table:: What the release holds

   ================================== ===================================================================
   Item                               Where
   ================================== ===================================================================
   RTL, testbench, reference model    ``rtl/``, ``tb/``, ``model/``; proofs of four mutants in ``formal/``
   Constraints by mode                ``constraints/srp_func.sdc``, ``constraints/srp_shift.sdc``
   Flow and ECO scripts               ``flow/``, run by the ``Makefile``
   Sign-off configuration             ``signoff/srp.toml``, the specification's limits, ``signoff/pending``
   Hand-off views                     built by ``make views`` into ``build/views/base/``: GDS, LEF,
                                      Liberty at the slow, typical and fast corners, netlists with and
                                      without supplies, SPEF for each corner, SDC for both modes
   Hold-buffer report                 ``make hold-report`` (``build/reports/hold_report.rpt``)
   Skew schedule                      ``make clock-report`` (``build/reports/skew_schedule.rst``)
   Integration notes                  doc/integration.rst
   ================================== ===================================================================

Databases, GDS, SPEF, Liberty and logs are built, not committed.

How to rebuild
==============

From a clean checkout of the release commit, with the tools that the README
lists::

   make signoff

It synthesizes the RTL, runs every flow stage and the ECO, then the whole
sign-off run with ``--record`` and the project's own checks. On this machine
(15 cores, 8 threads for the flow) the flow stages took about 50 minutes, the
ECO 38 minutes and the sign-off run with the own checks 36 minutes. Then::

   make views

writes and checks the views. Run 13 used the flow stages of commit e5efba4
and the ECO script of commit 56d9e3b; the commits after them change only
``signoff/pending`` and documents, so a rebuild from the release commit
repeats those stages. Global placement on eight threads is not repeatable
bit for bit (runs 12 and 13 placed differently from the same inputs), so a
rebuild can land on slightly different figures.

Sign-off verdicts
=================

.. table:: Sign-off on the run 13 database

   ============================================== ===============================================================
   Command                                        Verdict
   ============================================== ===============================================================
   ``signoff run signoff/srp.toml --record``      SIGNOFF OPEN: 28 groups pass, clocks open on the clock-pin
   (through ``make signoff``)                     slew at the typical corner, which ``signoff/pending`` lists
   ``signoff run signoff/srp.toml --release``     FAIL: the same clock slew, and the record comparison against
                                                  the run 11 record, which this run's ``--record`` replaced
   ``make own-checks``                            every check passes
   ``make views``                                 views built; the model check fails at the slow (0.077 ns)
                                                  and typical (0.056 ns) corners against 0.050 ns
   ============================================== ===============================================================

Setup slack is +0.308 ns at the slow corner and hold slack +0.131 ns at the
fast corner, in both modes. The ``clk_core`` insertion delay is 2.973 ns,
skew 0.578 ns, the SRAM group 1.172 ns early against a plan of 1.3 ns, hold
cells 4.77% of the cell area, and the static drop 0.058% per rail at the chip
grid's crossings.

Open items
==========

.. table:: Open items

   ===================================== ===================== ==========================================================
   Item                                  Figure                Cause
   ===================================== ===================== ==========================================================
   Clock-pin slew, typical corner        159.1 ps on 2 of      one ``u_coverage.g_slot[1].count`` leaf spans hundreds
                                         7,203 pins, limit 150 of microns; it read just under the ECO's split threshold
                                                               of 0.2 ns at the slow corner
   Timing models, slow and typical       0.077 and 0.056 ns,   the model sees an ideal ramp at a long input port net
                                         tolerance 0.050 ns    (``scan_in[4]``) where the block sees the driver's edge
                                                               through the wire; the chip adds the difference to those
                                                               inputs' hold, as the integration notes say
   Mutant of the packer's sample flag    survives              no legal input shows it, and no proof was written
   Release bar                           FAIL                  the two sign-off items above; the record now holds run 13
   ===================================== ===================== ==========================================================

The block is therefore not signed off, and this release is the best routed
database, as the statement of work allows for a miss that is listed with its
figure and cause.
