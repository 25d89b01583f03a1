SRP integration notes
#####################

The SRP reaches the chip as one flat hard block, ``srp``, with its ten
two-port SRAMs inside. The chip sees it through the views below. ``make views``
writes them from the routed results of a flow variant into
``build/views/<variant>/`` (``VIEWS_DIR`` moves them), and the folder's
``manifest.sha256`` lists every view with its checksum, so
``sha256sum -c manifest.sha256`` confirms a copy.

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
   ``srp_<corner>.spef``         parasitics of the final layout, one file a corner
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
mixes the two temperatures.

Abstract
========

The abstract has the die's outline. Every signal pin is drawn exactly as
placed on the die edge, on Metal2 along the north and south edges and on
Metal3 along the east and west edges. ``VDD`` and ``VSS`` are the TopMetal1
straps of the block's grid. Metal1 to TopMetal1 are obstructed over the whole
outline, so the chip routes across the block only on TopMetal2, where its grid
lands on the TopMetal1 straps. ``make views`` reads the abstract back and fails
if a pin differs from the layout, misses the edge, or a layer up to TopMetal1
is left open.

Power
=====

The block's supply pins are its TopMetal1 straps, 3.6 um wide and running the
height of the core (y = 11 to 2284 um). Each net has one strap every 60 um,
VDD at x = 34.68 + 60k um and VSS at x = 25.08 + 60k um (k = 0 to 28). Three
short VDD pieces at x = 15.14 um lie in the strip west of the west macros.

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
own straps add across the block counts in the chip's share.

Timing models
=============

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with only that corner's Liberty loaded. With two corners in one session
the fast model came out with the slow corner's clock-to-output (4.142 ns for
``out_valid`` instead of 1.951 ns), which would hide hold misses at the chip.
The session reads the corner's SPEF, sets ``::clock_tree_built`` before it
reads the functional constraints, and propagates the clocks, so the port
budgets count from the registers' mean clock arrival, as in sign-off.

``srp_func.sdc`` gives every input, the three clock ports included, an
``sg13g2_buf_4`` as its driving cell. ``write_timing_model`` would add that
buffer's delay to every arc, so the models are written from a copy of the
constraints without ``set_driving_cell``. The ``srp_func.sdc`` in the views is
the unchanged file.

A few properties of the models matter at the chip:

- They carry no on-chip variation. The slow model written with and without the
  5% derates is the same file, so the chip's derates apply to the ``srp``
  instance as to any other cell.
- Each clock-to-output arc is one table, used for early and late paths, and it
  follows the latest path. At the fast corner the block's earliest
  ``out_valid`` arrives at 1.731 ns with the early derate, while the model
  gives 1.951 ns before derating. Hold at the SRP's outputs is therefore
  optimistic through the model by about 0.1 ns. Check those paths flat, with
  ``srp.v`` and the SPEF.
- An output pin's capacitance is the wire capacitance of its port net
  (0.090 pF on ``out_valid``, up to 0.265 pF on ``scan_out[6]``). OpenSTA adds
  it to the chip's load, and the arcs were written for that sum.
- Time the chip with propagated clocks. With an ideal clock OpenSTA takes the
  model's clock tree path (2.72 to 3.27 ns on ``clk_core`` at the slow corner)
  out of every arc.
- ``VDD`` and ``VSS`` are plain inputs in the models, without timing.
- Only functional mode has a model. Scan shift is timed flat, with ``srp.v``,
  the SPEF and ``srp_shift.sdc``.

Parasitics
==========

The kit's extraction rules hold one process corner, so the three SPEF files
are the same extraction, the flow's final SPEF. Where a variant has none,
``make views`` extracts one with OpenRCX from the same rules. Sign-off
extracts its own, with maximum RC at the slow corner and minimum RC at the
fast one, so its wire delays differ a little from the models'.

Checks
======

``make views`` fails when a view is missing or empty, and also when:

- the abstract differs from the layout, as described above;
- a net with a load has no parasitics, or an SRAM has no Liberty view at the
  corner;
- a model does not read back in a fresh OpenSTA session, or its ports differ
  from ``srp.v``;
- a clock-to-output arc is not shorter than at the next slower corner, in the
  order slow, typical, fast, with the functional constraints' 0.020 pF load.

``make views-cases`` runs the last check on the slow model posing as a faster
one, and passes only when the check fails.

.. table:: Clock-to-output at 0.020 pF, base variant

   ===================== ================= ========================= ==========================
   Corner                Model, clk_core   Model, clk_ring to        Block, clk_core to
                         to out_valid      ring_out_data[0]          out_valid, early to late
   ===================== ================= ========================= ==========================
   ``slow_1p08V_125C``   4.194 ns          2.174 ns                  3.737 to 4.312 ns
   ``typ_1p20V_25C``     2.761 ns          1.393 ns                  2.443 to 2.841 ns
   ``fast_1p32V_m40C``   1.951 ns          0.945 ns                  1.731 to 2.011 ns
   ===================== ================= ========================= ==========================

The model figures are rising arcs. The block's arrivals carry the 5% derates.
