Clean build, ECO and the whole sign-off run
===========================================

This run rebuilt the block in a fresh clone of the repository, with
``build/`` empty. The flow stages ran at commit b342233 with ``make finish``
(synthesis to GDS, 44 minutes on 8 threads). ``make signoff`` at commit
7eed17d then ran the ECO stage, which stopped in its third round, and the
whole sign-off run was taken at commit bb04c1e on the routed database with
``make signoff SIGNOFF_FROM=finish``. The commits between b342233 and bb04c1e
change only documents, ``signoff/pending`` and the ``signoff`` target, so no
flow stage was due again, and make ran none.

Clock tree and routing
----------------------

The hooks of run 10 built the tree on this run's own placement::

   srp: clk_core registers 7037, mean 2.576 ns, 2.369 to 2.856
   srp: clk_ring registers under clk_scan at 2.796 ns, planned 2.813
   srp: after legalization, clk_core registers mean 2.628 ns, 2.422 to 2.904

Global routing ended with no overflow on any layer (22.7% of the resources
used), and the flow's repair there read +0.025 ns of setup slack. Detailed
routing ended with no violation. The project's clock report on the routed
database (before the ECO, extracted parasitics, slow corner):

===================================  ==================  =============
Figure                               Measured            Limit
===================================  ==================  =============
clk_core insertion delay, late       2.724 ns            3.0 ns
Skew, clk_core in func               0.450 ns            0.6 ns
Skew, clk_scan in shift              0.541 ns            0.6 ns
``sram_early`` mean from plan        +0.199 ns           0.15 ns
Macro drivers off the mean >0.1 ns   91 of 414           0
===================================  ==================  =============

The X check and the scan flush passed on this netlist, so the row for the
X check in shift mode left the pending list.

Sign-off before the ECO
-----------------------

A run of the timing groups on the routed database (``--only
slack,clocks,electrical``) showed the shift-mode port skew, removal and output
hold met, where run 08 had missed them by up to 1.0 ns. What remained::

   fail setup/func/slow_1p08V_125C: -0.29308 ns (at least 0), u_packer.g_lane[1].row_start[0]$_DFFE_PN0P_/Q to u_packer.fifo_data[6]$_SDFF_PP0_/D; 3 of 15171 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.07497 ns (at least 0), ring_in_valid to u_ring_node.previous_valid$_DFF_P_/D; 56 of 15169 endpoints miss
   fail slew/func/typ_1p20V_25C: 156.18 ps (at most 150), u_packer.g_lane[6].bank_start[0]$_DFFE_PN0P_/CLK; 2 of 7203 pins over
   fail fanout/func/slow_1p08V_125C: 9 pins over; worst clkbuf_0_u_address_gen.g_entry[0].entry_clock/X 16 (at most 8)

and 66 pins over slew at the slow corner, 6 drivers over 300 fF and the SRAM
address pins at 0.595 ns against 0.476 at the typical corner.

The ECO
-------

The ECO stage reads the routed database, extracts it, repairs against both
corners, splits the clock buffers with 16 loads, reroutes what changed and
repeats once::

   eco start            setup  -0.293 ns  tns   -0.614 ns  hold slow  -0.069 ns  fast  -0.069 ns  violations: slew  66  capacitance  7  fanout  9  macro nets 31
   eco round 1 estimated setup   0.102 ns  tns    0.000 ns  hold slow   0.182 ns  fast   0.042 ns  violations: slew  18  capacitance  4  fanout  0  macro nets  0
   eco round 1          setup  -0.594 ns  tns   -9.397 ns  hold slow   0.176 ns  fast   0.040 ns  violations: slew   2  capacitance  2  fanout  0  macro nets  8

   eco round 2          setup  -0.641 ns  tns  -14.476 ns  hold slow   0.193 ns  fast   0.045 ns  violations: slew  11  capacitance  4  fanout  0  macro nets  6
   [ERROR ODB-0269] Unable to open /work/clean/build/flow/reports/ihp-sg13g2/srp/base_eco to write markers

It fixed hold and the fanout, and most slew misses, but setup after rerouting
came out worse than before it, although the repair had estimated +0.102 ns,
and a second round made it worse again. The likely cause is that the nets the
repair changes have no extracted parasitics until they are rerouted, so its
estimate leaves their wire out. The third round then stopped, because the
stage writes router markers into a reports folder that a clean build has not
made yet. The ECO's result was not signed off, and the stage stays open.

Whole sign-off run
------------------

``signoff run signoff/srp.toml -D results=.../base --record`` on the routed
database. Every group that passed in run 08 passes again,
and mutants (26 of 30, 19 of 20) and the port skew, removal and output hold
in shift mode now pass as well. Open, each under its pending row::

   OPEN  slack        38 of 42 items passed
   OPEN  clocks       11 of 13 items passed
   OPEN  electrical   1 of 19 items passed

===========================================  =============  =============
Figure                                       Run 08         Run 11
===========================================  =============  =============
Setup slack, func, slow                      -1.356 ns      -0.293 ns
Hold slack, worst over modes and corners     -1.008 ns      -0.075 ns
Shift-mode port skew, clk_scan               1.832 ns       passes
clk_core insertion delay, late (own)         3.954 ns       2.724 ns
Skew in shift mode (own)                     2.140 ns       0.541 ns
``sram_early`` mean from plan (own)          +1.301 ns      +0.199 ns
Hold cells, share of cell area (own)         2.17%          0.73%
Mutants caught                               25 of 30       26 of 30
===========================================  =============  =============

DRC with the kit's main and extra rules passed in 1,538 s, and LVS in 520 s.
Power on the workload is 85.5 mW. The verdict::

   SIGNOFF OPEN srp (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote the run's 15 main figures to runs/signoff.csv.

The project's own checks ran after it: the X check and the scan flush pass,
as do the hold report (0.73%) and the utilization report (51.96%). The clock
report fails on the ``sram_early`` offset and the registers that drive macro
pins, as above.

``make views VIEWS_RESULTS=.../base`` then wrote the hand-off views of this
database: the abstract (368 signal pins as placed), both netlists, SPEF, and a
Liberty model per corner, each of which reads back with 166 clock-to-output
arcs that shorten from slow to typical to fast. The kit's single set of
extraction rules makes the three SPEF files equal.

The ECO stage was also studied on run 08's database beside this run. There a
fresh global route of every net after the repair moved setup by up to 1 ns on
nets that no repair had touched, which agrees with the loss seen here. A
version that keeps the guides of untouched nets was being tried when this
record was written, and is not committed.

Not done here: the ECO's result and a signed-off GDS.
