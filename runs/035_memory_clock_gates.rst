Release 1.4, first run: memory clock gates, to global route
============================================================

Run 035 is the working build of release 1.4's memory clock gates (specification, "Memory clock gates"),
at eight threads from a new synthesis, taken to global route and judged there on timing, the clock
tables, the row density and the workload's power. The RTL is commit ef8e67d. The tree stage was built
three times: with the flow of ef8e67d, with the tree-buffer move of design review R48 added, and with
the ICGx8DC memory gates of R49 as well (the flow of commit 72fc5c2, unchanged at 5c1cefa). Detailed
routing and sign-off were left to the release run from an empty build.

Sign-off's function checks on the RTL (``make function`` at four threads) passed: lock, design, bench
(20 of 20), coverage and mutants (29 of 30 and 18 of 20 caught, the same survivors as run 034). Every
bench log equals run 034's line for line apart from the simulator's own timing lines. The link, bank
and frontend unit benches pass, and the eb assertion failed in the link unit bench at 4,272 ns with
at_release taken out of the read window.

=====================  ==============  ==============  ==============  ===============
Stage                  Run 034         Run 035, first  Run 035, R48    Run 035, R48
                                       tree            (ICGx4)         and R49
=====================  ==============  ==============  ==============  ===============
placement, setup       -0.7            -2.1            -2.1            -2.1
tree, setup and hold   +1.8, +15.6     +10.0, +15.7    \-              +11.8, +14.9
global route           +1.0, +16.0     +0.5, +16.0     \-              +0.3, +16.0
core_clk skew, tree    48.1            85.6            57.7            61.2
core_clk skew, GR      \-              80.6            \-              62.2
largest insertion, GR  \-              343.7           \-              325.2
memory pins, GR        \-              +9 to +47       \-              +3 to +32
=====================  ==============  ==============  ==============  ===============

Setup is at SS and hold at FF, in ps, as the flow's own timing gives them. Clock figures are core_clk
at SS from the flow's clock table (``make clock-report`` at global route), with the memory pins as
offsets from the register mean; R48's column was tried on the first tree in memory and not routed.
The worst setup endpoint at placement is m_axis_tready to the output FIFO's fill, as in run 034.

The first tree put the level-5 buffer of the south-west corner's 13 leaves on its H-tree point, 63 um
east of every one of them (run 034's tree had it at 25.5, 44.8 um, beside them):

    clkbuf_leaf_406_core_clk_regs   BUFx12_ASAP7_75t_SL   at 22.0 13.5   fanout 5    arrival 339.4
    clkbuf_5_0__f_core_clk_regs     BUFx12_ASAP7_75t_SL   at 66.2 62.6   fanout 13   arrival 258.6

(Locations and arrivals from queries of the tree-stage databases at SS on placement parasitics,
whose scripts are not kept.) The lane-3 buffer's read gate, hung on that buffer's net, arrived at 336.5 ps, and the scan lockup
latch of chain 3 at 344.2 ps, so the skew at global route was 80.6 ps against the limit of 80 ps.
Moving every tree buffer more than 35 um from the centre of its loads to that centre (five buffers)
fixed it. The ICGx4 memory gates were a second, smaller cause (R49).

Power at global route with the workload's activity (``make power-estimate``, a target added after
commit 5c1cefa, on the final tree's global-route database, at TT on placement parasitics, 99.2% of
the pins annotated). The same script on run 034's global-route database with run 034's activity
gives 58.92 mW for the cells and memories, as run 034's sign-off does (106.92 mW less the 48.00 mW
assumed for the memories). Without the activity file the estimate fails, as it must
(``make power-estimate-fault``).

==========================  ===============  ========================  =======
Memory (Liberty power, mW)  Run 034, sign-    Run 035, estimate at GR   Gated
                            off
==========================  ===============  ========================  =======
elastic buffer 0 to 3       3.06 each        0.31 each                 read
history 0, history 1        2.99, 3.00       1.19, 1.18                yes
context                     2.99             0.25                      yes
coefficients                2.99             2.99                      no
FFT bank 0, bank 1          5.86, 5.87       5.84, 5.84                no
all ten                     35.9             18.5
cells and memories          58.92            41.50
with the assumed 48.00 mW   106.92           89.50
==========================  ===============  ========================  =======

Other figures: 63,993 cells from synthesis (run 034: 64,138, Yosys's count), no overflow at global
route, 472,798 um of global-route wire (run 034: 480,053 um), 8 of 81 windows at 80% of their rows or
more at global route with the densest at 86.1% (run 034: 7, 90.9%). The power estimate is not
sign-off's power: its parasitics are placement estimates and its clock tree is the global route's.
