Global routing of the run 004 clock trees
=========================================

`make route` on the clock-tree database of run 004, at ten threads, with the stages of commit
bb60f10. Global routing uses M2 to M7 with a layer adjustment of 0.25, and the floorplan's
obstructions keep it off every third M7 track.

=================  =========================  ==========================
Figure             After global routing       After repair on its wires
=================  =========================  ==========================
overflow           0 on every layer           0
wire length        455,920 um                 \-
setup WNS, slow    -41.6 ps, TNS -1,954 ps    -0.3 ps, TNS -0.3 ps
hold WNS, fast     -9.5 ps, TNS -71 ps        +10.0 ps, TNS 0
design area        16,467 um2                 16,490 um2, 63%
=================  =========================  ==========================

Layer usage after global routing was 34% on M2, 29% on M3, 14% on M4, 4% on M5 and 7% on M6, with
no demand on M7. Repair on the global routes' parasitics took setup from -41.6 to -0.3 ps and added
292 hold buffers.

The stage then stopped at detailed routing, because the router no longer accepts its own layer
options (DRT-0509); commit e5471ea removes them. Detailed routing was restarted from the stage's
saved global-route database with twelve threads; no routed figure is recorded here.

On the repaired global-route database, scripts/slvt_share.tcl counts 76,533 cells: 15,922 LVT,
52,885 RVT and 7,726 SLVT (10.1%, against the specification's 28%). The same check fails as it must
with a limit of 5%.
