Clean rebuild, incremental ECO and the whole sign-off run
=========================================================

This run rebuilt the block in a fresh clone with ``build/`` empty. The flow
stages ran at commit e5efba4 (the ``sg13g2_buf_8`` line heads of run 12's
finding); later commits change only the ECO script, ``signoff/pending`` and
documents, so make reran no flow stage. The routed database was signed off
whole before the ECO (``make signoff SIGNOFF_FROM=finish``), and then the ECO
ran and its result was signed off whole (``make signoff``).

Routed database, before the ECO
-------------------------------

Sign-off on the routed database, commit 3830196::

   PASS  drc          3 of 3 items passed, 2033 s
   PASS  lvs          10 of 10 items passed, 668 s
   OPEN  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 25 pins over; worst g_bank[0].u_bank.u_sram.u_macro/A_ADDR[1] 0.9421 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place22414/X 350.7 fF (at most 300)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.67175 ns (at least 0), u_ring_node.u_max_age_request_sync.q$_DFF_P_/Q to u_ring_node.max_age[4]$_SDFFE_PN1P_/D; 5 of 15171 endpoints miss
   OPEN  clocks       11 of 13 items passed
         fail slew/func/typ_1p20V_25C: 218.12 ps (at most 150), u_coverage.g_slot[3].count[215]$_DFFE_PN0P_/CLK; 3 of 7203 pins over
   SIGNOFF FAIL srp (not signed off): 26 passed; failed: slack; open: clocks, electrical

The project's own checks on it: X check, scan flush, hold share (4.18%,
2,309 cells), utilization (51.96%) and TopMetal2 passed. The clock report
failed on ``ring_shift`` (+0.252 ns against 0.15); insertion delay was
2.973 ns late, skew 0.576 ns in func and 0.582 ns in shift, and
``sram_early`` -1.170 ns (0.130 from plan). The macro-hold check failed at
the fast corner on six FIFO ``A_DIN`` pins (worst +0.108 ns against 0.15).

The setup miss is a path new to this build, from the ``max_age`` request
synchronizer to the ``max_age`` register, through an ``sg13g2_buf_1`` with a
2.2 ns edge on 351 fF. Global placement with eight threads is not repeatable
run to run, so this build's placement differs from run 12's.

ECO attempts
------------

Three versions of the ECO round were tried before this one passed its own
measurement.

========  =====================  ==========================================================  ============================
Attempt   Database               What happened                                               Fix that followed
========  =====================  ==========================================================  ============================
A         run 12                 ``repair_design`` against the flow's 1.5 ns limit changed   library limits in the ECO,
                                 371 cells; routed, setup read -0.164 ns (own measure) on     setup margin 0.15 ns
                                 a coverage path through a new ``sg13g2_buf_1``; round
                                 rejected, 33 minutes
B         run 12                 ``repair_timing -setup`` stopped in the global router's     no setup repair; hold repair
                                 callback (``GRT-0703``, no route segment at a pin)          reports a stop and goes on
C         run 12                 ``repair_design`` counted antenna diodes as fanout and      drivers over a limit, and
          (probe, no route)      buffered with ``sg13g2_buf_1``: -0.621 ns estimated         slow drivers on paths within
                                                                                             0.15 ns, are sized up
D         this run               see below
========  =====================  ==========================================================  ============================

The ECO that ran is the script at commit 56d9e3b, on 8 threads (38 minutes
with the report and GDS). Its own figures, on its own extraction with
sign-off's via resistances and capacitance scaling, merged modes::

   eco input            setup  -0.672 ns  hold slow 0.116 ns  fast 0.046 ns  slew 25  capacitance 2  macro nets 23  clock groups off 1  slow clock nets 2
   eco round 1          setup   0.343 ns  hold slow 0.287 ns  fast 0.104 ns  slew  0  capacitance 0  macro nets  2  clock groups off 0  slow clock nets 0
   eco round 2          setup   0.344 ns  hold slow 0.287 ns  fast 0.145 ns  slew  0  capacitance 0  macro nets  0  clock groups off 0  slow clock nets 0
   eco: round 2 verdict clean

Round 1 took out two ``clk_ring`` trim buffers (0.258 ns), put 23 buffers at
macro pins, split two coverage clock leaves, sized up two drivers over a limit
and one slow driver on a setup path, and inserted 294 hold cells; 322 cells
were new or changed and 326 nets lost their wires. Detailed routing of the
changes ended with no violation, then six antenna diodes and a second route.
Round 2 added two macro-pin buffers and 50 hold cells. The four near SRAM
lines read within 0.011 ns of their target and needed no trim; the FIFO line
reads 0.357 ns late and has no trim to take out.

A later edit of the ECO script (a class for macro input hold and 0.05 ns more
hold margin) was made while round 2 ran and was withdrawn, since round 2's
database already reads the FIFO's ``A_DIN`` at +0.152 ns at the fast corner
on the ECO's extraction. The signoff step ran with
``make -o build/flow/results/ihp-sg13g2/srp/base_eco/6_1_fill.odb signoff``,
because that checkout's copy of the ECO script had a newer date than the
ECO's result while its content equals the script that made it.

Sign-off after the ECO
----------------------

The whole run on the ECO's result, ``make -o .../6_1_fill.odb signoff`` at
commit fb4b535 (36 minutes with the own checks)::

   PASS  slack        42 of 42 items passed
   OPEN  clocks       11 of 13 items passed
         fail slew/func/typ_1p20V_25C: 159.06 ps (at most 150), u_coverage.g_slot[1].count[215]$_DFFE_PN0P_/CLK; 2 of 7203 pins over
   PASS  ir           2 of 2 items passed, 520 s
   PASS  lvs          10 of 10 items passed, 562 s
   PASS  drc          3 of 3 items passed, 1892 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN srp (not signed off): 28 passed; open: clocks

A first try of this step, at commit 56d9e3b, was stopped once the electrical
group had failed only on its stale pending row (nothing failed under it any
more), and ran again after the row left.

The project's own checks on sign-off's extraction all passed::

   xprop: PASS
   scan-flush: PASS
   clock-report: PASS
   hold-report: PASS
   util-report: PASS
   top-metal2: PASS
   macro-hold: PASS func fast_1p32V_m40C: worst 0.152 ns at u_out_fifo.u_sram_high.u_macro/A_DIN[2], margin 0.15 ns

==========================================  ======================  ======================
Figure                                      Routed, before the ECO  After the ECO
==========================================  ======================  ======================
Setup, func, slow                           -0.672 ns               +0.308 ns
Hold, worst (fast corner)                   +0.046 ns               +0.131 ns
Slew misses, slow corner                    25                      0
Capacitance misses                          2                       0
Clock-pin slew, typical                     218.1 ps, 3 pins        159.1 ps, 2 pins
``clk_core`` insertion delay, late          2.973 ns                2.973 ns
Skew, func and shift                        0.576, 0.582 ns         0.578, 0.578 ns
``sram_early`` from plan                    +0.130 ns               +0.128 ns
``ring_shift`` from plan                    +0.252 ns               +0.037 ns
Macro input hold, fast                      +0.108 ns               +0.152 ns
Hold cells, share of cell area              4.18%                   4.77%
IR drop (chip-grid crossings)               0.057%                  0.058%
==========================================  ======================  ======================

The hold-buffer report of the final database (``make hold-report``)::

   hold cells                                   2653
   hold cell area (um2)                      43322.4
   share of standard-cell area                 4.77%

   class           cells   area (um2)    of hold     of cells
   macro input        10        163.3       0.4%        0.02%
   port              319       5209.1      12.0%        0.57%
   scan path        2060      33639.0      77.6%        3.70%
   other             264       4311.0      10.0%        0.47%

The skew schedule that ``make clock-report`` wrote from this database is
kept as ``runs/13_skew_schedule.rst``.

``signoff run signoff/srp.toml --release`` on the same database, started
alongside, reports FAIL: the clock slew above, and its record comparison,
which read this run's figures against the run 11 record (setup -0.293, hold
-0.075, cell area 868,455 um2) before this run's ``--record`` replaced it.

``make views`` on this database built every view and read each back, and its
model check failed at the slow corner (largest difference 0.077 ns, on the
setup and hold constraints of ``scan_in[4]``) and the typical one (0.056 ns)
against its 0.050 ns tolerance; the fast model passed (0.037 ns).

The clock-pin slew is the one sign-off miss. The ECO splits a clock net whose
register pins read over 0.2 ns at the slow corner on its own extraction; this
leaf's pins read just under that there and 159 ps at the typical corner in
sign-off. A lower threshold in the ECO is the next attempt.
