Runs
====

Slow-corner figures in functional mode (``srp_func.sdc``, 5% OCV, 0.26 ns
setup uncertainty). Before the clock tree, clocks are ideal and parasitics are
estimated from placement. Overflow is that of a global route of the same
database, and area is the cell area without fill and decap. A dash marks a
figure that the run did not reach.

===  ===========================  ==================  ========  ========  ======  ========  ===  ==========
Run  Record                       Stage reached       WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)
===  ===========================  ==================  ========  ========  ======  ========  ===  ==========
01   01_grid_metal5.rst           floorplan, stopped  \-        \-        \-      \-        \-   \-
02   02_first_placement.rst       detailed placement  -7.279    -5383.45  -0.667  \-        \-   818,311
03   03_placement_repair.rst      placement repair    -0.187    -0.78     0.000   0         \-   880,862
04   04_early_signoff.rst         early sign-off      \-        \-        \-      \-        \-   \-
05   05_events_four.rst           placement repair    -2.086    -59.17    0.002   \-        \-   755,875
06   06_timing_driven.rst         placement repair    +0.148    0.00      -0.011  0         \-   749,287
07   07_current_rtl.rst           detailed placement  +0.795    0.00      -0.645  \-        \-   747,467
07   07_current_rtl.rst           placement repair    +0.767    0.00      -0.002  \-        \-   755,551
08   08_first_route.rst           routed, sign-off    -1.356    -2.17     -1.008  0         0    899,951
09   09_scan_chain_ends.rst       global placement    \-        \-        \-      \-        \-   \-
10   10_clock_tree.rst            clock tree          \-        \-        \-      0         \-   \-
11   11_clean_signoff.rst         routed, sign-off    -0.293    -0.61     -0.075  0         0    868,455
12   12_closure_flow.rst          routed, timing      +0.074    0.00      +0.065  0         \-   \-
13   13_clean_eco_signoff.rst     ECO, sign-off       +0.308    0.00      +0.131  0         0    908,985
14   14_slew_ports_tree.rst       ECO variant s5_eco  +0.298    0.00      +0.131  \-        \-   \-
15   15_clean_stopped.rst         ECO, rejected       -0.108    -0.11     +0.035  0         \-   \-
16   16_clean_rebuild.rst         ECO, sign-off PASS  +0.216    0.00      +0.136  0         0    909,804
17   17_power_tree.rst            clock tree          \-        \-        \-      \-        \-   \-
18   18_clean_power_tree.rst      ECO, sign-off FAIL  +0.255    0.00      +0.126  0         0    811,590
19   19_clean_release.rst         ECO, sign-off FAIL  +0.334    0.00      +0.081  0         9    812,130
20   20_halfway_buffer.rst        ECO input, stopped  -0.370    -0.41     +0.038  0         \-   \-
21   21_release_1_2.rst           ECO, sign-off PASS  +0.324    0.00      +0.077  0         0    812,330
22   22_srp256_placed_tree.rst    clock tree          +0.335    0.00      \-      \-        \-   762,750
23   23_base_shared_scripts.rst   ECO, sign-off PASS  +0.372    0.00      +0.076  0         0    812,428
24   24_srp256_first_signoff.rst  ECO, checks FAIL    +0.294    0.00      +0.117  0         0    824,414
25   26_srp256_rejected.rst       ECO, stopped        -0.022    -0.02     +0.080  0         \-   \-
26   26_srp256_rejected.rst       ECO, stopped        +0.304    0.00      +0.117  0         \-   \-
27   27_base_release.rst          ECO, sign-off PASS  +0.372    0.00      +0.076  0         0    812,428
28   28_srp256_release.rst        ECO, sign-off PASS  +0.295    0.00      +0.121  0         0    835,382
29   29_base_overflow.rst         GRT, stopped        \-        \-        \-      \-        \-   \-
30   30_srp256_stopped.rst        ECO, stopped        +0.289    0.00      +0.137  0         \-   \-
31   31_base_lower_shares.rst     global route, FAIL  \-        \-        \-      57        \-   \-
32   32_base_eco_name.rst         ECO, stopped        +0.328    0.00      +0.083  0         \-   \-
33   33_srp256_release.rst        ECO, sign-off PASS  +0.329    0.00      +0.160  0         0    845,463
35   35_base_insertion.rst        ECO, checks FAIL    +0.308    0.00      +0.099  0         0    822,633
36   36_base_late_branches.rst    ECO, checks FAIL    +0.437    0.00      +0.150  0         0    \-
37   37_base_release.rst          ECO, sign-off PASS  +0.457    0.00      +0.149  0         0    820,571
38   38_srp256_repeat.rst         ECO, sign-off PASS  +0.329    0.00      +0.160  0         0    845,463
===  ===========================  ==================  ========  ========  ======  ========  ===  ==========
