Closure run: die outline, grid, scan_clk feeds, shift hold and ECO
===================================================================

Run 012 took the frozen RTL (synthesis of commit e414849's RTL, 63,631 cells) from the floorplan
through every stage of the flow at commit fcb1544, at eight threads to the clock trees and twelve
after them. It carries the fixes for what run 011 left open, each at its cause.

Outline. Run 011's die was 193.861 x 151.388 um, 1.281:1, while its core was 1.3:1. The core keeps
its place and size (185.220 x 142.560 um at 53.0% of the synthesized cells and macros), and the die
is now 193.952 x 149.040 um (28,907 um2, aspect 1.3013). Its width, 0.032 + 1,010 x 0.192 um, puts
the reserved M7 tracks symmetric about the centre, and its height is 276 pairs of rows. The floorplan
check holds the die aspect and fails on a die grown 6 um north::

   check_floorplan: die 193.952 x 149.040 um, aspect 1.3013
   check_floorplan: core 185.22 x 142.56 um, utilization 53.0% at the start
   check_floorplan: FAIL outline: die 193.952 x 155.040 um is not 1.3:1

Grid. Each FFT bank takes 10.9 mW in sign-off's IR analysis, 5.9 mW from its Liberty at the
workload's activity (power/instances.tsv of run 011) and 5 mW that sign-off adds for the kit memory;
the elastic buffers take 3.1 and 1.5 mW. In run 011 the banks' M4 supply pins met one or two M5
straps, and the thin M7 straps (one track, 3.84 um apart) carried the current between M8 and M6, so
the cells beside the banks dropped about 12 mV and the banks themselves 25 mV. The register files now
have a macro grid of their own with M5 straps at 1.08 um (8 of each net over a bank, with 533 vias
to VDD where there were 71), the M7 straps stand every 0.768 um and the M8 straps every 9.6 um. The
M8 straps start 1 um from the core's south edge, which keeps them clear of the north edge, where a
strap cut by the edge had put V7 cuts on the very end of three M7 straps (V7.M7.EN.1 at y 146.87 um,
run 011).

scan_clk. Sign-off's worst hold path in shift in run 011 shows the cause:

.. code-block:: text

   0.0303    0.0440 ^ clock_root_core_clk4135/Y (BUFx24_ASAP7_75t_L)
   ...
   0.0399    0.2112 ^ clkbuf_leaf_1_core_clk/Y (BUFx12_ASAP7_75t_SL)
   0.0320    0.2432 ^ delaybuf_23_core_clk/Y (BUFx24_ASAP7_75t_SL)
   ...       (fifteen delay buffers)
   0.0215    0.5508 ^ delaybuf_37_core_clk/Y (BUFx24_ASAP7_75t_SL)
   0.0305    0.5813 ^ u_ctrl_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
   ...
   0.0047    0.7350 ^ u_ctrl_reset_sync.reset_stage1$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
                       -0.4486   slack (VIOLATED)

The tree builder, run under the functional case analysis, took the ctrl mux's test input for a plain
load of core_clk and balanced it behind fifteen delay buffers. The mux test inputs now leave the
core_clk net before the tree is built and get repeater feeds from the core_clk root, ctrl_clk's
balance buffers stand ahead of its mux, and a session in shift adds delay buffers to each feed until
the mux's registers arrive with core_clk's, then repairs hold in shift. The resets are held by case
analysis in shift, as the scan protocol holds them.

==============================  =============================  ======================================
Stage                           Timing                         Cells
==============================  =============================  ======================================
placement                       setup +33.3 ps, hold -12.0 ps  15,086 um2 (57%)
                                (ideal clocks)
clock trees, func               setup +0.2 ps, hold +8.2 ps    16,681 um2, 4,828 hold buffers
clock trees, shift              hold -39.3 ps before repair,   16,689 um2, 102 hold buffers
                                +5.1 ps after
global route, before repair     setup -28.5 ps, hold -0.3 ps   overflow 0, 475,564 um
global route, after repair      setup +3.9 ps, hold +10.0 ps   16,701 um2
==============================  =============================  ======================================

The shift session measured each mux domain at the slow corner and added delay buffers to the feeds:

==========  ===================  =============  =====================
Domain      Feed                 Delay buffers  Mean arrival in shift
==========  ===================  =============  =====================
core_clk    the tree itself      \-             286.2 ps
ctrl_clk    130.9 um, 4 BUFx12   0              271.9 ps
lane_clk_0  153.0 um, 4 BUFx12   0              281.7 ps
lane_clk_1  119.3 um, 3 BUFx12   1              280.6 ps
lane_clk_2  90.6 um, 3 BUFx12    1              274.2 ps
lane_clk_3  69.5 um, 2 BUFx12    2              275.2 ps
==========  ===================  =============  =====================

scan_clk then reached its 11,441 registers at a mean of 285.3 ps, at most 327.7 ps, with a skew of
59.3 ps at SS (190.4, 218.6 and 52.8 ps at FF), against 350 and 80 ps. A first shift repair with a
margin of 20 ps found 9,253 endpoints and inserted 8,680 buffers, because almost every scan path
inside a leaf has less than 20 ps of hold slack; with 5 ps it found 38 and inserted 102, and the ECO
stage takes what routing leaves.

Global routing used 45.7% of M2, 40.4% of M3, 23.4% of M4, 10.1% of M5, 6.9% of M6 and 0.2% of M7,
close to run 011.

Detailed routing ran from 06:07 at twelve threads, without a bound on its iterations, and was
stopped 40% into its third iteration, three hours and twelve minutes in, so that a layout could reach
sign-off in the session (run 013). The router's own figures:

===========  ==========  ==========================================  ==========
Iteration    Time        Violations at the end                       Memory
===========  ==========  ==========================================  ==========
pin access   7 min       \-                                          0.6 GB
0            59 min      16,533                                      24.4 GB
1            93 min      2,204                                       27.5 GB
2            stopped     1,896 at 30% of its work, 26 min in         26.6 GB
===========  ==========  ==========================================  ==========

After iteration 1 the violations were 708 end-of-line keep-outs on M2 and 148 on M4, 298 metal
spacings on M3, 251 and 152 rechecks on M2 and M3, 105 end-of-line spacings on M2, 148 shorts on M2
to M5 and 106 cut spacings on V3 to V5. Iteration 1 took longer than iteration 0 with a seventh of the
violations, so each further iteration was heading for about an hour, and the router was not going
to converge in the session. Run 013 records where the violations lie and the first change against
them.
