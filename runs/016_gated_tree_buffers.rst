BUFx12 for the gated nets' trees (judged at global route)
=========================================================

Run 015's record traced the densest windows of run 014 to the clock tree: every gated clock net, most
of them 4 to 16 registers behind one of the output stream's or the hop-correction registers' clock
gates, got a root buffer and two branch buffers, and the tree builder took all three from the root
type, BUFx24 (0.437 um2). Run 016 gives the tree builder BUFx12 (0.233 um2), the leaf type it already
used, as root and branch buffer (``-root_buf`` and ``-tree_buf`` in the clock-tree stage); the core_clk
port keeps its own BUFx24 root, which the stage places by hand. Everything else is run 014's flow,
from run 014's scan database, at two threads beside run 014's detailed routing.

======================================  ==========================  ==========================
Figure                                  Run 014 (BUFx24)            Run 016 (BUFx12)
======================================  ==========================  ==========================
tree stage, func setup / hold           -0.7 / +9.6 ps              +0.7 / +9.4 ps
tree stage, area                        16,599 um2 (63%)            16,135 um2 (61%)
hold cells after the tree               2,659                       2,443
core_clk at SS: mean, max, skew         286.2, 327.7, 55.4 ps       282.4, 324.1, 63.6 ps
core_clk at FF: mean, max, skew         192.3, 218.6, 36.2 ps       185.0, 210.8, 38.8 ps
ctrl_clk at SS: mean, skew              290.6, 32.8 ps              280.1, 32.4 ps
shift hold before / after repair        -39.3 / +5.8 ps             -34.8 / +5.2 ps
scan_clk at SS: mean, max, skew         285.3, 327.7, 59.3 ps       281.8, 324.1, 63.6 ps
global route before repair, setup       -27.1 ps                    -31.6 ps
global route after repair, setup/hold   -0.2 / +10.0 ps             +0.3 / +10.0 ps
area after global route                 16,615 um2                  16,148 um2
global-route wire                       470,956 um                  460,138 um
M2 / M3 / M4 use                        45.3 / 40.0 / 23.2%         45.1 / 39.3 / 22.7%
overflow                                0                           0
densest window                          92.1%                       81.3%
windows at 80% of their rows or more    8 of 81                     2 of 81
======================================  ==========================  ==========================

Every clock stays inside the specification's 350 ps insertion delay and 80 ps skew; core_clk's skew
at SS rose by 8 ps to 63.6 ps. Timing after the global-route repair is met, the cell area falls by
467 um2 (2.8%), and the windows that run 014's router could not clear fall from 88 to 92% of their
rows to 78 to 81%. By the figures that judge a layout before detailed routing, run 016 is better
than run 014 on every count but core_clk's skew, so the change is the flow's from this commit on.

Run 016 was not routed in detail: one detailed routing at a time fits the machine's memory (about
25 GB a run at fourteen threads), and run 014's held it for the session. Its routing is the next
run, and the first figure to read is iteration 0's violation count and time against run 014's
16,167 in 68 minutes.
