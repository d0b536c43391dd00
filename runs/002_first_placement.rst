First placement at the target clock
===================================

The RTL of commit e9dbc52 with FE_ENGINES = 1 was taken through synthesis, floorplan, power grid and
timing-driven global placement (`make ci-flow`), and timed at the slow corner with 5% OCV, the setup
uncertainty of the specification and placement parasitics, before any repair. Hold is at the fast
corner with ideal clocks.

=================  ================================================
Figure             Value
=================  ================================================
instances          58,230 after synthesis, 59,377 placed with taps
core               184.41 x 141.75 um, 53.1% at the start
design area        14,946 um2, 57% after placement
setup WNS          -89.5 ps
setup TNS          -5,561 ps
failing endpoints  144
hold WNS           -12.0 ps (ideal clocks)
=================  ================================================

The placement report lists the worst endpoints as

::

  u_frontend.g_engine[0].u_engine.u_farrow.w2_real[18]$_DFF_P_/D  876.16  965.65  -89.49 (VIOLATED)

Grouped by the register that ends them, the violations fall into a few places, all in the datapath:

==========================================================  =========  =========
Register group                                              Worst ps   Endpoints
==========================================================  =========  =========
frontend Farrow sums w1, w2, w3 and partial products        -89.5      68
frontend slot unit, remaining distance                      -48.7      11
filter bank butterfly products                              -45.9      16
filter bank MAC accumulators                                -41.5      9
frontend Farrow high product, ring value                    -32.1      5
frontend loop cross products                                -27.6      12
frontend CORDIC stages                                      -23.6      14
frontend AGC partial products                               -19.4      2
filter bank bin read data                                   -18.2      2
==========================================================  =========  =========

The Farrow sums take 28 logic levels in one cycle: a multiplexer ahead of the shared adders, added when
the sums of I and Q were folded onto one set of adders to save area, sits in front of a 20-bit
carry chain. The slot unit's remaining distance subtracts and compares in one cycle. The butterfly and
MAC paths are the carry-save product's final addition and the accumulate.

Every crossing met its 470 ps bound (the worst, SYNC~ into lane 3, with 212 ps to spare), ctrl_clk
had 295 ps of slack and the lane clocks about 24 ns. The early sign-off run on this placement passed
lock, placement (taps), exceptions, constrained and sdc, and the floorplan check passed and failed on
both of its bad inputs.

The fix is in the RTL: another register stage or a restructured sum in each of these groups, with the
engine's 12-cycle step and the bin read latency unchanged.
