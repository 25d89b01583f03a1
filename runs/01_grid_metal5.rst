Power grid without Metal5 straps over the cells
===============================================

The first grid had three layers everywhere: Metal1 rails, horizontal Metal5
straps (1.8 um wide, 45.36 um pitch) and vertical TopMetal1 straps, with
Metal5 crossing the SRAMs' Metal4 supply pins as well. On the full netlist
``pdngen`` stopped in the floorplan stage::

   [WARNING PDN-0178] Remaining channel (10.0800, 14.9000) - (1086.7200, 34.2400) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (10.0800, 60.2600) - (1086.7200, 79.6000) on Metal1 for nets: VSS, VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

There were 54 such channels, one for each band between two Metal5 strap
pairs. The Metal1 rails run parallel to Metal5, so the grid generator treats
every band as a channel whose rails reach no strap above them, and its repair
cannot add a strap there.

The rails already reach TopMetal1 through stacked vias wherever a TopMetal1
strap crosses them, so we dropped the Metal5 straps from the cell area. Metal5
straps are now drawn only over the SRAMs, by a macro grid, where they cross
the upright Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` and join the
TopMetal1 straps above. Metal5 in the cell area is left to signal routing.

=============================  =====================  ==================
Grid                           Floorplan stage        Metal5 in cell area
=============================  =====================  ==================
Metal1, Metal5, TopMetal1      PDN-0179, stopped      straps every 45 um
Metal1, TopMetal1; Metal5 on   passes                 free for signals
SRAMs only
=============================  =====================  ==================

Not checked yet: static IR drop of the new grid, which comes with the routed
database.
