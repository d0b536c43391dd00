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
012_closure_run             fcb1544        global route    +3.9    0       +10.0    0         16,701
013_hold_delay_cells        5ecb03a        global route    -0.2    -0.2    +10.0    0         16,615
014_rebuild_and_signoff     5ecb03a        final layout    +14.3   0       +4.5     0         16,615
015_cell_padding            not committed  global route    -65.0   -619.4  +10.0    0         16,714
016_gated_tree_buffers      3dce800        global route    +0.3    0       +10.0    0         16,148
017_clock_grid_crossings    aad8992        final layout    +6.3    0       +6.0     0         16,129
018_tree_without_ndr        d0235dd        detailed route  +0.5    0       +10.0    0         routed, 0 violations
020_clean_make_signoff      9f93a5e        final layout    +14.4   0       +5.1     0         16,129
021_release                 957efb9        final layout    +14.4   0       +5.1     0         16,129
023_first_1_1_run           44f80b6        final layout    +18.5   0       +5.4     0         16,518
024_release_1_1             d5e8d87        final layout    +19.6   0       +12.0    0         16,518
025_eco_high_water          10f6e0c        ECO layout      +13.0   0       +12.0    0         16,518
026_release_1_2             dd30827        ECO layout      +13.0   0       +12.0    0         16,518
027_release_1_2_handoff     3f04de4        ECO layout      +13.0   0       +12.0    0         16,518
028_first_1_3_placement     9816f2a        placement       -30.2   -50.9   -11.9    \-        15,254
029_table_spread            a5cc7fb        global route    -111.0  -463.8  +14.9    0         stopped
030_outline_moved           5f915aa        final layout    -43.7   -229.9  +12.4    0         16,656
031_release_1_3_not_closed  c7a9f1c        final layout    -59.0   -993.5  +12.2    0         16,698
032_registered_read_select  5787ab3        ECO layout      +16.1   0       +11.7    0         16,709
033_pending_rows_stale      5787ab3        final layout    +17.7   0       +11.7    0         16,709
034_release_1_3             39a81f3        final layout    +17.7   0       +11.7    0         16,709
035_memory_clock_gates      5c1cefa        global route    +0.3    0       +16.0    0         16,676
036_release_setup_miss      5c1cefa        final layout    -10.8   -127.1  +12.1    0         16,677
037_release_1_4             b7bacfd        final layout    +16.9   0       +12.1    0         16,677
038_release_1_4_rebuilt     b7bacfd        final layout    +16.9   0       +12.1    0         16,677
039_stage_timing_first_run  6ba3a73        final layout    +32.8   0       +9.1     0         16,677
042_release_1_5             4ff614a        final layout    +27.0   0       +13.3    0         16,574
043_link_mend_first_run     ffd2531        ECO layout      +30.8   0       +13.6    0         16,515
044_release_1_6_clock_slew  0b5a21f        final layout    +31.8   0       +13.6    0         16,518
045_release_1_6             bf10b2a        final layout    +32.1   0       +14.2    0         16,520
046_stop_bench              78b8402        final layout    +32.1   0       +14.2    0         16,520
==========================  =============  ==============  ======  ======  =======  ========  =====================

Hold is with ideal clocks before the tree (runs 002 and 003) and with the built tree after it. Run 011's
slack is the flow's own, on extracted parasitics after one iteration of detailed routing that left
16,550 violations; its record gives the sign-off run's figures. Overflow is global routing's. Run
012's detailed routing was stopped in its third iteration and run 013's in its first (the machine
stopped); their rows give global route. Run 015 changed the placement settings that its record names
and was rejected at global route, so its change was never committed. Run 014 ran commit 5ecb03a's
flow with the ECO and finish-stage fixes of commits 74c76d9 and 35190ba; its slack is sign-off's, on
the layout routed in two iterations of detailed routing, which left 1,888 violations.
Run 017's slack is sign-off's, on its layout routed in two iterations, which left 1,827 violations.
Run 018's slack is global route's; its build was lost with the machine after detailed routing
converged, before the ECO, finish and sign-off stages.
Run 020's slack is sign-off's, on the layout that ``make signoff`` built from an empty build folder,
routed to zero violations.
Run 021 built run 020's layout again from an empty build and signed it off: ``make signoff`` and
``signoff run --release`` both ended SIGNOFF PASS (release 1.0).
Run 023's slack and hold are sign-off's (hold is scan_shift's at FF, +12.0 ps in func); its sign-off
failed on one slew miss, which commit faf0b86 repairs in the ECO stage. Run 024 is release 1.1:
``make signoff`` and ``signoff run --release`` both ended SIGNOFF PASS, hold +12.0 ps at FF in both
modes.
Run 025 rebuilt release 1.1's layout from an empty build and ran release 1.2's metal-only ECO on it
twice; its row gives the second layout's sign-off figures (the first missed setup by 57.0 ps in the
flow's timing). Run 026 is release 1.2: ``make signoff`` built release 1.1's layout again, applied the
ECO and signed off both configurations; its row is the ECO configuration's, and release 1.1's on
the same build gave +19.6 ps and +12.0 ps.
Run 027 built release 1.1's layout again from an empty build at commit 3f04de4, applied the ECO,
signed off both configurations with every own check, release 1.2's hand-off views among them, and
ran ``signoff run --release`` on both; every sign-off figure equals run 026's, and its row is the
ECO configuration's. ``signoff.csv`` is the file that run 027's ``signoff run --record`` wrote: its
rows named julgoldite_ddc are release 1.1's figures, and those named julgoldite_ddc_eco1 release
1.2's.
Runs 028 to 031 build release 1.3, with HIGH_WATER in the RTL, from an empty build. Run 028 was
stopped at placement and run 029 at global route (their rows give those stages). Run 030 was routed
and signed off on a die one reserved-track step narrower than the frozen outline, and run 031 on the
frozen outline; their rows are sign-off's, with hold at FF, and both failed on setup and on clock-gate
SE slew in the correction table.
Run 032 ran commit 5787ab3's flow in the working build as far as the ECO stage; its row is the flow's
own timing after the ECO stage (hold is scan_shift's), not sign-off's.
Run 033 built commit 5787ab3 from an empty build; every check met its limit, and sign-off failed
only on the two pending rows that had nothing left under them. Run 034 is release 1.3: commit
39a81f3 without those rows, built from an empty build, where ``make signoff`` and ``signoff run
--release`` both ended SIGNOFF PASS; its layout and figures equal run 033's, and ``signoff.csv`` is
the file that its ``signoff run --record`` wrote.
Run 035 took release 1.4's memory clock gates (RTL of commit ef8e67d, flow of 5c1cefa) in the working
build to global route; its row is the flow's own timing there, and its power is an estimate.
Run 036 built commit 5c1cefa from an empty build; sign-off failed only setup, by 10.8 ps on AXI4-Lite
input paths that the ECO stage's two-corner session read as met; its row is sign-off's.
Run 037 is release 1.4: commit b7bacfd, with the ECO stage's slow-corner setup round, built from an
empty build, where ``make signoff`` and ``signoff run --release`` both ended SIGNOFF PASS at 89.50 mW;
its slack is sign-off's, and ``signoff.csv`` is the file that its ``signoff run --record`` wrote.
Run 038 rebuilt release 1.4 (commit b7bacfd) on a new machine at eight threads and gave run 037's
sign-off figures to the last digit; its databases were then read to find how the stages and sign-off
time the ports and the shift clocks. Run 039 built release 1.5's first flow (commit 6ba3a73) from an
empty build; sign-off failed only on scan_en's missing port buffer, and hold in scan_shift read 9.1 ps.
Runs 040 and 041 (commits f51b141 and 1a28795) were stopped at placement once the next fault was known.
Run 042 is release 1.5: commit 4ff614a from an empty build; its slack is sign-off's. Run 043's
slack is the ECO func round's own, where it was stopped, and its area global route's. Runs 044 and 045
give sign-off's slack; run 044 failed sign-off's clock slew at TT, and run 045 is release 1.6, whose
``signoff run --record`` wrote ``signoff.csv``. Run 046 rebuilt release 1.6 with the stop bench in the
sign-off configuration (commit 78b8402), from an empty build; its layout and sign-off figures equal
run 045's, and its slack is sign-off's.
