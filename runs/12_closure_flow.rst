Closure settings in the flow stages
===================================

Run 11's sign-off left setup at -0.293 ns, shift-mode hold at -0.075 ns, 66
pins over slew at the slow corner, 6 drivers over 300 fF, 9 gated-clock root
buffers with 16 loads and clock pins at 156 ps at the typical corner. This
run put the fix for each class into the stage where it arises and built the
block again to GDS in the main checkout (variant ``s3a``, commits 47a3365 and
4fcd1f8, 8 threads). The routed database was then copied as ``s3a1`` and read
by ``signoff run --only timing,electrical,clocks``.

Causes and fixes
----------------

Slew. The worst run 11 pins were two-input gates of drive 1 on nets of 800 to
900 um, for example ``_30270_`` (``sg13g2_o21ai_1``) at 3.67 ns. Global route
had estimated those nets with about 60% of the capacitance that extraction
found (net ``_06531_``: 219 fF extracted), so its ``repair_design`` passed
them. The same kind of net was the setup miss: ``_48522_/Y`` took 1.90 ns to
drive 155 fF on the packer's path to ``fifo_data[6]``. The flow now repairs
with 20% slew and capacitance margins and holds data nets to 1.5 ns in its own
SDC only. At placement the resize step found 77 slew violations and 27 long
wires and inserted 104 buffers.

Shift-mode hold. The flow's SDC gave the functional ports no budget against
``clk_scan``, so ``ring_in_valid`` to ``previous_valid`` was never repaired,
and the resets' hold was false for every clock. The shift budgets are now
added with ``-add_delay``, and the resets' hold is cut only against their own
functional clock. Read on run 11's database with the new SDC, the flow sees
both misses (-0.08 and -0.07 ns), which it did not before. The hold margin
rose from 0.03 to 0.15 ns, the schedule's tolerance, because the macro-hold
check found the FIFO's ``A_DIN`` at +0.052 ns at the fast corner.

Fanout and clock slew. After the tree, every clock net with more than 8
loads is shared among copies of its buffer, and every net whose loads see
more than 0.18 ns at the slow corner (estimated) is split in two::

   srp: clknet_0_u_packer.u_word_clock_gate.gated_clk with 16 loads split into 2 nets
   srp: clknet_5_5_0_clk_regs with a slew of 0.544 ns split into 2 nets

Ten gated roots and 19 slow nets were split.

SRAM offset. The SRAM lines now start at the clock mux instead of the
register tree's root buffer. The line heads load the mux, which delays the
registers too, so the registers' mean rose from 2.557 to 2.864 ns on the
placed tree; this run's trims still aimed at the mean from before the lines
(fixed in post_cts.tcl for later runs).

Outline. The core and die are now the frozen figures; the floorplan log
reads ``core 1746.24 x 2271.78 um ... utilization 51.96% against 52% at
freeze``.

Results
-------

The tree step inserted 1,916 hold buffers (1,954 endpoints under the 0.15 ns
margin) and global route 452 more. Global route had no overflow (22.9% of the
resources used) and read +0.312 ns of setup after repair. Detailed routing
took 33 minutes; its log was overwritten by a later run, so its violation
count is not recorded here (sign-off's routing check was not run on ``s3a1``).

=========================================  =====================  =====================
Sign-off item                              Run 11 (routed)        This run (routed)
=========================================  =====================  =====================
Setup, func, slow                          -0.293 ns              +0.074 ns
Hold, worst (shift, fast)                  -0.075 ns              +0.065 ns
Slew, slow corner                          66 pins (3.67 ns)      28 pins (SRAM
                                                                  ``A_ADDR``, 0.85 ns)
Slew, typical corner                       SRAM ``A_ADDR``        16 pins
Capacitance, slow                          6 drivers              1 driver (309 fF)
Fanout                                     9 pins                 0
Clock-pin slew, typical                    156.2 ps, 2 pins       213.7 ps, 2 pins
=========================================  =====================  =====================

Slack is now met at every corner and mode, so the two pending rows for slack
fail as unmatched. The SRAM address pins are still the ECO's to mend, since
the nets run the length of a macro pair and no repair_design margin reached
them. The clock-pin slew got worse on one leaf, ``clknet_4_4__leaf_u_coverage.g_slot[0].count_clock``,
whose six registers span 536 um; its estimated slew was under the split
threshold. The ECO now splits clock nets on their extracted slew as well.

The placement picture coloured by unit (``runs/srp_units.png``, made from
this run's ``6_final.def`` with ``scripts/layout_picture.py -rd units=1`` and
since made again from runs 13 and 16, which place the units the same way) shows
the cluster queue, expander, coverage and address generator in the band north
of the macro stack, the crossbar at the spine's centre and the packer from
there south and west of the FIFO pair. The specification's floorplan section
was corrected to say so.
