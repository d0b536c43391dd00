Julgoldite-DDC integration notes
================================

The SoC holds two instances of julgoldite_ddc, one for each antenna pair. Each instance is a hard
block in ASAP7 with its own supply pins, clock trees and scan chains. These notes give what the top
needs to place, supply, clock and time the two instances. The ports and registers are specified in
the interface document, and the behaviour in the specification.

Five releases are signed off for integration. Release 1.2 (commit 3f04de4) is release 1.1's layout
with HIGH_WATER added in metal alone, for the parts already made. Release 1.3 (commit 39a81f3, run
034) takes HIGH_WATER into the RTL on a fresh layout with the same outline, pins, supply straps and
LEF abstract. Release 1.4 (commit b7bacfd, run 037) is release 1.3 with memory clock gates on a fresh
layout of the same outline, pins, straps and abstract, at 89.50 mW against 106.92 mW, as the base of
the next tape-out. Release 1.5 (commit 4ff614a, run 042) changed the flow's stage timing and the
shift constraints, and release 1.6 (commit bf10b2a, run 045) repairs the link's SYNC~ point and its
start after a restart, on a fresh layout of the same outline, pins and straps. The sections after
"Release 1.3" give release 1.2's figures, but for the Gray pointer buses, which give release 1.6's;
each release section gives each figure of its release that differs, and what stays. The make targets named
eco1-* below exist only up to commit 3f04de4.

Release 1.6
-----------

Release 1.6 is built from a clean checkout of commit bf10b2a with ``make signoff NUM_CORES=12`` and
``make signoff-release NUM_CORES=6``, both of which end in SIGNOFF PASS in run 045. Its ports,
registers, outline, pins, grid and floorplan are release 1.5's. The link changed:

- sync_n rises at count floor(N x 10625/16) + OFFSET + 1 for every N and OFFSET, also for OFFSET 665
  to 1023 (release 1.5 rose at the first cycle of multiframe N + 1 there, and never with N 15) and
  for a point of zero (count 1, where release 1.5 gave 2). A RELEASE_COUNT derived for such points
  from the specification's section "Release count" now holds.
- The link arms 1536 cycles after a restart (release 1.5: 512), so WAIT_SYSREF rises about 1540
  cycles after it, and a restart while an ILAS is on its way to the lanes no longer loses the one
  SYSREF pulse or sets CGS_LOST (section "SYSREF and SYNC~").

What differs for a top:

- Worst slack: +32.1 ps for setup at SS in func (m_axis_tready into the output FIFO's fill); +14.2 ps
  for hold at FF in func and in scan_shift (the MAC's branch value into FFT bank 0's memory), so the 4
  to 6 ps that flat timing at a top takes is left.
- Clocks at SS with the memory clock pins counted: core_clk 299.5 ps of insertion and 49.6 ps of skew,
  ctrl_clk 320.2 and 35.0 ps, scan_clk 320.7 and 70.7 ps. The memory pins lie 10 ps before to 14 ps
  after core_clk's register mean. The worst clock slew at TT is 26.3 ps.
- Timing views: written from the new layout, so every arc may differ from release 1.5's, and the manifest names release 1.6. The
  LEF check and the Liberty compare against the block's own timing pass (largest difference
  0.00 ps). ``make view-diff`` against release 1.5's views was not run.
- Power for the top's budget: 89.27 mW on sign-off's workload at TT (release 1.5: 89.49 mW), of
  which 48.00 mW is the memories' assumed power. The drop from the M9 pins is 0.80% on VDD (5.56 mV)
  and 0.86% on VSS (6.05 mV).

Release 1.5
-----------

Release 1.5 is built from a clean checkout of commit 4ff614a with ``make signoff NUM_CORES=12`` and
``make signoff-release NUM_CORES=12``, both of which end in SIGNOFF PASS in run 042 (run record "Release 1.5"). Its RTL, function,
ports, registers, outline, pins, grid and floorplan are release 1.4's. The flow's stage timing and the
shift constraints changed (implementation, "Corners and port budgets in the stages" and "Exceptions").

What differs for a top:

- Shift constraints. ``julgoldite_ddc_scan_shift.sdc`` now gives scan_en a tester input budget on
  scan_clk (0 to 3,000 ps), as the other data inputs have, and holds it at 1 by case analysis at the
  port as before. The block's own shift timing and its timing views hold scan_en at its loads but the
  clock gates' test enables, so every register and memory is on scan_clk and the 808 gates' clock gating
  checks time scan_en inside the block. A top that times the block flat in shift must do the same with
  the block's query (``constraints/scan_enable_case.tcl`` on the block's scan_en net): held at the
  block's port, OpenSTA with the kit's library leaves 6,344 register and 7 memory clock pins of the
  block without scan_clk (design review R62).
- scan_en has a BUFx4 at its port, like every other input, so its pin capacitance in the views is a
  buffer's.
- Timing views. The LEF abstract is release 1.4's line for line (5,432 lines), and every port group's
  arcs differ, since the layout was placed anew (``make view-diff`` against run 038's rebuild of
  release 1.4's views). In func the largest change is s_axil_arvalid's hold constraint, +105.1 ps at
  SS and +46.3 ps at FF, since the hold cell that release 1.4 put on that input is gone. In scan_shift
  scan_en's setup constraint grew by up to 293.7 ps at SS and 367.9 ps at FF, now that the port has a buffer ahead of its
  tree, and its pin capacitance fell by 4.6 fF at SS and 5.2 fF at FF, to one buffer's input. A top
  timed with release 1.4's views must be timed again with release 1.5's.
- Worst slack: +27.0 ps for setup at SS in func, into the enable of a register gate of the frontend's
  correction table; +14.0 ps for hold at FF
  in func and +13.3 ps in scan_shift (s_axil_arvalid into s_axil_arready), so the 4 to 6 ps that flat
  timing at a top takes is left. The AXI4-Lite inputs keep +106.9 ps of setup at SS (release 1.4:
  +16.9 ps, behind a hold cell that release 1.4's shift repair put on s_axil_arvalid).
- Power for the top's budget: 89.49 mW on sign-off's workload at TT (release 1.4: 89.50 mW), of
  which 48.00 mW is the memories' assumed power. The drop from the M9 pins is 0.80% on VDD (5.57 mV)
  and 1.00% on VSS (7.03 mV).

Release 1.4's integration note that the block's own scan_shift timing no longer reached the gated
memory pins was wrong for sign-off: sign-off's shift timing of release 1.4 (run 038) clocked every
register and memory pin (design review R65).

Release 1.4
-----------

Release 1.4 is built from a clean checkout of commit b7bacfd with ``make signoff NUM_CORES=12`` and
``make signoff-release NUM_CORES=12``, both of which end in SIGNOFF PASS in run 037 (run record
"Release 1.4: make signoff from an empty build gives SIGNOFF PASS at 89.50 mW"). Its function,
ports and registers are release 1.3's. Seven memory clock pins run behind clock gates (specification,
"Memory clock gates"), which lowers the block's power.

What stays as in release 1.3: the die, core and outline, the reserved M7 tracks, the pins and their
spans, the supply straps (``make layout-facts`` on run 037's final database gives run 034's report
line for line), the clock frequencies, the port budgets, the resets and the scan protocol. The LEF
abstract is the same as release 1.3's line for line (``make view-diff`` against run 034's views).
What differs:

- Power for the top's budget: 89.50 mW on sign-off's workload at TT (release 1.3: 106.92 mW), of
  which 48.00 mW is the memories' assumed power and 18.6 mW their Liberty power (estimates, since the
  kit's memory views are typical only). The drop from the M9 pins is 0.80% on VDD (5.57 mV) and 1.01%
  on VSS (7.04 mV).
- Timing views. Every port group's arcs differ from release 1.3's, since the cells under the ports
  were placed anew: by up to 175.1 ps at SS and 79.7 ps at FF on the sync_n clock-to-output transition
  tables (``build/views/view_diff.txt``). A top timed with release 1.3's views must be timed again
  with release 1.4's. The Liberty compare of the views against the block's own timing passes, with a
  largest difference of 0.00 ps.
- Worst functional slack: +16.9 ps for setup at SS (s_axil_arvalid into the AXI4-Lite read data
  register, against its input budget) and +12.1 ps for hold at FF in both modes, so the 4 to 6 ps
  that flat timing at a top takes is left.
- Clock trees at SS, from ``make clock-report`` on run 037's extracted layout (largest insertion and
  skew): core_clk 301.0 and 54.9 ps, ctrl_clk 295.3 and 35.7 ps, lane clocks at most 178.6 and 21.1
  ps, scan_clk 317.4 and 71.3 ps. The port registers lie within 9.2 ps (core_clk) and 4.2 ps
  (ctrl_clk) of their clock's mean.
- In scan_shift the gated memory pins are clocked in every shift cycle, as before, but the block's
  own scan_shift timing no longer reaches them, because the gates' test enable is held at 1. (This
  was wrong for sign-off, which clocked them; see release 1.5.)

Release 1.3
-----------

Release 1.3 is built from a clean checkout of commit 39a81f3 with ``make signoff NUM_CORES=12`` and
``make signoff-release NUM_CORES=12``, both of which end in SIGNOFF PASS in run 034 (run record
"Release 1.3: make signoff from an empty build gives SIGNOFF PASS"). Its function is release 1.2's:
STREAM_STATUS carries HIGH_WATER in bits 23:17 with the same read timing.

What stays as below: the die, core and outline, the reserved M7 tracks, the pins and their spans,
the supply straps (``make layout-facts`` on run 034's final database gives each of them as below),
the clock frequencies, the port budgets, the resets and the scan protocol. The LEF abstract is the
same as release 1.2's line for line (``make view-diff``). What differs:

- Timing views. Every port group's arcs differ from release 1.2's, since the cells under the ports
  were placed anew: by up to 175.2 ps on the slot_strobe and sync_n clock-to-output transition
  tables and up to 174.3 ps on the s_axil_awaddr constraint tables (``build/views/view_diff.txt``).
  A top timed with release 1.2's views must be timed again with release 1.3's.
- Worst functional slack: +17.7 ps for setup at SS (m_axis_tready to the output FIFO's fill) and
  +12.2 ps for hold at FF; scan_shift hold at FF +11.7 ps and at SS +25.0 ps. Hold stays above +10
  ps in both modes, so the 4 to 6 ps that flat timing at a top takes is left.
- Clock trees, from ``make clock-report`` on run 034's extracted layout (mean, largest insertion and
  skew, in ps):

  ===========  ======  ===================  ===================
  Clock        Sinks   SS                   FF
  ===========  ======  ===================  ===================
  core_clk     10,592  269.0, 292.7, 39.4   175.9, 194.2, 31.1
  ctrl_clk     98      274.6, 306.6, 35.6   170.3, 179.6, 12.2
  lane_clk_0   251     162.2, 177.0, 19.0   94.5, 98.1, 6.9
  lane_clk_1   251     162.8, 179.6, 22.6   95.7, 101.1, 9.8
  lane_clk_2   251     161.4, 176.6, 20.9   94.4, 98.5, 8.2
  lane_clk_3   251     159.7, 170.1, 15.3   93.4, 96.6, 6.9
  scan_clk     11,694  268.9, 312.8, 59.5   174.9, 194.2, 37.1
  ===========  ======  ===================  ===================

  The port registers lie within 12.6 ps (core_clk) and 3.6 ps (ctrl_clk) of their clock's mean at SS.
- Supply: the drop from the M9 pins is 1.25% on VDD (8.76 mV) and 1.05% on VSS (7.37 mV) at 106.9 mW
  (estimate, sign-off's IR check), as in release 1.2.
- Scan: eight chains of 1,459 flops each (11,672 with the spare flops), so a full load takes 1,459
  shift cycles (14.59 us); the scan-shift check passes on all eight.
- Spare cells: 90 islands of 1,350 cells (1.65% of the cell area, every row point within 13.1 um).
  Each island has two scan flops, two NAND2, two NOR2, two inverters, two OAI22, two AO22, one XNOR2
  and one BUFx2, and no AOI22: release 1.2's change used the only OAI22 of 14 islands and the only
  AO22 of 6, and no AOI22.

Release 1.2 is release 1.1's layout with HIGH_WATER added in metal alone, and the
outline, pins, supplies, clock trees, scan chains and spare islands are the same in both releases.
Every measured figure names its release and run. Most come from run 027 (commit 3f04de4, run record
"Run 027: release 1.2 hand-off"), in which ``make signoff`` built both releases from an empty build
and signed off both, and ``signoff run --release`` passed on both. Figures that name run 024 are
release 1.1's (run record "Release 1.1: make signoff from an empty build gives SIGNOFF PASS with hold
of +12.0 ps at FF and spare cells"), and those that name run 020 are release 1.0's, of parts that
neither later release changed. Figures marked as estimates rest on the kit memories, whose models are
typical only, with 10% derating for timing and an assumed power for the supply.

Outline and placement
---------------------

The die is 193.952 um east to west and 149.040 um north to south (28,907 um2, 1.3013:1), and the
core is 185.220 x 142.560 um with its lower-left corner at (4.320, 4.320), as ``make
eco1-layout-facts`` reads them from release 1.2's final database in run 027. Release 1.1's database
in that run gives the same, and the outline has not changed since run 012. The block uses M1 to M9.
The
signal pins lie in a 0.4 um strip along the die edge, and the supply pins are the M9 straps.

The block routes on M1 to M7 and leaves every third M7 track to the top. Its reserved tracks lie at
x = 0.016 + 0.192k um from its own west die edge, which is track 0, 3, 6 and so on of its M7 grid
(offset 0.016 um, pitch 0.064 um). The block has no shape of any net on these tracks, and its
abstract leaves them open for the top's fronthaul buses.

The top's track grids are taken to be the platform's, counted from the top's origin: M4 at y =
0.012 + 0.048i, M5 at x = 0.012 + 0.048i and M7 at x = 0.016 + 0.064i. With the instance's
lower-left corner at (X, Y) in the top, the grids line up as follows:

===========  ================================  ==========================================
Orientation  X                                 Y
===========  ================================  ==========================================
R0           a multiple of 0.192 um            a multiple of 0.048 um
MX           a multiple of 0.192 um            0.024 um minus the die height, modulo 0.048
                                               um (0.024 um for the die height of 149.040 um)
===========  ================================  ==========================================

In both, the reserved tracks land on the top's M7 tracks 0, 3, 6 and so on, counted from the top's
origin, and every signal pin lands on a track of its layer. A copy mirrored about the x axis (MX) is
therefore as good as an unmirrored one. It has its lane 0 at the south, the register bus on the
south edge and the clock, reset and test pins on the north edge.

MY and R180 mirror the block east to west, so its lanes face east. They can keep the reserved tracks
on the top's M7 grid (X + W = 0.032 um modulo 0.192 um, with W the die width), but the M5 pins then
land 8 nm off the top's M5 tracks, whatever the die width. The reason is that a mirrored grid
matches the top's only when X + W equals twice the grid's offset modulo its pitch, which is 0 modulo
0.016 um for M7 and 0.008 um modulo 0.016 um for M5. The detailed router does not reach pins off
its tracks (run 006), so MY and R180 are not used. MX needs nothing further inside the block,
because its cell rows already alternate between N and FS.

Pins
----

The pins are 0.024 um wide and 0.4 um deep, one every 0.192 um (four routing tracks), on M4 at the
west and east edges and on M5 at the north and south edges. Each bus starts with bit 0. The spans
are the pins' centres in block coordinates, read by ``make eco1-layout-facts`` from release 1.2's
final database in run 027 (the same in release 1.1's database, and unchanged since run 011).

=====  =====  ==================================================================  =========================
Edge   Layer  Pins in order                                                       Span (run 027)
=====  =====  ==================================================================  =========================
west   M4     lane_clk_0, lane_rst_n_0, lane_data_0[0] to [39], north to south    y 112.668 to 104.796
west   M4     the same for lane 1                                                 y 80.652 to 72.780
west   M4     sysref, sync_n                                                      y 60.828 and 60.636
west   M4     the same as lane 0 for lane 2                                       y 48.636 to 40.764
west   M4     the same as lane 0 for lane 3                                       y 16.668 to 8.796
east   M4     m_axis_tdata[0] to [31], m_axis_tuser[0] to [5], m_axis_tvalid,     y 102.828 to 95.148
              m_axis_tready, slot_strobe, north to south
north  M5     s_axil_awaddr, awvalid, awready, wdata, wstrb, wvalid, wready,      x 63.180 to 84.876
              bresp, bvalid, bready, araddr, arvalid, arready, rdata, rresp,
              rvalid, rready, west to east
south  M5     core_clk, ctrl_clk, core_rst_n, ctrl_rst_n, test_mode, scan_en,     x 72.012 to 76.044
              scan_in[0] to [7], scan_out[0] to [7], west to east
=====  =====  ==================================================================  =========================

Each lane's pins are centred on its elastic buffer, so the lane groups lie 32 um apart. The east pins
sit above the context RAM, the north pins over the channel between the history RAMs, and the south
pins at that channel's mouth.

Supplies
--------

VDD and VSS are ten M9 straps each, 1.6 um wide at a pitch of 19.2 um. The VSS straps are centred
at x = 8.32 + 19.2k um and the VDD straps at x = 11.92 + 19.2k um (k = 0 to 9), and they run over
the core height (y 4.311 to 146.889 um), as ``make eco1-layout-facts`` reads the supply pins of
release 1.2's database in run 027. The top connects its grid to these shapes. With both instances
at x positions that differ by a multiple of 19.2 um, one M9 mesh of that pitch meets the straps of
both.

The specification allows a static drop of 3% of the supply on each rail. The block's own drop, from
its M9 pins with ideal supplies there, is 1.25% on VDD (8.76 mV, at lane 3's elastic buffer) and
1.05% on VSS (7.37 mV, at lane 1's elastic buffer) in sign-off's IR check of release 1.2 in run 027
(estimate), the same as release 1.1's in that run. It was computed for 106.4 mW, the power at the
typical corner on the bench's workload, most of it the memories' power (83.9 mW of 106.4 mW: what
their Liberty gives and the assumed power of the sign-off configuration). The grid
over the register files, the M7 straps every 0.768 um and the M8 straps every 9.6 um brought it down
from 3.59% and 3.60% in run 011. The drop in the top's grid up to the M9 pins adds to the block's,
so the top has 1.75% of the supply on VDD and 1.95% on VSS for its own grid.

Clocks
------

===========  =============  ==========================================================================
Port         Frequency      What the SoC provides
===========  =============  ==========================================================================
core_clk     1062.5 MHz     from the SoC PLL
ctrl_clk     531.25 MHz     a synchronous divide-by-two of core_clk, its rising edges aligned at the
                            block's pins with every second rising edge of core_clk
lane_clk_N   25.6 MHz       the recovered clock of lane N, asynchronous to every other clock
===========  =============  ==========================================================================

Every path between core_clk and ctrl_clk is timed in one core period with no synchronizer, and the
block's timing takes the two rising edges as simultaneous at its pins. Any misalignment between the
pins comes off the slack of those paths, and the worst functional slack of the whole block is +13.0
ps for setup at SS and +12.0 ps for hold at FF in release 1.2 (run 027; release 1.1 +19.6 ps and
+12.0 ps, estimates). The block keeps hold at FF at +10 ps or more in both modes, because flat
timing at a top reads hold inside a block 4 to 6 ps worse than the block alone; the top should not
spend that margin. The lane clocks are asynchronous. Each lane clock must run whenever its lane is
out of reset. It may stop only while lane_rst_n_N is low, and it must run again before lane_rst_n_N
rises.

The trees were measured on release 1.2's extracted layout in run 027 by the project's clock report
(``make eco1-clock-report``), at the
slow corner (SS, 0.63 V, 100 C) and the fast corner (FF). Insertion is from the clock pin to the
active edge of a register, midway between its early and late arrival. The mean insertion is also the
point from which the port budgets below count.

===========  ======  ====================================  ====================================
Clock        Sinks   SS: mean, largest insertion, skew     FF: mean, largest insertion, skew
===========  ======  ====================================  ====================================
core_clk     10,515  275.0, 311.7, 58.5 ps                 181.1, 200.0, 34.0 ps
ctrl_clk     102     268.7, 300.6, 38.4 ps                 171.4, 185.3, 20.0 ps
lane_clk_0   251     159.6, 174.8, 17.9 ps                 93.2, 97.0, 6.1 ps
lane_clk_1   251     163.3, 180.4, 23.0 ps                 96.1, 101.9, 10.0 ps
lane_clk_2   251     160.7, 176.9, 22.2 ps                 94.1, 99.0, 8.9 ps
lane_clk_3   251     161.0, 171.5, 15.2 ps                 94.1, 97.7, 7.1 ps
scan_clk     11,621  274.4, 319.8, 66.5 ps                 179.8, 200.0, 42.0 ps
===========  ======  ====================================  ====================================

The specification's limits are 350 ps of insertion and 80 ps of skew on every clock, scan_clk in
scan shift included (measured in shift, through the clock muxes' test inputs). The ctrl_clk tree is
delayed at its root to arrive with core_clk's, and its mean lies 6.3 ps before core_clk's at SS and
9.7 ps before at FF; the paths between the two domains are timed with these arrivals and met. The
registers on the port paths lie within 20.8 ps (core_clk) and 6.4 ps (ctrl_clk) of their clock's
mean at SS, and within 14.4 ps and 6.0 ps at FF. Sign-off's clock check passes, with a clock slew of
28.0 ps at TT against its 60 ps limit. Each memory's clock pins have a buffer of their own beside
them, and the memories are clocked 8 to 26 ps after core_clk's mean at SS.

Port timing
-----------

Each port's budget counts from the mean arrival of its clock at the block's registers, as given
above, and not from the clock pin. For an input it is the latest time after that reference at which
the SoC may change the input. For an output it is the time that the SoC needs before the next edge.
The minimum delay is 0 on every port, and every port is timed with a BUFx4 driver and a 5 fF load.

=================================================================  ==========  =============================
Ports                                                              Clock       Budget outside the block
=================================================================  ==========  =============================
lane_data_N                                                        lane_clk_N  35% of the period, 13.672 ns
s_axil_* inputs and outputs                                        ctrl_clk    940 ps
sysref, m_axis_tready                                              core_clk    425 ps
sync_n, m_axis_tdata, m_axis_tuser, m_axis_tvalid, slot_strobe     core_clk    425 ps
scan_in, scan_out (scan shift only)                                scan_clk    3000 ps
=================================================================  ==========  =============================

Every output is driven by a register, except m_axis_tvalid, which is also gated by the synchronized
core reset and so falls at once when core_rst_n falls. In run 027 these budgets are met at every
corner in the functional mode by both releases' sign-off (estimates). The reset ports have no
clock. Each is bounded to 470 ps
from the pin to the first stage of its synchronizer.

Resets
------

Each reset is active low and may be asserted at any time, also without a clock. The block releases
it through a reset synchronizer of its own domain on the second rising edge of that domain's clock
after the port rises, so that clock must run at the release. The domains may be reset in any order
and each one alone, as the specification's section "Resets of one domain" states.

============  ==========  ==========================================================================
Port          Domain      What the SoC must do
============  ==========  ==========================================================================
core_rst_n    core_clk    make the stream consumer accept m_axis_tvalid falling without a transfer,
                          because it falls with the reset itself and the samples in the output FIFO
                          are lost
ctrl_rst_n    ctrl_clk    use it as the AXI4-Lite master's interface reset, because a ctrl reset
                          discards the access in flight without a response
lane_rst_n_N  lane_clk_N  assert it whenever the PHY of lane N loses lock, because the block sees a
                          stopped lane clock only through this reset
============  ==========  ==========================================================================

After core_rst_n or any lane reset the link restarts and needs a new SYSREF edge. The hop table, the
corrections and SLOT_LENGTH are cleared by a core reset and must be written again before the first
slot boundary after the release.

SYSREF and SYNC~
----------------

sysref is a synchronous input on core_clk with the budget above. Its rising edge is found from two
samples, so it must stay low for at least one core cycle and then high for at least one. The block
accepts either of two kinds of SYSREF:

* A periodic SYSREF whose period is a whole number of multiframes (625 ns, 664.0625 cycles each), so
  that every edge falls within one cycle of the multiframe grid that the captured edge started.
* One pulse for each link restart, issued after LINK_STATUS bit 4 (WAIT_SYSREF) has risen.

Edges that arrive before the link is armed with every lane in code-group synchronization are
ignored. Once a start has captured an edge, later edges restart nothing, and an edge more than one
cycle off the grid sets SYSREF_PHASE. Count 0 of a start is the core_clk edge at which the block
first samples the captured edge high.

sync_n is low while the lanes must send code-group synchronization and rises at count
floor(N x 10625/16) + OFFSET + 1, which is 997 with the default SYNC_POINT (N = 1, OFFSET = 332) and
lies in the middle of a multiframe. With the transmitter's multiframe boundaries at the block's
boundaries plus b cycles, and d cycles from the sync_n register to the transmitter's decision on
SYNC~, the transmitter starts its ILAS at boundary N + 1 provided that

.. math::

   d - 331 \le b \le d + 332

The first character of the ILAS (/R/) must then reach every lane's lane_data_N port between 197
cycles before and 839 cycles after the block's boundary N + 1 (count 1328 by default), a window of
1036 cycles that holds a lane skew of up to one multiframe. The specification's section "Release
count" derives these bounds and the RELEASE_COUNT for another SYNC~ point or transmitter latency.

A restart may come at any point of a start, also while an ILAS is on its way to the lanes. The link
arms 1536 cycles after it, by which time every word sent before the transmitter saw SYNC~ low has
reached the lanes, provided that the transmitter acts on SYNC~ low within the same d cycles as on its
rise. One SYSREF pulse after WAIT_SYSREF then starts the link.

Gray pointer buses
------------------

Each elastic buffer passes its write pointer from lane_clk_N to core_clk and its read pointer back in
Gray code, six bits each. The specification bounds the delay from the launching register's clock pin
to the first synchronizer stage to 470 ps and its spread across the bits to 120 ps. ``make gray-bus``
measured them on release 1.6's routed layout with the flow's extracted parasitics and 5% OCV, in run
045 (commit bf10b2a). Worst is the latest bit, spread is the latest late arrival less the earliest
early arrival, in ps. The check judges the slow corner.

======================  ========================  ======================  ======================  ========================
Bus                     Clocks                    SS: worst, spread       FF: worst, spread       Result at SS
======================  ========================  ======================  ======================  ========================
lane 0 read pointer     core_clk to lane_clk_0    97.0, 24.3              49.5, 12.1              PASS
lane 0 write pointer    lane_clk_0 to core_clk    110.4, 39.1             57.3, 20.3              PASS
lane 1 read pointer     core_clk to lane_clk_1    101.3, 28.4             51.3, 13.9              PASS
lane 1 write pointer    lane_clk_1 to core_clk    112.3, 40.5             57.5, 20.3              PASS
lane 2 read pointer     core_clk to lane_clk_2    100.7, 26.5             51.1, 13.0              PASS
lane 2 write pointer    lane_clk_2 to core_clk    114.1, 42.3             58.7, 21.6              PASS
lane 3 read pointer     core_clk to lane_clk_3    118.3, 30.3             58.9, 13.1              PASS
lane 3 write pointer    lane_clk_3 to core_clk    110.0, 38.0             56.9, 19.6              PASS
======================  ========================  ======================  ======================  ========================

Every bus passes. In run 014 the write pointers of lanes 2 and 3 spread over 132.0 and 137.9 ps,
because the scan-shift hold repair had put HB4 delay cells on their bits. A first stage loads its scan
input in shift, so the shift constraints waive hold to the first stages' D pins, and the scan-shift
check proves on the netlist that each of them takes its scan enable from scan_en.

Link restarts
-------------

The testbench's restart run releases the link eight times, four times on a periodic SYSREF and four
times on a one-shot pulse, each time with new lane clock phases and lane skews. The table below is
from that run on the RTL (``make function``, then ``make restart-table``). Every restart releases at
the same count and lands its first sample at the same count, so the spread is 0 cycles. Sign-off's
gate simulation runs the same bench on the synthesized and on run 020's final netlist, from three
random starts and from all ones; scripts/restart_table.py gives the same table, row for row, from
each of the final netlist's four restart runs and from the synthesized netlist's first.

.. include:: parts/restart_table.rst

Output stream
-------------

The block never waits for the equalizer. It produces 34.667 Msps on average (one sample every 30.65
core cycles) in bursts of up to 64 samples, one burst for each antenna's window every 1328 cycles.
The consumer must accept at least one sample every 20 core cycles on average over any 1328 cycles in
which m_axis_tvalid is high, and then the 64-entry output FIFO never overflows. A sample that finds
the FIFO full is dropped and counted in STREAM_STATUS. Software must write the hop table and the
corrections for a slot boundary before that boundary's slot_strobe, because a later write is held
off until the swaps end and applies one slot later.

Scan
----

In functional use test_mode and scan_en must be held at 0. The block has one test mode, scan shift,
and no capture mode is constrained or timed.

For scan shift the tester holds test_mode and scan_en at 1 for the whole shift and drives core_clk
at 100 MHz. The clock muxes then put core_clk on the ctrl and lane trees, so the ctrl_clk and
lane_clk_N pins are ignored, and every clock gate is open. The reset synchronizers pass their ports
straight through in test mode, so core_rst_n, ctrl_rst_n and lane_rst_n_N are held high during
shift. The other inputs may take any value. scan_in is sampled and scan_out is launched on core_clk
with 3000 ps budgets, counted like the functional ones.

Release 1.2 has eight chains, scan_in[k] to scan_out[k], of 1,449 or 1,450 flops (the spare flops
included, the used ones too), as release 1.1 has, so a full load takes 1,450 shift cycles (14.50
us). Each chain starts and ends on core_clk registers, and a
lockup latch joins it wherever it passes into or out of the ctrl or lane domain. ASAP7's scan flop
has only an inverted output, so every flop's scan input takes the inverted value of the flop before
it, and a pattern arrives at scan_out inverted once for each flop it passed. The project's scan-shift
simulation shifts random, all-0 and all-1 patterns through all eight chains at 100 MHz on release
1.2's final netlist in run 027 (``make eco1-scan-shift``). The timing of shift is met at every corner
in release 1.2's sign-off in run 027 (hold +25.1 ps at SS and +12.0 ps at FF). scan_clk reaches the
ctrl and lane trees through repeater feeds to the clock muxes' test inputs,
balanced to core_clk's tree in shift, and the resets are held deasserted during shift as above.

Spare cells
-----------

The layout holds islands of spare cells for changes made in metal alone after tape-out. Each island
has two scan flops (SDFHx1), two NAND2, two NOR2, two inverters, one each of AOI22, OAI22, AO22, XNOR2
and a BUFx2, all LVT, and a tie-low cell. The mix serves the changes that a block like this one is
likely to need: a small status register or counter in the core or ctrl domain (the flops, with
NAND/NOR/XNOR for an increment or a compare), a field added to a register read path (AO22 and AOI22
as a 2-input mux, OAI22 for the inverse), and a buffer for a long new connection. Instances are named
spare_NN_TYPE_K, and island NN's tie net is spare_NN_low.

Placement puts an island at the centre of each cell of an equal grid over the core, no cell wider or
taller than 20 um, then four more around the centre of each of the register bank, the output stream
and the engines (6 um from it), where changes to registers and the stream are most likely, and then
one more at a time at the row point farthest from every island until none is farther than 15 um.
In release 1.1's layout (run 027, as in run 024) this gives 90 islands of 1,260 cells, 169.3 um2 or
1.57% of the standard-cell area, with every row point within 12.9 um of an island
(``runs/spares.png``).

The gates are dont_touch, with every input on the island's tie net and the output open, so no repair
uses or removes them. The spare flops are on the clock trees and the scan chains. Each takes the
clock net of the nearest core_clk or ctrl_clk register and scan_en, with D on the tie net, so the tree
builder balances it with the other sinks of its leaf, and the scan stage stitches it into a chain.
The reason: a spare flop used later needs a clock that is already balanced, and a flop left off the
tree would need a new clock wire in metal, unbalanced against its neighbours; on a chain, the flop and
its wiring are tested by every shift pattern. To use one, connect D (and, for a gate, its inputs)
to the new logic in metal; the flop stays on its chain and its clock. The scan-shift check flushes
patterns through the chains with the spare flops in them, and sign-off's structure, equivalence and
crossing checks pass with them present and need no entry for them (run 024). ``make spare-cells``
checks the islands on the latest layout database (count, mix, ties, dont_touch, flops on a clock,
scan_en and a chain, reach) and fails on a copy with a spare removed and spares rewired.

Release 1.2 uses 63 of the 1,260 spares for HIGH_WATER in STREAM_STATUS (``eco/high_water.tcl``, run
026, the same 63 in run 027):
seven islands around the output FIFO's fill register hold the mark's registers, its compare stages and
its selects, one island next to the clear register buffers the clear, and seven islands around the
register bridge's response register hold the read path. By type: 7 SDFHx1, 11 NAND2, 7 NOR2, 10
inverters, 6 AO22, 14 OAI22 and 8 buffers, all of them LVT; no AOI22 or XNOR2 was needed. The
islands' other spares stay tied, and ``make eco1-spare-cells`` checks the used ones as connected
(``runs/eco_spares.png`` shows them in black). The mark's registers stay on their clock leaves and
scan chains, so every chain keeps its length and its shift test, and the new logic's flops are
scanned like any other.

Hand-off views
--------------

Each release has its own views, built from its own final database, and a top takes the set of the
release whose GDS it places. The MANIFEST.txt of each folder names the release and gives each file's
origin and checksum.

=======  ====================  ======================  ==========================================
Release  Folder                Built from              Make target
=======  ====================  ======================  ==========================================
1.1      ``build/views``       ``build/final``         ``make views``
1.2      ``build/eco1/views``  ``build/eco1/final``    ``make eco1-views`` (views, LEF check and
                                                       compare of release 1.2, with failing cases)
=======  ====================  ======================  ==========================================

The GDS, netlist, SPEF and constraints are copies of what the release's sign-off checked. The
timing views are generated from the same database and SPEF, and ``make liberty-compare`` compares
them with the block's own timing (run record "Timing views against the block's own timing"). The
figures below are run 027's, in which both sets were built on one build and checked.

====================================  ==================================================  =================================================
View                                  Content                                             Checked
====================================  ==================================================  =================================================
julgoldite_ddc.gds                    the final GDS, streamed from the final DEF with     each release's sign-off in run 027: routing 0
                                      the kit's cell layouts. The memories are empty      violations, 0 shorts, 0 open nets; DRC 0 markers
                                      cells, because the kit has no layout for them.      in the 60 of 300 windows that the deck ran on;
                                                                                          LVS (the GDS's metal traced to the cells' pins,
                                                                                          no device extraction in the kit) 0 shorts, 0
                                                                                          opens. No wire lies on a reserved M7 track.
julgoldite_ddc.lef                    the abstract. M1 to M8 are obstructed over the      ``make check-lef`` on each release in run 027:
                                      die except at the signal pins, M7 stays open on     1,011 reserved M7 tracks, none closed, 347 signal
                                      every reserved track, and M9 holds only the         pins on their edges and layers, 2 supply pins; it
                                      supply pins.                                        fails on each of three damaged copies.
julgoldite_ddc_MODE_CORNER_SIDE.lib   timing views, early and late (SIDE), for func and   ``make liberty-compare`` on each release in run
                                      scan_shift at SS and FF, generated from the final   027: every compared arc within 0.005 ps of that
                                      database and SPEF with the block's OCV. Arcs        release's own timing with OCV; it fails on four
                                      through the memories are estimates.                 bad cases.
julgoldite_ddc.v                      the final netlist with the scan chains, fill and    every bench run passes on the synthesized and the
                                      tap cells                                           final netlists, which are equivalent to the RTL
                                                                                          with scan_en at 0 and the scan outputs left out
                                                                                          (each release's sign-off, run 027).
julgoldite_ddc_CORNER.spef            the extracted parasitics, one file for SS and one   every loaded net has parasitics at SS, TT and FF.
                                      for FF. ASAP7 has one set of extraction rules, so
                                      both are the same.
julgoldite_ddc_MODE.sdc               the constraints of the mode (constraints/MODE.sdc)  the sign-off command's sdc, constrained and
                                      without the board's drive and load, the derates     exceptions checks pass on the constraints, with 14
                                      and the reference to the block's own registers.     exceptions over 232 endpoints. Both releases have
                                      The port budgets count from the clock pin.          the same constraints.
====================================  ==================================================  =================================================

Differences between the releases' views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LEF abstracts of both releases are the same, line for line: the ECO's wires lie under the
obstructions, no reserved M7 track is closed, and no pin moved. The GDS, netlist and SPEF differ by
the ECO's connections. ``make eco1-view-diff`` compares every table of every arc, and every pin
capacitance, of release 1.2's timing views with release 1.1's (``build/eco1/views/view_diff.txt``).
In run 027 the arcs that changed by 0.5 ps or more are these, the same in the early and late view:

=========================  ==========  ======================  ======================  ==================
Arc                        Clock       func at SS (ps)         func at FF (ps)         scan_shift at SS
=========================  ==========  ======================  ======================  ==================
m_axis_tready setup        core_clk    +4.63 fall, +1.43 rise  +1.77 fall, +1.77 rise  as func
m_axis_tready hold         core_clk    +0.51 fall, +0.52 rise  under 0.5               as func
s_axil_araddr[11] hold     ctrl_clk    -0.60 fall, -0.69 rise  under 0.5               -0.63, -0.71
s_axil_awaddr[11] hold     ctrl_clk    -0.60 fall, -0.69 rise  under 0.5               -0.63, -0.71
s_axil_wdata[23] setup     ctrl_clk    +0.51 fall, +0.56 rise  under 0.5               +0.53, +0.58
=========================  ==========  ======================  ======================  ==================

m_axis_tready's setup grows with the slower slew on the FIFO's fill logic, whose fill[0] net the ECO
loads with two spare inputs (run record 026). The address and write-data arcs move with the new
STREAM_STATUS decode and the rerouted read-path nets. The STREAM_STATUS read path itself ends at the
register bridge's response register inside the block, so s_axil_rdata's clock-to-output arcs change
by 0.11 ps at most. Every other table differs by less than 0.5 ps, and m_axis_tvalid's pin
capacitance grows by 0.0017 fF. A top that was timed with release 1.1's views keeps at least the
slack that it had less these differences.

Timing views
~~~~~~~~~~~~

Each mode and corner has two Liberty views of the block, an early and a late one. They have the same
pins, pin capacitance and checks, and differ in their clock-to-output arcs. The top times one mode
and corner at a time and reads both, the early view for the early (hold) analysis and the late view
for the late (setup) analysis:

.. code-block:: tcl

   read_liberty -min julgoldite_ddc_func_ss_early.lib
   read_liberty -max julgoldite_ddc_func_ss_late.lib

With both corners in one session, each pair is read for its corner:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss -min julgoldite_ddc_func_ss_early.lib
   read_liberty -corner ss -max julgoldite_ddc_func_ss_late.lib
   read_liberty -corner ff -min julgoldite_ddc_func_ff_early.lib
   read_liberty -corner ff -max julgoldite_ddc_func_ff_late.lib

OpenSTA then takes the earliest clock-to-output and the hold checks from the early view, and the
latest clock-to-output and the setup checks from the late view. A top that reads one view for both analyses, or the late
view alone, times hold behind the block's outputs from the latest path, which in release 1.0's views
read m_axis_tvalid up to 100 ps too late.

=========================  =======================================  =======================================
Arc                        Early view                               Late view
=========================  =======================================  =======================================
clock to output            earliest path, early derate              latest path, late derate
setup at an input          latest data less earliest clock, plus    the same
                           the register's setup time, worst over
                           the registers that capture the input
hold at an input           latest clock less earliest data, plus    the same
                           the register's hold time, worst over
                           those registers
clock tree path            earliest register, early derate (min),   the same
                           latest register, late derate (max)
=========================  =======================================  =======================================

Every arc carries the block's own OCV, which is the sign-off's: 5% early and late on cells and wires,
and 10% on the memory cells. The top keeps its own derates on its own cells and wires, those to and
from the block's pins included, and must not derate the block's arcs or checks again:

.. code-block:: tcl

   set_timing_derate -cell_delay -cell_check -early 1.0 [get_cells $block_instances]
   set_timing_derate -cell_delay -cell_check -late 1.0 [get_cells $block_instances]

An instance derate takes precedence over the top's global one. Without it, the top's 5% would be
applied a second time to the clock-to-output arcs.

Each arc counts from the clock at the block's pin. The checks assume data with zero slew at the pin,
because the views are written without the board's driving cell. A clock-to-output table is indexed by
the whole load on the pin, its own capacitance included, and is exact with 5 fF beyond the pin, the
sign-off's load. Away from it the table follows the output's driving cell. The reset ports have a
setup arc only, their recovery at the synchronizer's flops, and no hold arc. test_mode, bit 0 of
s_axil_bresp and bit 0 of s_axil_rresp have no arcs, nor has scan_en in the functional views. In scan
shift the resets have none either, since case analysis holds them.

The registers of m_axis_tdata, m_axis_tuser, scan_in[5] to scan_in[7], scan_out[0] and scan_out[7]
sit behind clock gates. OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1 by
a constant, so the scan-shift views are written with scan_en held at its other loads (the scan flops'
SE pins), found through its buffers, and not at the port. The gates' SE pins stay free, the clock
passes CLK to GCLK, and those ports get their arcs to scan_clk in the scan-shift views. The same
constraints time the block for ``make liberty-compare``. The constraints of the flow and of the
sign-off are not changed.

The free SE pins give scan_en a setup and a hold arc to core_clk in the scan-shift views, the clock
gating check of the gates. It is the gates' real requirement on a change of scan_en. In shift the top
holds scan_en at 1, which disables the arc.

``make liberty-compare`` reads the views in this way, with the top's derates of 5% and the instance
derate of 1.0, against the block's own timing with OCV on the final database and SPEF. In run 027,
every compared arc of both modes at SS and FF lay within 0.005 ps of the block's (one bit of each
bus, every port group), in release 1.1's views against release 1.1's layout and in release 1.2's
against release 1.2's. Timing at the top is an estimate wherever a path passes through a kit
memory.
