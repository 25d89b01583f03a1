Timing-driven global placement
==============================

Run 05 ended at -2.09 ns after placement repair, on a long net that the
wirelength-driven placement had stretched from the spine to the FIFO. We ran
the same RTL and settings with ``GPL_TIMING_DRIVEN = 1`` in a variant of its
own. The placer then weights nets by slack and runs a virtual
``repair_design`` between its iterations::

   [INFO GPL-0106] Timing-driven: worst slack -6.012949e-10
   [INFO GPL-0107] Timing-driven: repair_design delta area: 46982.074 um^2 (+6.44%)
   [INFO GPL-0106] Timing-driven: worst slack -1.2384493e-10

Timing-driven placement first removes buffers across the netlist, so we walked
every scan chain on the repaired database from ``scan_in[N]`` through buffers
and hold delay cells to ``scan_out[N]``. All eight were whole (996 flops in
chains 0 to 5, 990 in chain 6, 166 in chain 7), and ``make ci-place`` and the
floorplan check after legalization passed.

======================================  ==============  ==============
Figure                                  Run 05          This run
======================================  ==============  ==============
Global placement, with pins             72 s            211 s
Setup WNS, TNS after repair (slow)      -2.086, -59.17  +0.148, 0.00
Hold WNS after repair (ideal clocks)    0.002           -0.011
Cell area after repair                  755,875 um2     749,287 um2
Global-route wirelength                 not run         3,481,264 um
Global-route overflow                   not run         0
======================================  ==============  ==============

The worst paths are still the packer's group pointer into
``u_packer.lane_count`` (+0.148 ns) and into ``u_address_gen.credit``
(+0.166 ns), now without a rebuffer chain. We made timing-driven placement the
flow's setting. It costs about two minutes of CI time.

Not run: clock tree, routing, fast-corner hold with a real tree, shift-mode
slack. The -0.011 ns of hold is before the tree and is left to the clock
tree step's repair.
