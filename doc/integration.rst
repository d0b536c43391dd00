Julgoldite-DDC integration notes
================================

The SoC holds two instances of julgoldite_ddc, one for each antenna pair. These notes state what the
SoC must provide to an instance and what it may rely on. The ports and registers are specified in the
interface document.

Clocks
------

===========  =============  ============================================================================
Port         Frequency      Requirement
===========  =============  ============================================================================
core_clk     1062.5 MHz     from the SoC PLL
ctrl_clk     531.25 MHz     a synchronous divide-by-two of core_clk, with its rising edges aligned to
                            every second rising edge of core_clk at the block's pins
lane_clk_N   25.6 MHz       the recovered clock of lane N, asynchronous to every other clock
===========  =============  ============================================================================

Every path between core_clk and ctrl_clk is timed in one core period without synchronizers, so the
alignment of their rising edges at the pins is part of the block's timing. Each lane clock must keep
its frequency whenever its lane is out of reset. It may stop only while lane_rst_n_N is low, and it
must run again before lane_rst_n_N rises. The block's clock trees aim at 350 ps of insertion delay on
every clock and 80 ps of skew within a domain. They are not built yet.

Resets
------

Each of core_rst_n, ctrl_rst_n and lane_rst_n_0 to lane_rst_n_3 is active low and may be asserted at
any time without a clock. The block releases each one through its own reset synchronizer on the
second rising edge of the domain's clock after the port rises, so that clock must run at the release.
The domains may be reset in any order and each one alone. The specification's section "Resets of one
domain" states what each does, and the interface's section "Requests that meet" gives the outcome for
register accesses.

The SoC must assert lane_rst_n_N whenever the PHY of lane N loses lock, because the block sees a
stopped lane clock only through that reset. The AXI4-Lite master must use ctrl_rst_n as its interface
reset, because a ctrl reset discards the access in flight without a response.

SYSREF and SYNC~
----------------

sysref is sampled on core_clk as a synchronous input, and its rising edge is found from two samples,
so it must stay low for at least one core cycle and then high for at least one. The block accepts
either of two kinds of SYSREF:

* A periodic SYSREF whose period is a whole number of multiframes (664.0625 cycles each), so that
  every edge falls within one cycle of the multiframe grid that the captured edge started.
* One pulse for each link restart, issued after LINK_STATUS bit 4 (WAIT_SYSREF) has risen.

Edges that arrive before the link is armed with every lane in code-group synchronization are
ignored. Once a start has captured an edge, later edges restart nothing, and an edge more than one
cycle off the grid sets SYSREF_PHASE. Count 0 of a start is the core_clk edge at which the block's
sysref register first samples the captured edge high.

sync_n is low while the lanes must send code-group synchronization and rises at count
floor(N x 10625/16) + OFFSET + 1, 997 with the default SYNC_POINT (N = 1, OFFSET = 332), which lies
in the middle of a multiframe. With the transmitter's multiframe boundaries at the block's boundaries
plus b cycles, and d cycles from the sync_n register to the transmitter's decision on SYNC~, the
transmitter starts its ILAS at boundary N + 1 provided that

.. math::

   d - 331 \le b \le d + 332

The first character of the ILAS (/R/) must then reach every lane's lane_data_N port between 197
cycles before and 839 cycles after the block's boundary N + 1 (count 1328 by default), a window of
1036 cycles that holds a lane skew of up to one multiframe. The link's section "Release count" in the
specification derives these bounds and the RELEASE_COUNT for another SYNC~ point or transmitter
latency.

Port timing
-----------

The block is constrained with the budgets below, each counted from the clock edge at the block's pin.
For an input, the budget is the latest time after the edge at which the SoC may change it. For an
output, it is the time that the SoC needs before the next edge. The minimum delay is 0 on every port.

=================================================================  ==========  ===============================
Ports                                                              Clock       Budget outside the block
=================================================================  ==========  ===============================
lane_data_N                                                        lane_clk_N  35% of the lane period, 13.672 ns
s_axil_* inputs and outputs                                        ctrl_clk    940 ps
sysref, m_axis_tready                                              core_clk    425 ps
sync_n, m_axis_tdata, m_axis_tuser, m_axis_tvalid, slot_strobe     core_clk    425 ps
scan_in, scan_out in scan_shift                                    scan_clk    3000 ps
=================================================================  ==========  ===============================

The clock tree, which is planned, is to place the core_clk registers on the west and east port
paths, and the ctrl_clk registers on the north edge, within 30 ps of their mean clock arrival at the
slow and fast corners. Every output is driven by a register, except m_axis_tvalid, which is
also gated by the synchronized core reset and so falls at once when core_rst_n falls.

Equalizer and software
----------------------

The equalizer must accept the output stream at the minimum rate that the interface's section
"Output stream" gives. The block never waits for it. A sample that finds the output FIFO full is
dropped and counted in STREAM_STATUS. Software must write the hop table and corrections for a
slot boundary before that boundary's slot_strobe, because writes that arrive later are held off until
the swaps end and apply one slot later.

Scan
----

In functional use test_mode and scan_en must be held at 0. For scan shift both are 1, the tester
drives core_clk at 100 MHz, and clock muxes put core_clk on the ctrl and lane clock trees, so the
ctrl_clk and lane_clk_N pins are unused. The reset synchronizers then pass the reset ports straight
through, so the tester drives the resets directly. Every clock gate takes scan_en as its test enable,
so every gated register shifts. The eight chains run from scan_in[7:0] to scan_out[7:0].

The chains are planned, not built. The placement stage replaces every flip-flop with its scan
equivalent with SE on scan_en, but the chains are not yet stitched and scan_out is tied low. A chain
is to stay on one clock tree or take a lockup latch where it changes tree, and none is to end on the
first stage of a synchronizer.

Physical
--------

The outline is a rectangle, 1.3 times as wide east to west as it is high, with a core sized from the
synthesized cells and the ten macros at 53% utilization (about 166 um by 128 um as planned) and a band
of 4.32 um around it for the pins. The pins are placed on these edges:

=====  ====================================================================================  =====
Edge   Pins                                                                                  Layer
=====  ====================================================================================  =====
west   each lane's clock, reset and data, in PHY order with lane 0 to the north, with        M4
       sysref and sync_n between lanes 1 and 2
east   m_axis_tdata, m_axis_tuser, m_axis_tvalid, m_axis_tready and slot_strobe              M4
north  the AXI4-Lite port                                                                    M5
south  core_clk, ctrl_clk, core_rst_n, ctrl_rst_n, test_mode, scan_en, scan_in, scan_out     M5
=====  ====================================================================================  =====

The block routes on M1 to M7. Every third M7 track, at x = 0.016 + 0.192k um from the die's west
edge, belongs to the top for the fronthaul buses that cross the block. The block places no signal,
clock or supply shape on these tracks, and its abstract leaves them open.

M8 and M9 carry the block's power grid. The vertical M9 straps, 1.6 um wide at a pitch of 19.2 um,
are the block's VDD and VSS pins, to which the top connects its grid. The block's static IR drop is
held to 3% of the supply on each rail from these pins, with 9 mW for each 256x128 and 64x256 RAM,
5 mW for each 128x64 and 256x34 RAM and 1.5 mW for each 32x46 buffer. The drop in the top's grid up
to the M9 pins adds to it, so the two together must stay within the SoC's limit.
