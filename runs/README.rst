Runs
====

One row a run that decided something; its record is the file named in the first column. Slack is at
the slow corner with 5% OCV and the specification's uncertainty, hold at the fast corner.

==========================  =============  ==============  ======  ======  =======  ========  =====================
Run                         Commit         Stage           WNS ps  TNS ps  Hold ps  Overflow  Area um2
==========================  =============  ==============  ======  ======  =======  ========  =====================
001_engine_count            e9dbc52        synthesis       \-      \-      \-       \-        13,674 (FE_ENGINES 1)
002_first_placement         e9dbc52        placement       -89.5   -5,561  -12.0    \-        14,946
003_placement_met           b692093        placement       +63.1   0       -12.0    \-        14,864
004_scan_and_clock_trees    bb60f10        clock tree      +0.7    0       +6.5     \-        16,467
005_global_route            bb60f10        global route    -0.3    -0.3    +10.0    0         16,490
006_detailed_route_stopped  e5471ea        detailed route  \-      \-      \-       \-        stopped, 10 nets
007_macros_on_m4_pitch      69a1bfc        placement       +54.7   0       -12.1    \-        14,866
008_clock_gates_split       544f8d9        clock tree      +0.9    0       +7.5     \-        16,941
009_scan_order_by_leaf      ebc67ba        clock tree      +1.8    0       +8.4     \-        16,062
010_detailed_route_slow     436ccfe        detailed route  \-      \-      \-       0         stopped, iteration 1
011_first_full_pass         1936ede        final layout    +11.0   0       +2.3     0         16,711
==========================  =============  ==============  ======  ======  =======  ========  =====================

Hold is with ideal clocks before the tree (runs 002 and 003) and with the built tree after it. Run 011's
slack is the flow's own, on extracted parasitics after one iteration of detailed routing that left
16,550 violations; its record gives the sign-off run's figures. Overflow is global routing's.
