SRP integration notes
#####################

The SRP reaches the chip as one flat hard block, ``srp``, with its ten
two-port SRAMs inside. The chip sees it through the views below. ``make views``
writes them from the routed results of a flow variant into
``build/views/<variant>/`` (``VIEWS_DIR`` moves them), with its logs beside
them in ``build/views/<variant>-work/``. The folder's
``manifest.sha256`` lists every view with its checksum, so
``sha256sum -c manifest.sha256`` confirms a copy.

Every figure in these notes names the run that made it. Release 1.1 ships
the database of run 16, the first that sign-off passes (SIGNOFF PASS, also
with ``--release``). The figures marked run 12 come from the routed
database of run 12 (variant ``s3a1``) and sign-off's extraction and timing of
it; runs 13 and 16 have the same floorplan, pin places, grid and scan
chains, and their timing figures are given where they were measured.

Views
=====

.. table:: Hand-off views

   ============================= ==================================================================
   File                          Content
   ============================= ==================================================================
   ``srp.gds``                   layout, a copy of the flow's final GDS
   ``srp.lef``                   abstract: outline, pins and obstructions
   ``srp.v``                     gate-level netlist without supplies or physical-only cells
   ``srp_pg.v``                  gate-level netlist with ``VDD`` and ``VSS``, fill and antenna cells
   ``srp_<corner>.lib``          timing model of one corner
   ``srp_<corner>.spef``         parasitics of the final layout at one corner
   ``srp_func.sdc``              functional constraints, as the flow and sign-off read them
   ``srp_shift.sdc``             scan shift constraints
   ============================= ==================================================================

.. table:: Corners

   ===================== ============================ ============================
   Corner                Standard cells               SRAM
   ===================== ============================ ============================
   ``slow_1p08V_125C``   slow, 1.08 V, 125 C          slow, 1.08 V, 125 C
   ``typ_1p20V_25C``     typical, 1.20 V, 25 C        typical, 1.20 V, 25 C
   ``fast_1p32V_m40C``   fast, 1.32 V, -40 C          fast, 1.32 V, -55 C
   ===================== ============================ ============================

The kit characterizes the SRAM's fast view at -55 C only, so the fast model
mixes the two temperatures. The standard-cell views are those of the flow's
platform, which the block was closed and signed off with. The kit's own copy
is a later revision whose tables differ (on run 12 it moved the setup slack of
``out_ready`` at the slow corner from +0.074 to -0.061 ns), so a chip that
times with the kit's copy will not reproduce the block's sign-off.

Outline, pins and layers
========================

The outline is 1766.40 x 2294.46 um. The abstract has the die's outline, and
every signal pin is drawn exactly as placed on the die edge. The pin edges
follow the data flow: samples come from the west, clusters from the north,
the output stream leaves to the east, and the ring, clocks, resets and test
pins sit at the south.

.. table:: Signal pins by edge, run 12 (pin centres, block coordinates)

   ====== ====== ========= ====================================================== ========================
   Edge   Pins   Layer     Ports                                                  Span
   ====== ====== ========= ====================================================== ========================
   West   233    Metal3    ``smp_valid``, ``smp_first``, ``smp_time[6:0]``,       y = 764.8 to 1457.0 um
                           ``smp_data[223:0]``
   North  28     Metal2    ``clu_valid``, ``clu_data[25:0]``, ``clu_ready``       x = 735.8 to 761.8 um
   East   66     Metal3    ``out_valid``, ``out_data[63:0]``, ``out_ready``       y = 231.4 to 330.5 um
   South  41     Metal2    clocks, resets, ``test_mode``, ``scan_en``,            x = 735.8 to 1060.3 um
                           ``scan_in[7:0]``, ``scan_out[7:0]``, ring ports
   ====== ====== ========= ====================================================== ========================

.. table:: Layers, run 12

   ============== =============================================== ===================================
   Layer          In the block                                    In the abstract
   ============== =============================================== ===================================
   Metal1         cell rails and signals                          obstructed
   Metal2         signals, north and south pins                   obstructed, pins
   Metal3         signals, east and west pins                     obstructed, pins
   Metal4         signals, SRAM supply pins                       obstructed
   Metal5         signals, grid straps over the SRAMs             obstructed
   TopMetal1      vertical grid straps, the block's supply pins   obstructed, ``VDD`` and ``VSS``
   TopMetal2      nothing                                         free for the chip grid
   ============== =============================================== ===================================

Each data pin has one buffer of the block right behind it, an
``sg13g2_buf_*`` within 60 um of the pin (``check_floorplan.tcl``, port
cells), and nothing else on the port net, which the flow keeps dont_touch.
An input therefore shows the chip one cell's input and a short wire,
and an output is driven from the edge. The three clock pins are the
exception: each drives an ``sg13g2_buf_16`` placed 10 um inside its pin
and set after the clock tree is built.

Signals use Metal1 to Metal5. The router's layers are Metal2 to Metal5, and it
reaches the cell pins on Metal1. The run 12 GDS has no shape on TopMetal2
(``make top-metal2``). Metal1 to TopMetal1 are obstructed over the
whole outline, so the chip routes across the block only on TopMetal2, where
its grid lands on the TopMetal1 straps. ``make views`` reads the abstract back
and fails if a pin differs from the layout, misses the edge, or a layer up to
TopMetal1 is left open.

Clocks
======

The three clock pins are on the south edge, on Metal2, at x = 762.7 um
(``clk_core``), 749.3 um (``clk_ring``) and 735.8 um (``clk_scan``). Each
drives a test clock mux and the tree behind it, so the chip sees the
insertion delay below. The port budgets count from the mean register arrival,
so the chip balances its own tree to the mean. The earliest and latest
registers bound the block's own skew.

.. table:: Register clock arrival from the clock pin, run 16 (ns, midway between early and late, with 5% derates)

   ============ ======= =========== =========== ======= ========== =======
   Clock        Mode    Registers   Corner      Mean    Earliest   Latest
   ============ ======= =========== =========== ======= ========== =======
   ``clk_core`` func    7,037       slow        2.518   2.209      2.793
                                    typical     1.644   \-         \-
                                    fast        1.142   \-         \-
   ``clk_ring`` func    166         slow        2.368   2.269      2.459
                                    typical     1.485   \-         \-
                                    fast        0.996   \-         \-
   ``clk_scan`` shift   7,203       slow        2.626   2.317      2.901
                                    typical     1.690   \-         \-
                                    fast        1.164   \-         \-
   ============ ======= =========== =========== ======= ========== =======

The means are sign-off's ``clock_arrival_*`` figures of run 16, and the
slow corner's earliest and latest come from the project's clock report on
sign-off's extraction of the same database (its latest late arrival, the
insertion delay, is 2.973 ns for ``clk_core``). The earliest and latest at
the typical and fast corners were not measured on run 16; run 12's spread
at those corners was 0.42 and 0.33 ns for ``clk_core``. Run 16's ECO moved the
``clk_ring`` root two trim buffers earlier, so in shift mode the ring
registers arrive 0.019 ns after the ``clk_core`` mean.

The twenty SRAM clock pins are clocked early on purpose (the specification,
section Clock tree and skew schedule, plans 1.3 ns before the ``clk_core``
register mean at the slow corner). They are inside the block and need nothing
from the chip. At the slow corner run 16 has them 1.230 ns early (run 13:
1.172 ns), within the schedule's 0.15 ns of the plan. Post-CTS delays the
register root by one buffer for that, since the SRAM lines cannot be made
faster (the specification, section Clock tree and skew schedule).

.. table:: SRAM clock pins against the ``clk_core`` register mean, run 12 (ns, estimates)

   ========== ====== ========== ======= ==========
   Corner     Mean   Earliest   Latest  Offset
   ========== ====== ========== ======= ==========
   slow       1.385  1.302      1.666   -1.216
   typical    0.921  0.866      1.108   -0.778
   fast       0.647  0.608      0.780   -0.532
   ========== ====== ========== ======= ==========

These figures rest on the SRAM's Liberty view, and at the fast corner on its
-55 C view, so they are estimates. The FIFO pair is the latest group at every
corner.

Port budgets
============

Every input is driven by an ``sg13g2_buf_4`` and every output loads 20 fF in
both modes. Each budget counts from the mean register arrival of its clock in
the table above, and every minimum delay is 0 ns. The block was closed to these
figures in run 12.

.. table:: Functional mode (``test_mode`` and ``scan_en`` at 0, ``clk_scan`` held low)

   ================================================ ============ ========= ===========================
   Ports                                            Clock        Period    Budget
   ================================================ ============ ========= ===========================
   ``smp_valid``, ``smp_first``, ``smp_time``,      ``clk_core`` 8.51 ns   input 3.8 ns
   ``smp_data``
   ``clu_valid``, ``clu_data``                      ``clk_core`` 8.51 ns   input 5.5 ns
   ``clu_ready``                                    ``clk_core`` 8.51 ns   output 5.5 ns
   ``out_valid``, ``out_data``                      ``clk_core`` 8.51 ns   output 3.4 ns
   ``out_ready``                                    ``clk_core`` 8.51 ns   input 4.3 ns
   ``scan_in[6:0]``, ``scan_out[6:0]``              ``clk_core`` 8.51 ns   3.404 ns each way, quiet
   ``ring_in_valid``, ``ring_in_data``,             ``clk_ring`` 100 ns    40 ns each way
   ``ring_out_valid``, ``ring_out_data``
   ``scan_in[7]``, ``scan_out[7]``                  ``clk_ring`` 100 ns    40 ns each way, quiet
   ``rst_core_n``, ``rst_ring_n``                   own clock    8.51 ns   wire only, see below
   ================================================ ============ ========= ===========================

.. table:: Scan shift mode (``test_mode`` and ``scan_en`` at 1, ``clk_core`` and ``clk_ring`` held low)

   ================================================ ============ ========= ===========================
   Ports                                            Clock        Period    Budget
   ================================================ ============ ========= ===========================
   ``scan_in``, ``scan_out``                        ``clk_scan`` 40 ns     16 ns each way
   ``rst_core_n``, ``rst_ring_n``                   ``clk_scan`` 40 ns     input 16 ns
   every functional input and output                ``clk_scan`` 40 ns     16 ns each way
   ================================================ ============ ========= ===========================

The resets are asserted asynchronously and released through synchronizers, so
in functional mode only their wire inside the block is bounded, by
``set_max_delay -ignore_clock_latency 8.51`` from the pin, with no hold
check. The timing models cannot carry that bound. Their setup arcs for the
two resets come from ordinary paths and are not what the block was closed to,
so the chip must time its reset wires to the block pins by its own rule.

Resets
======

The specification (section Resets) fixes the behaviour, and these are the
rules for the chip:

- ``rst_core_n`` and ``rst_ring_n`` are active low and independent. Either may
  be asserted alone, or both together, and the specification sets no order
  between them.
- Each must be held low for at least 4 ``clk_ring`` cycles (400 ns), alone or
  together. The length covers the clear that each reset sends through two
  flops of the other domain, so both clocks must run while a reset is low.
- The core leaves reset on the second rising ``clk_core`` edge after
  ``rst_core_n`` rises, and the ring on the second rising ``clk_ring`` edge
  after ``rst_ring_n`` rises. ``clu_ready`` rises within 4 ``clk_core`` cycles
  of the core's release.
- ``clu_ready`` and ``out_valid`` stay low while the core is in reset, and
  ``ring_out_valid`` while the ring is.
- With ``test_mode`` at 1 both resets bypass their synchronizers, and the
  tester drives them like scan data against ``clk_scan``.

Scan
====

Scan has eight chains, stitched after global placement. The chains do not
invert, so ``scan_out[n]`` repeats ``scan_in[n]`` after as many ``clk_scan``
cycles as the chain has flops. The counts below were traced through the
run 12 netlist (``6_final.v``) and agree with the stitching log of that run.

.. table:: Scan chains, run 12

   ======= ============ ======= ================================
   Chain   Clock        Flops   Pins
   ======= ============ ======= ================================
   0 to 5  ``clk_core`` 1,006   ``scan_in[n]``, ``scan_out[n]``
   6       ``clk_core`` 1,001   ``scan_in[6]``, ``scan_out[6]``
   7       ``clk_ring`` 166     ``scan_in[7]``, ``scan_out[7]``
   ======= ============ ======= ================================

The 7,203 flops are every register of the block. To shift, the tester sets
``test_mode`` and ``scan_en`` to 1, holds ``clk_core`` and ``clk_ring`` low
and clocks ``clk_scan`` at 40 ns (25 MHz). Both clock muxes then pass
``clk_scan`` to both trees. The longest chain needs 1,006 shifts, 40.2 us at
25 MHz. Sign-off times shift alone. A capture cycle, with ``test_mode`` at 1
and ``scan_en`` at 0, has no constraints of its own.

Power
=====

The block's supply pins are its TopMetal1 straps, 3.6 um wide and running the
height of the core (y = 11 to 2284 um). Each net has one strap every 60 um,
VDD at x = 34.68 + 60k um and VSS at x = 25.08 + 60k um (k = 0 to 28). Three
short VDD pieces at x = 15.14 um lie in the strip west of the west macros.
The run 12 abstract has exactly these shapes, 32 for VDD and 29 for VSS.

The chip grid feeds the block from horizontal TopMetal2 straps that cross these
pins, with a TopVia2 array at every crossing of a strap and a pin of the same
net. We assume straps 10 um wide, one every 50 um, alternating VDD and VSS.
A chip of this size would choose such a grid, because a strap at 0.011 ohm/sq
then carries about 3 mA of the block's 71 mA across its 1766 um width for
about 0.8 mV when fed from both sides (an estimate), and the straps cover only
20% of TopMetal2, 40 um apart, well clear of the kit's TM2.bR spacing.

.. table:: Chip grid over the block

   ======================== ==============================================================
   Item                     Requirement
   ======================== ==============================================================
   Straps                   TopMetal2, horizontal, at least 10 um wide
   Pitch                    at most 100 um between straps of one net, VDD and VSS alternating
   Connection               TopVia2 array at every crossing with a block pin of the same net
   Drop at each crossing    at most 2.9% of the supply per rail (34.8 mV at 1.2 V)
   ======================== ==============================================================

For the analysis the VDD strap centres are at y = 50 + 100n um (n = 0 to 22)
and the VSS strap centres at y = 100 + 100n um (n = 0 to 21), in block
coordinates. This gives 677 VDD and 638 VSS crossing points.
``scripts/power_sources.py`` computes them from the database and writes the
``[power]`` table of the sign-off configuration::

   openroad -python -no_init -no_splash -exit scripts/power_sources.py \
     build/flow/results/ihp-sg13g2/srp/base/6_final.odb

Sign-off takes each crossing point as an ideal source and computes the static
drop inside the block on the workload (85.5 mW at the typical corner). The
figures below come from the run 11 database, with the command::

   signoff run signoff/srp.toml --only grid,ir \
     -D results=build/flow/results/ihp-sg13g2/srp/base

.. table:: Static drop inside the block, run 11 database

   ====== ============ ===================== ======================= ===============
   Rail   Feed points  Drop                  Straps moved 50 um      Share of the 3%
   ====== ============ ===================== ======================= ===============
   VDD    677          0.694 mV (0.058%)     0.716 mV (0.060%)       2.0%
   VSS    638          0.572 mV (0.048%)     0.549 mV (0.046%)       1.6%
   ====== ============ ===================== ======================= ===============

The second drop column has the straps half a pitch further north (VDD at
y = 100 + 100n um, 648 VDD points), from ``scripts/power_sources.py --first 100``
and the same command on a copy of the configuration. The share takes the
larger of the two drops. The worst VDD cells are clock buffers in the lower
east bank channel (x = 1389 um, y = 847 um), and the worst VSS cells are in
the lower west bank channel (x = 304 um, y = 850 um). Moving the straps
changes the drop by about 0.02 mV, and run 11, which fed every pin shape along
its whole length, read 0.694 mV and 0.549 mV. Nearly all of the block's drop
therefore lies in the rails and vias below TopMetal1, and the strap pitch
matters little to the block. We claim 0.1% of the specification's 3% per rail
for the block, which covers the measured 0.06% with margin, and leave 2.9%
(34.8 mV) to the chip grid, the pads and the package. The drop that the chip's
own straps add across the block counts in the chip's share. Sign-off of the
run 13 database, which release 1.0 shipped, read 0.70 mV (0.058%) with the same
677 VDD and 638 VSS feed points; run 12 was not measured. Run 16, which
release 1.1 ships, read 0.78 mV (0.065%) on VDD and 0.62 mV (0.052%) on VSS
in sign-off.

SRAM pins tied inside the block
===============================

Each ``RM_IHPSG13_2P_512x32_c2_bm_bist`` is used with port A for writes and
port B for reads, through the wrapper ``srp_sram_2p512x32``. The pins below
are tied in the wrapper, 256 per macro and 2,560 in all, and none of them
reaches a block pin.

.. table:: Tied SRAM pins

   ================================== ========= ===================================================
   Pins                               Tied to   Reason
   ================================== ========= ===================================================
   ``A_DLY``, ``B_DLY``               1         the datasheet asks for it. The Liberty view ignores
                                                these pins, and sign-off does not judge them
   ``A_REN``                          0         port A never reads
   ``A_BM[31:0]``                     1         every write writes the whole word
   ``B_WEN``, ``B_DIN[31:0]``         0         port B never writes
   ``B_BM[31:0]``                     0         port B never writes
   ``A_BIST_*``, ``B_BIST_*``         0         the macros' built-in test inputs are not used
   ================================== ========= ===================================================

``A_DOUT`` is left open. The macros' BIST cannot be reached from the chip,
and the scan chains do not reach into the macros.

Timing models
=============

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with only that corner's Liberty loaded. With two corners in one session
the fast model came out with the slow corner's clock-to-output (4.142 ns for
``out_valid`` instead of 1.951 ns in run 11), which would hide hold misses at
the chip. The session reads the corner's SPEF, sets ``::clock_tree_built``
before it reads the functional constraints, and propagates the clocks, so the
port budgets count from the registers' mean clock arrival, as in sign-off.

``srp_func.sdc`` gives every input, the three clock ports included, an
``sg13g2_buf_4`` as its driving cell, and every output 20 fF.
``write_timing_model`` would add the buffer's delay to every arc, and it keeps
the 20 fF in every clock-to-output table, so the chip's own load came on top
of it (run 12: 0.10 ns too much on ``out_data[0]`` at the slow corner). The
models are therefore written from a copy of the constraints without
``set_driving_cell`` and ``set_load``. In their place every input gets the
slew that the buffer makes there, read in the flat session of the same corner
(``set_input_transition``). The slew matters because the chip's driver adds
only its own delay to a model arc. The buffer on the clock ports, for example,
moves the register mean by 0.053 ns at the slow corner. The ``srp_func.sdc``
in the views is the unchanged file.

A few properties of the models matter at the chip:

- They carry no on-chip variation. The chip's derates apply to the ``srp``
  instance as to any other cell, but only to its delay arcs. The setup and
  hold constraints are single values, so the block's own 5% on its clock tree
  and input paths is not in them (see the table below). Hold at the SRP's
  inputs should be closed with that margin, or checked flat with ``srp.v``
  and the SPEF.
- Each setup and hold constraint is one value, taken at the slew that the
  buffer makes at that input. A slower driver at the chip makes the real
  setup constraint larger and the real hold constraint smaller than the
  model's.
- Each clock-to-output arc is one table, used for early and late paths, and it
  follows the latest path.
- An output pin's capacitance is the wire capacitance of its port net, from
  the port buffer at the pin (run 16, slow corner: 6.9 fF on ``out_valid``;
  run 12, before the buffers stood at their pins, 0.118 pF), and the tables
  are indexed by that plus the chip's load.
- Time the chip with propagated clocks. With an ideal clock OpenSTA takes the
  model's clock tree path out of every arc.
- ``VDD`` and ``VSS`` are plain inputs in the models, without timing.
- Only functional mode has a model. Scan shift is timed flat, with ``srp.v``,
  the SPEF and ``srp_shift.sdc``.

.. table:: What the block's 5% derates add to its flat port timing, run 12 (largest change, ns)

   ===================== ========= ========= ============ ============
   Corner                Setup     Hold      Late         Early
   ===================== ========= ========= ============ ============
   ``slow_1p08V_125C``   +0.327    +0.233    +0.260       -0.260
   ``typ_1p20V_25C``     +0.200    +0.150    +0.165       -0.165
   ``fast_1p32V_m40C``   +0.129    +0.103    +0.110       -0.110
   ===================== ========= ========= ============ ============

The largest setup change is on ``ring_in_valid``, the largest hold change on
``smp_data[24]`` and the largest clock-to-output change on ``scan_out[1]``.
The clock-to-output changes are what the chip's own 5% on the instance gives
back. The setup and hold changes are not.

Parasitics
==========

With ``VIEWS_PARASITICS`` naming sign-off's parasitics folder, each corner's
SPEF is sign-off's own extraction of that corner (maximum RC at the slow
corner, minimum RC at the fast one), and the models are written from it. The
folder must belong to the same database, so ``make views`` looks for the
database's checksum in sign-off's ``report.json``. Without it, all three files
are the flow's final SPEF, and where a variant has none, ``make views``
extracts one with OpenRCX. The kit's extraction rules hold one process corner,
and sign-off scales their capacitance by 1.12 and 0.88 for its slow and fast
corners. The run 12 views were written from sign-off's extraction.

Checks
======

``make views`` fails when a view is missing or empty, and also when:

- the abstract differs from the layout, as described above;
- a net with a load has no parasitics, or an SRAM has no Liberty view at the
  corner;
- a model does not read back in a fresh OpenSTA session, or its ports differ
  from ``srp.v``;
- a clock-to-output arc is not shorter than at the next slower corner, in the
  order slow, typical, fast, with the functional constraints' 0.020 pF load;
- a model's port timing differs from the block's by more than 0.050 ns at its
  corner.

The last check compares, at every input, the setup and hold constraint
against each clock, and at every output the early and late clock-to-output,
for rising and falling data. The block's figures come from the routed database
in a flat OpenROAD session with the corner's Liberty and SPEF, the functional
constraints and propagated clocks. The model is placed alone in an OpenSTA
session with the same driving cell and load. Both sides count the driving
cell on the clock pin, and both leave out on-chip variation, since the model
carries none. A figure whose path passes through an SRAM would rest on the
SRAM's model and be marked as an estimate, but no port path does.
The tolerance is the specification's hold uncertainty, 0.05 ns. A model error
beyond it could turn a hold check that the chip sees as met into a real miss.
``rst_core_n`` and ``rst_ring_n`` are not compared, because the block bounds
them by ``set_max_delay`` alone (see Port budgets).

.. table:: Model against the flat block, run 16 (model minus block, ns)

   ===================== ======== ========= ========= ========= ========= ==========
   Corner                Figures  Setup     Hold      Late      Early     Result
   ===================== ======== ========= ========= ========= ========= ==========
   ``slow_1p08V_125C``   1,444    -0.001    +0.001    +0.001    +0.017    passes
   ``typ_1p20V_25C``     1,444    -0.001    +0.001    +0.001    +0.009    passes
   ``fast_1p32V_m40C``   1,444    -0.001    +0.001    +0.001    +0.004    passes
   ===================== ======== ========= ========= ========= ========= ==========

Each column gives the largest difference of its kind; the largest, early
clock-to-output, is on ``ring_out_data[6]``. Runs 12 and 13 failed this
check at the slow corner (0.068 and 0.077 ns) on inputs with long port nets,
``scan_in[4]`` worst (its buffer stood 1.4 mm from its pin, 0.25 pF of
wire), where the slew at the pin is a ramp in the model and the driver's
waveform through the wire in the block. With each port's buffer at its pin
(see Outline, pins and layers) the slow model gives ``scan_in[4]`` 4.6 fF,
and the difference is gone. The model carries no on-chip variation, so the
chip still closes hold at the SRP's inputs with the margin of the derate
table above.

``make views-cases`` runs the checks on bad inputs and passes only when each
fails: the slow model posing as the fast one, and the fast model with the
setup and hold constraints of ``clu_valid`` 0.1 ns larger
(``tests/cases/views_setup_late.awk``).
