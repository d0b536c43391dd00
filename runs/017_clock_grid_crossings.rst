Macro clock buffers, M7 strap ends and the shift hold waiver, routed in two iterations
======================================================================================

Run 017 is run 016's flow (BUFx12 on the gated nets' trees) with the three fixes that run 014's
sign-off asked for, each at its cause:

- **Clock slew (R29).** Run 014's 64.7 ps slew sat on a leaf net that drove 13 flops and both clock
  pins of FFT bank 0, 17 um away. A fakeregfile clock pin is 25 fF, against 0.49 fF for an SDFHx1
  clock pin, so the two pins were three quarters of the leaf's load. The clock-tree stage now gives
  each macro a BUFx12 beside its clock pins, driven from the net that drives its nearest leaf
  buffer. A first attempt in this run bounded the register clusters instead (20 sinks within 30
  um); the tree builder then made 321 leaves instead of 534, with up to 22 sinks over 42 um, so it
  was stopped after the tree and dropped.
- **V7 enclosure (R28).** pdngen ends each M7 strap at the edge of the lowest M8 strap that it
  joins, 4 nm beyond the V7 cut there, where the deck wants 11 nm. The power-grid stage carries every
  M7 strap 60 nm past both of its ends (``pdn: 964 M7 strap ends carried 60 nm further``).
- **Gray-bus spread (R27).** The HB4 cells on the write pointers came from the shift-mode hold
  repair, not from the functional one, whose crossings already carry no hold check. In shift the
  first synchronizer stages load their scan input, but the kit's scan flop keeps a D hold arc that
  is not conditioned on SE. The scan-shift constraints now waive hold to those D pins. The shift
  repair, which added 32 cells on 28 endpoints in run 016, found nothing to repair.

The stages ran by make in one build folder from run 016's synthesis and floorplan (same inputs),
at seven threads to global route and fourteen for detailed routing, which was bounded at two
iterations (``DROUTE_END_ITER=1``).

==============================  ==============================  ====================================
Stage                           Timing                          Cells, wire
==============================  ==============================  ====================================
placement                       setup +33.3 ps, hold -12.0 ps   ideal clocks
clock trees, func               setup +0.6 ps, hold +8.1 ps     16,121 um2 (61%), 2,268 hold cells
clock trees, shift              hold +8.1 ps before repair      no cell added
global route, before repair     setup -31.7 ps, hold -4.0 ps    overflow 0
global route, after repair      setup +1.0 ps, hold +10.0 ps    16,129 um2, 459,848 um, 70 hold cells
==============================  ==============================  ====================================

Clock trees after the tree stage (estimated on M5, ``clocks.txt`` of the tree stage):

==========  ======  ==========================  ==========================
Clock       Corner  Run 016: mean, max, skew    Run 017: mean, max, skew
==========  ======  ==========================  ==========================
core_clk    SS      282.4, 324.1, 63.6 ps       282.6, 336.4, 75.9 ps
core_clk    FF      185.0, 210.8, 38.8 ps       185.1, 226.2, 54.2 ps
ctrl_clk    SS      280.1, 32.4 ps skew         280.1, 308.7, 32.4 ps
scan_clk    SS      281.8, 324.1, 63.6 ps       282.0, 336.4, 75.9 ps
==========  ======  ==========================  ==========================

The macro buffers hang on branch nets that also drive leaf buffers, and a branch that reaches a
macro up to 28 um away (lane 0's elastic buffer) delays its other leaves: core_clk's skew at SS
rose by 12 ps, to 4 ps inside the specification's 80 ps on the tree stage's estimate.

At global route the densest 20 x 15 um window takes 81.3% of its rows and 2 of 81 windows take 80%
or more, as in run 016. ``scripts/gray_bus.tcl`` on the global routes passes every bus: the write
pointers' worst bits are 113.7 to 119.3 ps and their spread at most 43.6 ps (run 014, final: 288.4
and 137.9 ps).

Detailed routing
----------------

==========  ==========  ==========================  ==========
Iteration   Time        Violations at the end       Memory
==========  ==========  ==========================  ==========
pin access  5 min       \-                          0.6 GB
0           57 min      15,930                      25.4 GB
1           88 min      1,827                       28.7 GB
==========  ==========  ==========================  ==========

Against run 014 (16,167 and 1,888), iteration 0 took 11 minutes less, and iteration 1, which ran
beside the tree and global-route stages of the next run at two threads, 12 minutes less. After iteration 1 the router counted 564 end-of-line keep-outs on M2
and 100 on M4, 213 metal spacings on M3, 273 and 151 rechecks on M2 and M3, 93 end-of-line spacings
on M2, 133 shorts on M2 to M4 and 105 cut spacings on V3 to V5. 698 of the 1,827 lie in 8 of the 81
20 x 15 um windows, those over the output stream's registers (x 144 to 184 um, y 64 to 109 um) and
the swap registers (x 64 to 104 um, y 109 to 139 um), where the cells take 67 to 81% of their rows.
The 1,403 clock nets to which the tree builder gave its non-default rule (double spacing on M2 to
M5) are 2% of the nets and take part in 210 of the violations (11%). The floorplan check
on the routed database passed, with no routed shape on a reserved M7 track.

The ECO stage found both modes met on the routed database and changed nothing (func setup +4.8 ps,
hold +6.0 ps; scan_shift hold +6.0 ps).

Sign-off
--------

``make signoff NUM_CORES=14 DROUTE_END_ITER=1`` on this build:

.. code-block:: text

   SIGNOFF FAIL julgoldite_ddc (not signed off): 24 passed; failed: clocks; open: routing, drc, lvs;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       25 of 26 items passed, 780 s
           fail pending/*: nothing fails under the pending row julgoldite_ddc:clocks: remove the row

=========================  ==========================================  ==========================================
Check                      Run 014                                     Run 017
=========================  ==========================================  ==========================================
func setup at SS           +14.3 ps                                    +6.3 ps
func hold at FF            +4.5 ps                                     +6.0 ps
scan_shift hold, SS / FF   +24.9 / +4.5 ps                             +26.1 / +6.0 ps
clock slew at TT           64.7 ps on 2 pins (limit 60 ps)             22.5 ps
clock skew, worst domain   48.9 ps                                     65.5 ps (limit 80 ps)
port registers             11.8 ps                                     21.6 ps (limit 30 ps)
ir                         1.29% at 106.5 mW                           1.25% (8.8 mV) at 105.8 mW
routing                    1,383 violations, 115 shorts                1,257 violations, 116 shorts, no open net
drc                        98 markers, 13 of them V7 enclosures        58 markers, none on V7 or M7
lvs                        62 shorts                                   66 shorts, no open net
lock                       not compared (second checkout)              pass
=========================  ==========================================  ==========================================

The clocks check's only failure is the pending row that run 014 left for it: every clock item
passes, and the row goes. Bench, gate simulation, coverage, mutants, equivalence, RTL comparison,
structure, crossings, placement, macros, grid, power, electrical, parasitics, corners, sdc,
constrained, exceptions, design, size, lock and goals pass. The exceptions check notes the new shift
waiver as a false path inside one clock that sign-off does not prove; the scan-shift check proves it
on the final netlist (below).

Worst paths in the sign-off run's reports (OpenSTA, extracted, 5% OCV):

.. code-block:: text

   func, setup at SS
     +6.3 ps   m_axis_tready (input port) -> u_frontend.u_stream_out.fill[4]
     +22.1 ps  u_frontend.frame_cycle[2] -> u_frontend.resp_rdata[17]
     +22.7 ps  u_frontend.dispatching -> u_frontend.swap_correction[26]
   func, hold at FF
     +6.0 ps   u_filter_bank.u_readout.bin_rd_data[16] -> u_frontend.g_engine[0].u_engine.sample_real[0]
     +6.2 ps   u_filter_bank.u_readout.bin_rd_data[26] -> u_frontend.g_engine[0].u_engine.sample_real[10]
     +6.5 ps   u_filter_bank.u_mac.valid[7] -> u_filter_bank.u_bank_0.u_memory.u_macro
   scan_shift, setup at SS
     +4491.5 ps  scan_lockup_ctrl_clk_to_core_clk -> u_frontend.u_swap_registers.g_correction[60].value[3]
     +4493.3 ps  scan_lockup_lane_clk_3_to_core_clk -> u_frontend.g_engine[0].u_engine.u_farrow.product_part[0][14]
     +4501.4 ps  scan_lockup_lane_clk_1_to_core_clk -> u_filter_bank.u_coef_store.ram_address[3]
   scan_shift, hold at FF: the same three paths as func

Proof of the shift waiver
-------------------------

The waiver rests on two facts. In shift, the kit's SDFHx1 loads SI whatever D is once SE is 1,
and every first synchronizer stage of the link takes SE from the scan_en port, which the shift
protocol holds at 1. The scan-shift check's chain trace already proves the first fact from each
chain flop's Liberty next-state function. It now also traces the SE pin of each flop named
``u_link.*sync_stage1`` back through buffers to a port, and fails unless that port is scan_en with
even inversion and the flop lies on a chain. On run 017's final netlist::

   julgoldite_ddc: 377633 instances, 11419 scan flops, 12 other flops, 8 chains, 0 nets named like an
   instance, 56 of 56 first synchronizer stages with SE from scan_en

On a copy whose first stage of lane 0's read pointer takes SE from test_mode, the eight chains still
shift (test_mode is 1 as well) but the check fails with status 1::

   FAIL 1 of 56 first synchronizer stages do not take SE from scan_en, such as
   \u_link.g_lane[0].u_eb.u_read_pointer_sync.sync_stage1[0]$_DFF_P_

What to try next
----------------

1. The violations left follow local density, not the grid or the clock tree's buffers: 38% of them
   lie in the eight windows over the output stream's and the swap registers' banks. A placement
   density bound over those two banks alone (a partial blockage), judged with ``make row-density``
   against this run's 81.3% and at detailed routing's iteration 0 count, is the next change.
2. The tree builder's double-spacing rule on 1,403 clock nets touches 11% of the violations. A tree
   stage with ``-apply_ndr none`` on this run's scan database ran to global route at two threads:
   setup +0.5 ps and hold +10.0 ps after repair, 459,748 um of wire, the same densest window
   (81.3%). Its effect can only show in detailed routing, so it belongs in the same run as item 1.
3. Each full iteration of the router takes about 90 minutes at fourteen threads, so a converged
   route needs a session of its own beyond the two iterations that fit beside sign-off.

Own checks
----------

From the same build (``make signoff``'s own checks, after the sign-off run), each passes and fails
on its bad inputs: the four-state check, check-routed (no routed shape on a reserved M7 track), the
SLVT share (16.2% of 69,225 cells), the scan-shift simulation (8 chains, with the waiver proof above,
whose failing case ran by hand on the same netlist), the Gray buses, the clock report, the floorplan
check, the LEF check on the views (1,011 reserved M7 tracks, none closed; 347 signal pins) and the
Liberty comparison (runs/views_liberty_comparison.rst). ``make gray-bus`` on the extracted layout:

.. code-block:: text

   bus                                        from        to        bits corner worst ps best ps spread ps result
   u_link.g_lane[0].u_eb.u_write_pointer_sync lane_clk_0  core_clk  6    slow   109.8    70.8    39.0      PASS
   u_link.g_lane[1].u_eb.u_write_pointer_sync lane_clk_1  core_clk  6    slow   110.8    70.5    40.3      PASS
   u_link.g_lane[2].u_eb.u_write_pointer_sync lane_clk_2  core_clk  6    slow   109.7    72.2    37.6      PASS
   u_link.g_lane[3].u_eb.u_write_pointer_sync lane_clk_3  core_clk  6    slow   109.0    72.2    36.8      PASS
   u_link.g_lane[N].u_eb.u_read_pointer_sync  core_clk    lane_clk  6    slow   99.9 to 113.5     at most 32.2  PASS
   gray_bus: PASS, 8 buses

The clock report on the extracted layout (insertion is the largest, at SS): core_clk 304.5 ps with
65.5 ps of skew, ctrl_clk 285.4 ps and 31.4 ps, the lane clocks 172.5 to 178.7 ps and at most 22.6
ps, and scan_clk in shift 304.5 ps and 65.5 ps. The four gate-level restart runs of sign-off's gate
simulation on the final netlist give the RTL's restart table, spread 0.

The second failing case of the scan-shift check was added to the Makefile while this build's own
checks ran, so ``make signoff`` ran only the first one (swapped scan inputs); the second ran by hand
with ``scripts/scan_shift.sh`` on the same final netlist.
