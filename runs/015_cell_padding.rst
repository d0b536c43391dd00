Cell padding and routability-driven placement (rejected at global route)
========================================================================

Run 015 tried the change that run 013's record named for the dense windows in the north of the core:
run 014's flow (commit 5ecb03a) from the power grid on, with three changes, all in the flow's
placement settings and stage scripts:

- global placement routability-driven (``-routability_driven``, the stock flow's default), at a target
  density of 0.68 in place of 0.60, since the padding counts into it;
- one site of padding on either side of every cell in global placement (``-pad_left 1 -pad_right 1``);
- the same padding for every legalization after it (``set_placement_padding -global -left 1 -right 1``
  after each stage reads its database: placement, scan, clock tree, shift session, global route, ECO).

The aim was a ceiling on the local row use, so that the repairs after placement could no longer pack
a window solid. Run 014 (same synthesis netlist, same floorplan and grid) is the reference. Both
ran side by side at seven threads each. The windows are 20 x 15 um, counted by ``make row-density``
on the global-route database (cell area at the cells' centres against the row area in each window).

======================================  ==========================  ==========================
Figure                                  Run 014 (reference)         Run 015 (padding)
======================================  ==========================  ==========================
placement, setup WNS                    +33.3 ps                    +30.7 ps
tree stage, setup / hold                -0.7 / +9.6 ps              -34.7 / +9.9 ps
tree stage, area                        16,599 um2                  16,695 um2
global route before repair, setup       -27.1 ps, TNS -1,240 ps     -274.6 ps, TNS -7,923 ps
global route after repair, setup        -0.2 ps, TNS -0.2 ps        -65.0 ps, TNS -619.4 ps
global route after repair, hold         +10.0 ps                    +10.0 ps
global-route wire                       470,956 um                  577,734 um
M2 / M3 / M4 use                        45.3 / 40.0 / 23.2%         49.4 / 46.2 / 27.7%
overflow                                0                           0
densest window                          92.1%                       88.9%
windows at 80% or more of their rows    8 of 81                     11 of 81
======================================  ==========================  ==========================

The padding capped the densest window at 89% but spread the rest: more windows crossed 80%, the
wire grew by 23%, every routing layer carried more, and the worst setup paths (``u_frontend``'s
register read data, ``resp_rdata[1]`` and ``[8]``, -65 ps, ctrl_clk) came out of repair 65 ps short.
By every figure that judges a layout before detailed routing the change is worse, so it was not
routed and not committed; run 014 went on to detailed routing.

What it shows: the windows do not fill at placement (run 014's densest window is 62% after
placement) but in the clock-tree stage. Counted by cell kind on run 014's placement and global-route
databases, the four densest windows gain 56 to 67 um2 of clock buffers each (131 to 157 cells, 20
to 23% of the window's row area), 13 to 16 um2 of clock-gate copies and 7 to 10 um2 of hold cells,
while their logic and registers stay as placed. They lie over the register banks of the output
stream (``u_frontend.u_stream_out``) and the hop-correction registers
(``u_frontend.u_swap_registers``), about 350 flops a window behind many small clock gates. The tree
builder gives each gated net of 4 to 16 registers a root and two branch buffers, all of the root
type, BUFx24 (0.437 um2): 909 clock buffers behind the output stream's gates and 723 behind the
hop-correction gates, against 435 for the 3,998 registers of the ungated core_clk tree. Of the
design's 2,703 clock cells (1,066 um2, 6.4% of the cell area), most stand in those two banks. A
smaller root and branch buffer for the gated nets is the next change, judged at the tree stage and
at global route (run 016).
