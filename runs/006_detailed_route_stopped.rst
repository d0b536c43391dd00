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
those straps are not the cause.

The track grid points to the macros' y positions instead. M4 runs horizontally with tracks at
y = 0.012 + 0.048 k um, and the kit's macro pins on M4 are 24 nm tall. A pin holds a track only when
its macro's origin lies on a multiple of 48 nm in y (with these LEFs):

=========================  ============  ==================  =============
Macro                      Origin y, um  Example pin y, um   Track inside
=========================  ============  ==================  =============
lane 3 elastic buffer      4.320         7.968 to 7.992      7.980
lane 2 elastic buffer      36.320        39.968 to 39.992    none (failed)
lane 1 elastic buffer      68.320        71.968 to 71.992    none (failed)
lane 0 elastic buffer      100.320       103.968 to 103.992  103.980
coefficient RAM            104.610       105.714 to 105.738  none (failed)
history RAMs, context RAM  4.320         4.368 to 4.392      4.380
FFT bank 1                 65.410        65.458 to 65.482    none
FFT bank 0                 113.010       113.058 to 113.082  none
=========================  ============  ==================  =============

Every failing net sits on a macro whose origin is off that grid, and no pin of a macro on the grid
failed. The two FFT banks are off the grid as well; no failure was reported for them before the
router stopped, so whether their pins route is not known. The
floorplan stage places macros on the manufacturing grid only; it must also put each macro's origin
on the M4 track pitch, which moves the coefficient RAM and two elastic buffers by at most 47 nm and
needs the core's north edge on the same pitch so that the coefficient RAM stays flush with it. Run 007
builds that change.

No routed database, DRC count, GDS or extracted timing exists yet.
