Scan chains and clock trees on the run 003 placement
====================================================

`make cts` on the placement of run 003 (commit b692093 for the RTL and the stages up to placement,
bb60f10 for the scan and clock tree stages), at ten threads.

Scan
----

Eight chains of 1,427 or 1,428 flops were stitched by location, each traced back from scan_out to
scan_in. Chains 0 to 3 pass from core_clk into lane N and back, chain 4 into ctrl_clk and back, and
each change of domain has a DLLx1 lockup latch (ten in all). Chains 5 to 7 stay on core_clk.

Clock trees
-----------

The tree builder inserted 1,552 buffers (677 BUFx12, 940 BUFx24 with the root buffers) over 187
roots, most of them the outputs of the RTL's clock gates. Arrivals at the registers, as
scripts/clock_report.tcl measures them, before timing repair:

=========  ======  =====  ========  =======  ========  =============================================
Clock      Corner  Sinks  Mean ps   Max ps   Skew ps   Port registers from the mean, ps (largest)
=========  ======  =====  ========  =======  ========  =============================================
core_clk   slow    10343  368.3     428.3    101.8     east +0, south +3, west +6 (largest 22.5)
core_clk   fast    10343  227.8     255.9    51.8      east -0, south +2, west +3 (largest 17.8)
ctrl_clk   slow    94     377.8     423.5    51.3      north -1 (largest 5.7)
ctrl_clk   fast    94     232.2     244.2    15.9      north -0 (largest 4.0)
lane_clk   slow    251    181-184   198-202  21-25     west within 5 (largest 11-15)
=========  ======  =====  ========  =======  ========  =============================================

The port registers of every clock lie within 30 ps of their mean at both corners. core_clk misses
the specification's insertion delay (428 ps against 350) and its skew (102 ps against 80) at the
slow corner, and ctrl_clk's insertion follows it, because its root was delayed to core_clk's mean
arrival. The tree builder gives each of the RTL's 178 clock gates a branch of its own, three levels
deep, and then delays the ungated registers by about 80 ps to match; the macro clock pins arrive
20 to 49 ps after the mean. Fewer, larger clock-gate groups or a built trunk are the next things to
try; settings alone (clustering, buffer distance, larger gates) did not bring the maximum under
350 ps without pushing skew past 80 ps on the run 002 placement.

Timing after repair
-------------------

With the tree built the constraints were read again, so port delays count from the mean clock
arrival, and setup at the slow corner and hold at the fast corner (10 ps margin) were repaired.

=================  ====================
Figure             Value
=================  ====================
setup WNS, slow    +0.7 ps, TNS 0
hold WNS, fast     +6.5 ps, TNS 0
design area        16,467 um2, 62%
=================  ====================

Hold repair found 7,278 endpoints under the margin and inserted 11,086 hold buffers (+5.2% of
area). On the run 002 placement 5,815 of the 7,225 such endpoints were scan inputs (SI pins); this
run's split was not counted. A chain order that follows the clock leaves should remove most of them.
These figures use placement parasitics.
