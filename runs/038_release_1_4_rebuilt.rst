Release 1.4 rebuilt: how its stages and sign-off read the ports and the shift clocks
=====================================================================================

Run 038 is ``make finish NUM_CORES=8`` and then ``make signoff-run NUM_CORES=8`` on a clean checkout of
release 1.4 (commit b7bacfd) from an empty build, on a new machine. Sign-off gave the figures of run
037 to the last digit, so release 1.4 rebuilds at eight threads as at twelve::

    SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: synth_cells=63983 wire_length_um=3.4766e+05 power_mw=89.498 setup_slack_ns=0.016946 hold_slack_ns=0.012064

The run's databases and sign-off's own timing folders were then read in separate sessions to find
how release 1.4's stages time the ports, why run 036 missed setup, and what sign-off clocks in
scan_shift. The own checks and the release bars were not run on it.

Ports in two-corner sessions
----------------------------

Each port group's worst setup at SS and hold at FF, in sessions with both corners (as the stages read
them) and with one corner (as sign-off reads them), with the constraints read after the parasitics.
The figures are ``scripts/port_groups.tcl`` and the comparison scripts of the design review (R59, R60):

=================  ================  ================  ===================================
Port group         Two corners       One corner        Sign-off's slack lines,
                   setup / hold      setup / hold      final layout
=================  ================  ================  ===================================
AXI4-Lite inputs   +17.1 / +26.4     +16.9 / +26.4      +16.9 / +26.4
AXI4-Lite outputs  +693.3 / +42.1    +693.5 / +42.1     +693.5 / +42.1
stream             +36.9 / +38.3     +36.6 / +37.3      +36.6 / +37.3
slot_strobe        +314.0 / +69.5    +314.3 / +70.5     +314.3 / +70.5
sysref             +294.3 / +31.9    +294.1 / +30.9     +294.1 / +30.9
sync_n             +286.4 / +80.7    +286.7 / +81.8     +286.7 / +81.8
lanes              +23,976 / +35.6   +23,976 / +35.9    +23,976 / +35.9
=================  ================  ================  ===================================

Two corners: the final database with the final SPEF read for each corner. One corner: the slow
corner alone with sign-off's SS parasitics for setup, the fast corner alone with its FF parasitics
for hold. Sign-off's column takes, for each endpoint, the worst path that
sign-off lists, so a group whose paths are nowhere an endpoint's worst would read none. On the tree,
global-route and routed databases the two- and one-corner sessions agreed the same way, within 1.1 ps
on setup at SS and hold at FF, and within 5.6 ps on setup at FF (design review R66). With its
reference registers, a two-corner session therefore times each budget from each corner's own arrival.

The cause of run 036's setup miss
---------------------------------

The ECO stage's func round read s_axil_arvalid's setup at SS as +106.5 ps, and a one-corner session
on the same database reads +106.3 ps from the same reference register (282.2 ps at SS). The shift
round then found one hold miss under its 10 ps target::

    0 |  0 |  0 |  0 | +0.0% |  8.377 |  0.000 | u_regs.u_axil_slave.s_axil_arready$_SDFF_PN0_/D
    final | 0 | 2 | 0 | +0.0% | 12.064 | 0.000 | u_filter_bank.u_bank_1.u_memory.u_macro/wdata_in[40]

and put hold8532, an HB4 of 112.7 ps at SS, on s_axil_arvalid, which also feeds the func paths into
s_axil_rdata. A one-corner SS session on the shift round's result gives run 036's failing path to the
hundredth (-10.84 ps). The shift session times scan_shift alone, so it could not see the func setup
that it spent, and the last setup round of release 1.4 repaired it. The earlier explanation, a fast
arrival at both corners (design review R58), is corrected by R60.

What sign-off clocks in scan_shift
----------------------------------

Sign-off's scan_shift sessions (timing/scan_shift/SS and FF) list all 11,694 register clock pins as
sinks of scan_clk, as the func sessions list them on their own clocks, and every memory has as many
hold checks on its data pins in scan_shift as in func (52 at each elastic buffer, 138 at each
history, 203 at the context RAM, 80 at each FFT bank, 44 at the coefficient RAM). Sign-off reads its
own copy of the kit's sequential library, in which the clock gates' CLK to GCLK arc has no ``when``
condition, so a gate whose SE is held at 1 still passes the clock. With the kit's own library, as the
flow and the constraints lint read it, release 1.4's shift constraints leave 6,344 register and 7
memory clock pins without scan_clk and 7,730 endpoints unconstrained (placement database)::

    constraints_lint scan_shift_port_held.sdc: 11684 register clock pins, 6344 without a clock; 16 memory clock pins, 7 without a clock

So design review R52 (gated memory pins not timed in sign-off's scan_shift view) was wrong for
sign-off, and run record 024 was right. Release 1.4's flow timed the gated registers in shift only
because its shift sessions freed scan_en.

Paths of the memory gates and the high-water mark
-------------------------------------------------

``make gate-paths`` and ``make register-paths`` on run 038's final layout (one corner a session,
final SPEF), the first figures from release 1.4's layout:

=================================================  ===========  ===========
Path group                                         Setup SS ps  Hold FF ps
=================================================  ===========  ===========
into the elastic buffers' read gate enables        +493.9       +112.9
into the histories' gate enables                   +426.1       +100.6
into the context RAM's gate enable                 +79.9        +129.0
into the gated memories (worst, context ce_in)     +114.7       +12.1
out of the gated memories                          +205.9       +161.2
into the high-water mark / its read select         +314.8       +13.4
into the read data bits 17 to 23                   +523.6       +15.6
=================================================  ===========  ===========

The context gate's enable keeps +79.9 ps, against +75.4 ps at run 035's tree stage (design review
R50).

Hold cells
----------

``make hold-cells`` counts the hold cells of a database by the endpoints in their fan-out:

==============  =====  ==========  ===========  =========  =====
Database        All    Scan input  Memory pin   Flop data  Other
==============  =====  ==========  ===========  =========  =====
tree stage      4,402  2,719       1,102        578        3
global route    4,472  2,751       1,112        606        3
final           4,482  2,752       1,120        607        3
==============  =====  ==========  ===========  =========  =====

At the final stage the memory pins' cells are the context RAM's 260, history 1's 238, history 0's 227,
FFT bank 0's 125, the elastic buffers' 50 to 56 each, the coefficient RAM's 44 and FFT bank 1's 15. The
flop data cells are the frontend engine's 311, the AXI4-Lite slave's 100 and 40 on each lane's
receiver. The three others end on cells that are neither flops, clock gates nor memories.

Not checked in this run: the own checks and the release bars, and the port groups in scan_shift beyond
sign-off's slack lines. The sign-off column of the port table was read from sign-off's slack lines by
``scripts/signoff_port_groups.py``, not through ``make port-groups``, which was added later.
