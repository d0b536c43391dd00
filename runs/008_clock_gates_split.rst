Clock gates split and placed by their registers
===============================================

Run 004's tree missed the insertion and skew limits on core_clk (440 ps and 115 ps at SS on the
floorplan of run 007). The slow paths showed where the delay went: every path starts with the port
(17 ps) and the port buffer (36 ps); the ungated registers then had three balancing delay buffers
(about 100 ps) and six tree levels of 30 to 38 ps, and their last buffer drove 35 fF (73 ps). The
balancing was set by the 180 clock gates from synthesis. Each gate sat 20 to 99 um from the middle
of its registers, the engine stage gates had 200 registers or more spread over up to 96 um, and the
tree builder grouped the gates four at a time over any distance, ahead of a weak ICGx1 (40 ps) and
two to four more levels under each gate.

Each trial built the tree only (about 8 minutes at four threads, placement parasitics). Commit
544f8d9 with the electrical repair moved to placement; figures for core_clk at SS.

=====================================================  ===============  ========
Tree                                                   Max insertion    Skew
=====================================================  ===============  ========
run 004's settings                                     440 ps           115 ps
SLVT tree buffers                                      378 ps           82 ps
and gates split and placed by their registers          358 ps           76 ps
SLVT buffers and gates grouped 12 within 30 um         357 ps           80 ps
all three (this run)                                   313 ps           52 ps
=====================================================  ===============  ========

A gate now drives at most 24 registers within 25 um, from the group's centre; a copy of the gate
(ICGx2, SLVT) drives each further group, 547 copies for 180 gates. After repair (setup at SS, hold at
FF with 10 ps margin):

==========================  ===================  ===================
Figure                      Run 004's settings   This run
==========================  ===================  ===================
core_clk SS mean / max      370 / 440 ps         278 / 313 ps
core_clk SS skew            115 ps               52 ps
core_clk FF max / skew      263 / 59 ps          210 / 36 ps
core_clk port registers     20.9 ps              12.5 ps
ctrl_clk SS max / skew      405 / 47 ps          307 / 32 ps
lane clocks SS max / skew   203 / 47 ps          187 / 19 ps
setup WNS (SS)              +0.2 ps              +0.9 ps
hold WNS (FF)               +8.3 ps              +7.5 ps
hold buffers                10,713               7,925
cell area                   16,446 um2           16,941 um2
==========================  ===================  ===================

The tree has 2,750 buffers (1,558 before), 2,244 of them BUFx24, since each gate copy gets two
buffers under it; with the gate copies that is about 500 um2, while the hold buffers fell by 2,800.
Setup slack at placement fell from +54.7 to +25.3 ps (a path into the output FIFO's fill count) once
the electrical repair ran there. Of the 5,724 endpoints under the hold margin before repair, 4,579
were scan inputs, 820 SRAM data pins and 325 data pins: neighbours in a chain often sit on different
branches of the tree, and 5% variation on about 170 ps of separate clock path costs about 17 ps.
Run 009 takes that up.
