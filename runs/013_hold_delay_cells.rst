Hold repair with the HB delay cells
===================================

Detailed routing of run 012 left its violations where the cells are densest. Binning the cells of
run 012's global-route database in 20 x 15 um windows against the rows in each window showed up to
81 to 97% of the row area taken in three places, against 63% over the core: the 20 um channel
between the two history memories (x 60 to 80 um, y 45 to 75 um), the west edge of the context
memory (x 140 to 160 um, y 0 to 45 um) and the FFT and MAC logic in the north (x 60 to 100 um, y 120
to 150 um, and x 140 to 180 um, y 75 to 105 um). Run 011's router placed most of its 16,550 first
iteration violations in the same windows.

The first two are hold repair. Run 012 inserted 5,081 hold buffers, every one a BUFx2, and 737 of
them drive a memory's input pin directly: the kit memories ask for about 50 ps of hold at every
corner, which takes four or five BUFx2 an input, and the memories' pins all lie on one edge. The
window by the history channel alone held 444 hold buffers. The platform's pattern ``*xp*`` bars the
HB delay cells, which give several times a BUFx2's delay for their area. Run 013 frees
HB1xp67 to HB4xp67 for the repair stages (clock tree, shift session, global route and ECO) and
otherwise repeats run 012 from its scan database, at three threads.

==============================  ==============================  ==============================
Figure                          Run 012                         Run 013
==============================  ==============================  ==============================
hold buffers after the tree     4,828 (BUFx2)                   2,659 (HB4xp67)
hold buffers at global route    5,081                           2,807
cell area after the tree        16,681 um2                      16,599 um2
shift repair                    102 buffers                     47 cells
tree stage, func                setup +0.2 ps, hold +8.2 ps     setup -0.7 ps, hold +9.6 ps
global route, before repair     setup -28.5 ps, hold -0.3 ps    setup -27.1 ps, hold +0.5 ps
global route, after repair      setup +3.9 ps, hold +10.0 ps    setup -0.2 ps, hold +10.0 ps
global-route wire               475,564 um                      470,956 um
history channel window          87%, 444 hold buffers           73%, 149
context memory window           88%, 346                        81%, 112
==============================  ==============================  ==============================

The windows in the north did not change (81 to 98% in both runs), since they hold few hold buffers.
Their density comes from the timing repair of the FFT and MAC paths after placement, which places
at 57% utilization against a target density of 0.60 and so spreads nothing. Global placement there
runs without routability-driven inflation, which the stock flow uses; that is the next change to try
for those windows, judged at global route.

Run 013 was not routed in detail, because run 012's detailed routing held the machine's memory.

Detailed routing of run 013 started at fourteen threads with ``DROUTE_END_ITER`` 0 and had 8,616
violations at 90% of iteration 0, about as many as run 012 at the same point, when the machine that ran
it stopped; its databases were lost with that machine, so run 013 has no routed layout. Run 014
starts again from synthesis on the same flow, and beside it run 015 tries the next change from
placement on.
