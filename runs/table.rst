Runs
====

Slow-corner figures in functional mode (``srp_func.sdc``, 5% OCV, 0.26 ns
setup uncertainty). Before the clock tree, clocks are ideal and parasitics are
estimated from placement. Overflow is that of a global route of the same
database, and area is the cell area without fill and decap. A dash marks a
figure that the run did not reach.

===  ==========================  ==================  ========  ========  ======  ========  ===  ==========
Run  Record                      Stage reached       WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)
===  ==========================  ==================  ========  ========  ======  ========  ===  ==========
01   01_grid_metal5.rst          floorplan, stopped  \-        \-        \-      \-        \-   \-
02   02_first_placement.rst      detailed placement  -7.279    -5383.45  -0.667  \-        \-   818,311
03   03_placement_repair.rst     placement repair    -0.187    -0.78     0.000   0         \-   880,862
04   04_early_signoff.rst        early sign-off      \-        \-        \-      \-        \-   \-
===  ==========================  ==================  ========  ========  ======  ========  ===  ==========
