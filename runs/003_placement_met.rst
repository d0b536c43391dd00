Placement meets the clock after the mapping change
==================================================

Two RTL rounds and one synthesis setting took placed setup slack at the slow corner from -89.5 ps to
+63.1 ps. Every figure is from `make ci-flow` on the commit named, with FE_ENGINES = 1, 5% OCV, the
specification's uncertainty and placement parasitics, before any repair.

===========================  =======  ============  ======  ========  ===============
Change                       Commit   Instances     WNS ps  TNS ps    Design area um2
===========================  =======  ============  ======  ========  ===============
first placement (run 002)    e9dbc52  58,230        -89.5   -5,561    14,946
filter bank carries blocked  7b80b45  not kept      -54.3   not kept  not kept
frontend paths shortened     4126d26  about 58,000  -63.6   -2,010    not kept
ABC area script              b692093  63,631        +63.1   0         14,864
===========================  =======  ============  ======  ========  ===============

The second row was measured on a checkout that held the filter bank change and an earlier state of
the frontend change, so it is only a step on the way.

The RTL rounds blocked the carries of the butterfly's products, its halved sum and the MAC
accumulator into eight- and nine-bit pieces with registered carries, and moved the Farrow's sum of
w3, w2 and w1, the AGC's partial products, the loop's magnitude and the slot unit's distance into
earlier or extra stages, all without a change of latency at any boundary. After them the failing
paths still ended in ripple chains of 12 to 24 majority cells. ORFS's speed script for ABC maps the
flat design against its one slowest path (ABC reported 1226.55 ps for this design) and then gives
back area on every other path up to that delay, so a faster adder anywhere is undone; a delay
target below the reachable one is ignored. The area script keeps each path to the clock target.

With ABC_AREA = 1 the same RTL maps to 63,631 instances (5,620 more) and 13,791 um2 of chip area
(about 1% more), SLVT is 15.1% of cells, and placement leaves

::

  u_frontend.u_stream_out.fill[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  879.27  816.18   63.10 (MET)
  u_regs.u_axil_slave.s_axil_rdata[20]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1801.68 1626.58  175.09 (MET)

The worst Gray pointer path takes 110 ps of its 470 ps bound. Hold at the fast corner is -12.0 ps
with ideal clocks, which the tree and its repair are to close. The core is 185.22 x 142.29 um at
53.1%; the early sign-off run passed lock, placement (taps), exceptions, constrained and sdc, and the
floorplan check passed and failed on both of its bad inputs.

FE_ENGINES stays 1: with the area script every count rises by about the same share, and one engine
is still nearest the estimate of 51,000 instances.
