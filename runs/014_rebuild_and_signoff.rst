Rebuild from synthesis, two routing iterations, sign-off
========================================================

The machine that held runs 012 and 013 was replaced, and their databases went with it. Run 014
rebuilt the block from an empty build on the new machine with the flow of commit 5ecb03a (run 013's:
HB delay cells for hold repair), at seven threads to global route (beside run 015) and fourteen
after it: ``make groute``, then ``make signoff DROUTE_END_ITER=1``, which bounds detailed routing at
two iterations, because unbounded it does not end within a session. The ECO stage ran with the fix
of commit 74c76d9 (below), and the clock-tree stage with commit 5ecb03a's buffers, not run 016's.

Every figure up to global route equals run 013's to the last digit, although run 013 ran those
stages at three threads and run 014 at seven: synthesis gave 63,631 cells (13,791 um2), placement
setup +33.3 ps, the tree stage 2,659 hold cells, setup -0.7 ps and hold +9.6 ps, and global route
470,956 um of wire with setup -0.2 ps and hold +10.0 ps after repair.

==============================  ==============================  ====================================
Stage                           Timing                          Cells, wire
==============================  ==============================  ====================================
placement                       setup +33.3 ps, hold -12.0 ps   15,086 um2 (57%)
                                (ideal clocks)
clock trees, func               setup -0.7 ps, hold +9.6 ps     16,599 um2, 2,659 hold cells
clock trees, shift              hold -39.3 ps before repair,    16,604 um2, 47 hold cells
                                +5.8 ps after
global route, before repair     setup -27.1 ps, hold +0.5 ps    overflow 0
global route, after repair      setup -0.2 ps, hold +10.0 ps    16,615 um2, 470,956 um
detailed route, 2 iterations    see below                       1,888 violations left
ECO, func (extracted)           setup +11.0 ps, hold +4.5 ps    met, nothing changed
ECO, scan_shift (extracted)     hold +1.3 ps                    met, nothing changed
==============================  ==============================  ====================================

Detailed routing
----------------

==========  ==========  ==========================  ==========
Iteration   Time        Violations at the end       Memory
==========  ==========  ==========================  ==========
pin access  5 min       \-                          0.6 GB
0           68 min      16,167                      25.6 GB
1           100 min     1,888                       28.5 GB
==========  ==========  ==========================  ==========

Iteration 0 ran beside run 016's tree and global-route stages at two threads, and iteration 1
partly beside the CI check at two. After iteration 1 the router counted 588 end-of-line keep-outs
on M2 and 109 on M4, 262 metal spacings on M3, 233 and 141 rechecks on M2 and M3, 101 end-of-line
spacings on M2, 129 shorts on M2 to M4 and 107 cut spacings on V3 to V5. No routed shape lies on a
reserved M7 track (the floorplan check on the routed database: 129 routed M7 shapes, none on a
reserved track). Run 012 left 2,204 after its iteration 1, at twelve threads in 93 minutes; the HB
delay cells took about 2,300 hold cells out of the layout and 316 violations out of iteration 1,
but not its time.

ECO stage
---------

The first ECO pass of run 014 found both modes met and changed nothing, yet the floorplan check then
failed on its database::

   check_floorplan: FAIL 2 of 19 routed M7 shapes lie on reserved tracks
   check_floorplan: 70689 routed nets, 19 routed M7 shapes, 2 on reserved tracks

where the routed database had held 129 routed M7 shapes and none on a reserved track. The stage had
extracted the parasitics in the session that then wrote the database, and the extraction rewrites
the wires in memory (the finish stage already writes its database before extracting for the same
reason). Commit 74c76d9 takes the input's parasitics from a session of its own, copies the database
when nothing needs repair, and writes a repaired database before extracting it. The second pass gave
the figures in the table and a clean floorplan check.

Netlist names
-------------

The first sign-off run on this layout stopped six checks (rtl, structure, crossings, equiv, power,
ir) with Yosys's own error on the final netlist::

   ERROR: Cannot add cell `\scan_clk_feed_0_1' because a signal with the same name was already created

and its parasitics check found 15 nets without parasitics, all of them scan_clk feeds. The clock-tree
stage had named each scan_clk feed net like the repeater that drives it. Commit 35190ba names the
feed nets with the suffix ``_net`` at their source and has the finish stage rename any net named like
an instance (16 in run 014: ``finish: 16 nets named like an instance renamed with the suffix _net``).
That run was stopped and the finish stage and sign-off run again on the same routed database.

Sign-off
--------

``signoff run`` on the final layout (``make signoff``, sign-off's own figures in runs/signoff.csv):

.. code-block:: text

   SIGNOFF FAIL julgoldite_ddc (not signed off): 23 passed; failed: clocks; open: routing, drc, lvs;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=========================  ==================================================================
Check                      Run 014
=========================  ==================================================================
slack                      pass: func setup +14.3 ps at SS, hold +4.5 ps at FF; scan_shift hold
                           +24.9 ps at SS and +4.5 ps at FF
ir                         pass: 1.29% on VDD (9.0 mV at the core_clk tree's root buffer), 1.05%
                           on VSS, at 106.5 mW (run 011: 3.59% and 3.60%)
clocks                     fail: clock slew 64.7 ps against 60 ps at TT on 2 of 11,441 pins, one
                           leaf net of 15 flops over 18 x 31 um; mean arrival at most 272.4 ps,
                           skew at most 48.9 ps, port registers within 11.8 ps (core_clk) of
                           their mean
routing                    open: 1,383 violations, 115 shorts, no open net
drc                        open: 98 markers in 6 rules in 60 of 300 windows, 13 of them V7
                           enclosures at y 4.54 um at the south ends of M7 straps (the grid)
lvs                        open: 62 shorts, VDD to VSS among them
lock                       not compared: the run ran from a second checkout of the commit, which
                           has no lock beside it; ``--only lock`` in the project's checkout passes
=========================  ==================================================================

Bench, gate simulation (every run on the synthesized and the final netlist), coverage, mutants,
equivalence, RTL comparison, structure, crossings, placement, macros, grid, power, electrical,
parasitics, corners, sdc, constrained, exceptions, design, size and goals pass.

Worst paths in the sign-off run's reports (OpenSTA, extracted, 5% OCV):

.. code-block:: text

   func, setup at SS
     +14.3 ps  m_axis_tready (input port) -> u_frontend.u_stream_out.fill[4]
     +16.6 ps  u_frontend.dispatching -> u_frontend.resp_rdata[0]
     +19.8 ps  u_frontend.dispatching -> u_frontend.resp_rdata[1]
   func, hold at FF
     +4.5 ps   u_link.g_lane[1].u_eb.read_count[3] -> u_link.g_lane[1].u_eb.u_buffer.u_macro
     +4.8 ps   u_link.u_sample_path.hist_wr_addr[2] -> u_filter_bank.u_history_1.u_memory.u_macro
     +4.9 ps   u_link.g_lane[2].u_lane_rx.state[1] -> u_link.g_lane[2].u_eb.u_buffer.u_macro (lane_clk_2)
   scan_shift, setup at SS
     +4480.9 ps  scan_lockup_lane_clk_3_to_core_clk -> u_frontend.g_engine[0].u_engine.u_farrow.product_part[0][14]
     +4494.4 ps  scan_lockup_ctrl_clk_to_core_clk -> u_frontend.u_swap_registers.g_correction[60].value[3]
     +4515.2 ps  scan_lockup_lane_clk_1_to_core_clk -> u_filter_bank.u_coef_store.ram_address[3]
   scan_shift, hold at FF: the same three paths as func, +4.5, +4.8 and +4.9 ps

Own checks
----------

From the same build (``make signoff``'s own checks, which ran after the sign-off run): the
four-state check, check-routed (no routed shape on a reserved M7 track), the SLVT share (16.0% of
69,675 cells), the scan-shift simulation (8 chains pass), the clock report (every clock within 350
ps and 80 ps at both corners, scan_clk in shift at 301.1 ps largest insertion and 48.9 ps skew at
SS), the floorplan check and the LEF check on the views (1,011 reserved M7 tracks, none closed; 347
signal pins) pass, and each fails on its bad inputs. ``make views`` built the GDS, LEF, four Liberty
views, netlist, SPEF and SDC. ``make gray-bus`` fails:

.. code-block:: text

   bus                                        from        to        bits corner worst ps best ps spread ps result
   u_link.g_lane[0].u_eb.u_write_pointer_sync lane_clk_0  core_clk  6    slow   222.3    143.5   78.8      PASS
   u_link.g_lane[1].u_eb.u_write_pointer_sync lane_clk_1  core_clk  6    slow   223.6    143.4   80.3      PASS
   u_link.g_lane[2].u_eb.u_write_pointer_sync lane_clk_2  core_clk  6    slow   288.4    156.5   132.0     FAIL
   u_link.g_lane[3].u_eb.u_write_pointer_sync lane_clk_3  core_clk  6    slow   287.3    149.4   137.9     FAIL
   u_link.g_lane[N].u_eb.u_read_pointer_sync  core_clk    lane_clk  6    slow   99.6 to 118.9     at most 31.2  PASS

Every bit of the eight write pointers passes through an HB4 delay cell (about 110 ps) that hold
repair added, and four of the six bits of lanes 2 and 3 through a second one; run 011, whose hold
repair used BUFx2, spread at most 80.8 ps. The hold check between a lane clock and core_clk that
the repair served is the cause, so the fix belongs in the crossings' constraints.

What to try next
----------------

1. Route run 016's layout (BUFx12 on the gated nets' trees) and compare iteration 0 with this run's
   16,167 violations in 68 minutes.
2. In the same run: keep hold repair off the Gray buses, bound each clock leaf's sink spread, and
   end the M7 straps so that no V7 cut sits at their south ends.

How the run was made
--------------------

The stages ran by make in one build folder, with these interruptions:

- ``make groute`` at seven threads, then ``make signoff DROUTE_END_ITER=1`` at fourteen, which routed,
  ran the ECO stage and stopped on the ECO database's floorplan check (above).
- The flow on main had by then moved on to run 016's clock tree, so the rest ran from a second
  checkout of the same commits whose clock-tree stage was commit 5ecb03a's, on the same build folder,
  with the tree stage's input record restored to that script (a make started in the project's
  checkout had begun the tree stage again and was stopped before it wrote anything).
- The first sign-off run stopped on the netlist names (above); after the fix the finish stage and
  ``make signoff`` ran again, with sign-off and every own check.
- A ``make own-checks`` started beside the sign-off run without ``DROUTE_END_ITER`` began detailed
  routing again and was stopped within minutes; the routed database was untouched, the routing
  stage's input record was restored, and the own checks reported here are those of ``make signoff``.
