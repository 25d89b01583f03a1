Placement at four events in flight
==================================

The RTL was rerun through placement and placement repair after
``EVENTS_IN_FLIGHT`` was set to 4 and the window register kept its flag
sticky. The content stamps saw ``srp_pkg.sv`` and ``srp_window_expander.sv``
change and rebuilt every stage from synthesis. Timing is as in run 03.

::

   srp outline: cells 549801 um2, macros 1506501 um2, core 1744.32 x 2268.00 um, spine 343.3 um, utilization 51.98%
   srp placed instances 34085 (without 6571 tie cells, 10 macros, fill and decap)
   srp flops 7132, clock gates 246

==============================  ===================  ===================
Figure                          After placement      After repair
==============================  ===================  ===================
Placed instances (ties apart)   34,085 (6,571)       34,796 (6,571)
Cell area                       743,498 um2          755,875 um2
Utilization (cells and macros)  56.9%                57.2%
Setup WNS, TNS (slow)           -9.317, -1488.98 ns  -2.086, -59.17 ns
Hold WNS (ideal clocks)         -0.663 ns            0.002 ns
==============================  ===================  ===================

Global placement took 20 s without pins and 72 s with them.

The repair ended its setup pass at -0.935 ns against the flow's constraints::

   final |  29 |  437 |  212 |  0 |  83 |  +0.2% |  -0.935 |  -33.1 |  -22.9 |  112 | u_packer.fifo_data\[52\]$_DFF_P_/

Hold repair and legalization then moved it to -2.09 ns in functional mode.
The worst paths start at ``u_packer.group_read_pointer[0]`` and end at
``u_packer.lane_count[14]`` and ``u_address_gen.credit[14]``. On them the
repair has strung about 50 ``rebuffer*`` cells (``sg13g2_buf_1``, 0.12 ns
each) on one net that runs from y = 1164 um in the spine down to y = 189 um
and back, about 6 ns of the 10 ns arrival.

We tried removing every ``rebuffer*`` cell (205 of them) and repairing setup
again without buffering, in a scratch session on this database::

   worst slack max -2.09
   srp unchain: 205 rebuffer cells
   worst slack max -4.85

The chain carries a real long net, so stripping it made the path worse, and
we kept the repair's result. The net's two ends belong in one place: the
packer's group pointer and the address generator's credit count sit in the
spine near y = 1100 um, while the load that pulls the net south is near the
FIFO. Run 06 tries timing-driven global placement on it.

Not run: clock tree, routing, fast-corner hold, shift-mode slack.
