First full pass to GDS and sign-off
===================================

Run F took the RTL of the freeze (commit e414849's RTL, synthesis of run 007) through every stage of
commit 1936ede's flow: placement with the electrical repair, scan, the split clock gates (run 008)
and the chains ordered by leaf (run 009), global routing with M2 and M3 held back, one iteration of
detailed routing (``DROUTE_END_ITER=0``), fill, extraction and the GDS, at eight threads to global
routing and fourteen after it. Detailed routing to convergence had been started first and was
stopped at 80% of its first iteration after 70 minutes, to leave time for the sign-off run. The
figures are the flow's, at SS with 5% OCV for setup and at FF for hold.

==========================  ==================================  =========================
Stage                       Timing                              Cells
==========================  ==================================  =========================
placement                   setup +25.3 ps, hold -12.1 (ideal)  15,085 um2
clock trees and repair      setup +4.8 ps, hold +9.4 ps         16,692 um2, 4,513 hold
                                                                buffers
global route, before        setup -14.1 ps, hold -12.4 ps       overflow 0, 474,147 um
repair
global route, after repair  setup +0.5 ps, hold +10.0 ps        16,711 um2
final, extracted            setup +11.0 ps, hold +2.3 ps        71,680 cells (no fill)
==========================  ==================================  =========================

Global routing used 44.5% of M2, 39.2% of M3, 22.6% of M4, 10.4% of M5, 6.9% of M6 and 0.2% of M7
(run 010: 34.7%, 29.6%, 14.4%, 3.9%, 5.4%, 0%). The one iteration of detailed routing took 57
minutes at fourteen threads and left 16,550 violations (run 010: 18,318 after its first):

=============  =====  =====  =====  =====  =====  =====  =====
Kind           M1     M2     M3     M4     M5     M6     cuts
=============  =====  =====  =====  =====  =====  =====  =====
eolKeepOut     0      4,368  329    656    66     0      0
Recheck        16     3,427  2,154  490    55     7      0
Metal spacing  81     301    1,155  493    132    4      0
Short          0      859    242    365    119    14     61
EOL            0      508    88     116    18     0      0
Cut spacing    \-     \-     \-     \-     \-     \-     423
=============  =====  =====  =====  =====  =====  =====  =====

Two more (a metal spacing and a recheck) were on M7, and one corner spacing on M3. The floorplan
check passed on the routed database: 294 routed M7 shapes, none on a reserved track, all 11,419 scan
flops in chains.

Own checks on the final layout (``make own-checks``):

=================  ===========================================================================
Check              Result
=================  ===========================================================================
clock-report       PASS. At SS core_clk 294.1 ps insertion, 47.3 ps skew, port registers within
                   14.8 ps; ctrl_clk 273.6, 33.2 and 5.9 ps; lane clocks at most 186.2, 22.8
                   and 15.1 ps. At FF core_clk 196.1, 32.0 and 10.3 ps. Failed on a leaf with six
                   added buffers and on a missing database.
gray-bus           PASS, 8 buses at SS: worst 153.9 ps (lane 0 read pointer) against 470, spread
                   at most 80.8 ps (same bus) against 120. Failed with a first stage moved and
                   with a 1 ps spread limit.
scan-shift         PASS, 8 chains of 1,427 and 1,428 flops at 100 MHz (174 s). Failed with scan
                   inputs of two chains swapped.
slvt-share         PASS, 11,245 of 71,680 cells (15.7%) against 28%. Failed with a 5% limit.
check-routed       PASS. Failed with a wire added on a reserved track.
four-state         PASS. Failed with a control register's reset removed.
=================  ===========================================================================

``signoff run signoff/julgoldite_ddc.toml -j 14 --record`` on this layout, with the lock beside the
checkout, took 35 minutes and ended SIGNOFF FAIL. The excerpt below gives each check's line:

============  ============  =====================================================================
Check         Result        Figures and failures
============  ============  =====================================================================
lock          PASS          2 of 2
design        PASS          14 of 14
bench         PASS          17 of 17; 32 carriers per antenna, release spread 0
coverage      PASS          99.2% of lines, 98.3% of branches
mutants       PASS          96.7%, control 90.0%; survivors as in the verification plan
gatesim       FAIL          18 of 19; the one is a stale pending row
size          PASS          63,621 synthesized cells, 60,744 logic cells
equiv         FAIL          6 of 7; the one is a stale pending row
rtl           FAIL          7 of 8; the one is a stale pending row
structure     FAIL          7 of 8; 10 listed latches, 2 listed constant outputs; a stale row
crossings     FAIL          5 of 6; 72 crossings; a stale pending row
placement     FAIL          4 of 5; utilization 63.3%, 71,680 placed cells; a stale row
macros        FAIL          23 of 24; a stale pending row
grid          FAIL          7 of 8; a stale pending row
antenna       FAIL          0 of 1; the kit has no antenna rules; a stale pending row
power         FAIL          8 of 9; 106.9 mW (macros 83.9 mW assumed, clock 10.4 mW); a stale row
ir            OPEN          0 of 2; 3.588% on VDD and 3.598% on VSS (25.2 mV) at the FFT banks
routing       OPEN          4 of 34; 9,259 violations, 353,905 um of wire, 694,248 vias
drc           OPEN          3 of 14; 306 markers in 11 rules in 64 of 320 windows; 28,291
                            markers in 15 rules that stock blocks break too are not judged
lvs           OPEN          6 of 7; 957 shorts, VDD to VSS among them
corners       FAIL          11 of 12; a stale pending row
parasitics    FAIL          3 of 4; a stale pending row
slack         OPEN          39 of 45; func setup +11.9 ps at SS, hold +2.3 ps at FF; scan_shift
                            hold -391 ps at SS on 415 of 24,468 endpoints and removal -449 ps on
                            ctrl_rst_n's synchronizer, at every corner
clocks        FAIL          25 of 26; clock slew 46.6 ps; a stale pending row
electrical    FAIL          13 of 14; a stale pending row
sdc           PASS          27 of 27
constrained   PASS          19 of 19
exceptions    PASS          3 of 3; 12 exceptions over 176 endpoints
goals         PASS          2 of 2
record        FAIL          0 of 1; 15 figures written to runs/signoff.csv; a stale pending row
============  ============  =====================================================================

A stale pending row is one from before the layout existed, under which nothing failed; the command
fails such a row, and the rows are removed. frozen, rebuilt, levels and faults were not applicable.

What this run decided for the closure that follows:

- Detailed routing must run to convergence. One iteration takes about an hour at fourteen threads;
  the M2 crowding that dominates it comes from the cells' pin access at 63% utilization.
- Hold must be repaired in scan_shift as well: the flow times only func, where the capture paths
  that miss in shift (ctrl_clk registers fed from core_clk ones and from ports with a zero minimum
  input delay) are met, since in shift every domain hangs on scan_clk through the clock muxes.
- The FFT banks need more grid: the drop peaks over them.
- The three V7 enclosure markers at y 146.87 um lie 3.84 um apart, the pitch of the M7 straps, and
  are to be traced.

With the stale rows removed, ``signoff run --only
antenna,structure,placement,crossings,grid,macros,clocks,electrical,corners,parasitics`` on the same
layout gave PASS for placement, structure, grid, crossings, macros, electrical, parasitics and corners
and N/A for antenna; clocks had not finished when this record was written. gatesim, equiv, rtl,
power and record were not run again.
