Detailed routing stopped at macro pins
======================================

Detailed routing was started from the repaired global-route database of run 005 (the rest of
flow/route.tcl as in commit e5471ea, twelve threads). It stopped in its first optimization pass,
about ten minutes after it started, at 20% of the pass:

::

  [ERROR DRT-0255] Maze Route cannot find path of net u_link.g_lane\[2\].u_eb.read_word\[37\] in worker
  of routeBox ( 7980 39900 ) ( 11970 43890 ).
  Failed to find a path between pin u_filter_bank.u_coef_store... (ram_read_data[2], [16], [29])

Ten nets failed, all on pins of the elastic buffers (lanes 1 and 2, routing boxes between x = 8 and
12 um) and of the coefficient RAM (boxes between x = 32 and 36 um): read and write data, the lane
clocks' leaf nets and the coefficient read data. Both macros are placed mirrored (MY), with their M4
pins on the edge that faces the core.

A look at the supply wires beside the lane 2 buffer (x = 10 to 13.5 um, y = 39 to 44 um) found the
macro grid's M5 straps over the macro's pin edge (VSS at x = 9.96 to 10.08 um, VDD at 10.15 to
10.27 um, with M4 to M5 vias) next to the pins at x = 10.4 um, the standard-cell rails starting at
12.42 um behind the 2 um halo, and no supply wire on M4 in between.

A scratch rerun from the same database with all 1,552 M5 straps and M4 to M5 vias of the macro grid
removed over the mirrored macros failed on exactly the same ten nets in the same routing boxes, so
those straps are not the cause. Every failing box is the one that holds the pin edge of a mirrored
(MY) macro, yet the mirrored history RAM routed. The cause is not settled. The next things to check
are the access points that pin_access gives these pins (mirroring may put them off the track grid
of the layer above, depending on the macro's width and x position), a macro x position chosen so
that the mirrored pins land on tracks, and a wider halo on the pin side.

No routed database, DRC count, GDS or extracted timing exists yet.
