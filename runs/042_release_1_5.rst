Release 1.5: the stages read the ports as sign-off does, and shift clocks every register
=========================================================================================

Run 042 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 4ff614a from an empty build,
then ``make signoff-release NUM_CORES=12`` on the same build. Commit 4ff614a has release 1.4's RTL
(freeze at ef8e67d) and testbench, and the flow of run 039 with three changes: scan_en is buffered at
its port (run 039 failed sign-off's port_buffers item without it), the ECO rounds repair hold below
12 ps to 14 ps (run 039 left 9.1 ps in shift), and the last func setup round runs only after a shift
round that changed the layout. Runs 040 and 041 ran the two commits between and were stopped at
placement once the next fault was known.

.. code-block:: text

   SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (make signoff)
   SIGNOFF PASS julgoldite_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels           (signoff run --release)
   pass  power_mw: 89.492 (at most 95)

Every own check passed, and each failed on its bad inputs, the constraints lint's two among them. The
release bars ran on the same build (``make signoff-release``), started while the last own checks were
still running. ``make view-diff`` against run 038's rebuild of release 1.4's views: the LEF abstract is
the same line for line (5,432 lines), every port group's arcs differ (integration notes, release 1.5),
and the Liberty compare of the views against the block's own timing passes with a largest difference of
0.00 ps.

Stages against sign-off
-----------------------

Each stage's own ``slack.txt`` (setup at SS, hold at FF, both corners in one session, the constraints
read again on the stage's parasitics), and release 1.4's stages in run 038:

===========================  ===================  =========================  ========================  ================================
Stage                        Run 042 setup, hold  Run 038 setup, hold        Run 042 AXI4-Lite inputs  Run 042 stream setup, lanes hold
===========================  ===================  =========================  ========================  ================================
tree, func                   +9.1, +14.3          +11.8, +14.9               +109.9, +16.0             +9.1, +37.0
tree, shift hold             +4,474, +14.3        +4,474, +14.9              +5,928, +18.4             +6,222, +34.8
global route, before repair  -24.0, +6.7          -26.8, +7.7                +80.5, +16.7              -0.4, +37.4
global route, repaired       +0.4, +16.0          +0.3, +16.0                +80.0, +16.7              +8.6, +37.4
ECO func round, before       +27.0, +8.5          +36.9, +6.2                +106.9, +17.8             +33.5, +35.5
ECO func round, after        +27.0, +14.0         +36.9, +12.1               +106.9, +17.8             +34.6, +35.5
ECO shift round              +4,487, +13.5        +4,484, +8.4               +5,930, +13.5             +6,247, +29.6
ECO setup round              not run              -10.8 to +16.9 (SS alone)
final                        +27.0, +14.0         +15.9, +12.1               +106.9, +17.8             +34.6, +35.5
sign-off, func               +27.0, +14.0         +16.9, +12.1               +106.9, +17.6             +33.2, +35.9
===========================  ===================  =========================  ========================  ================================

The tree stage's shift hold repair held 7,054 nets with less than 120 ps of func setup at SS and found
no hold miss in shift. The ECO's func round added 22 hold cells (27 endpoints under 12 ps), and the
shift round read +13.5 ps and changed nothing, so the last setup round did not run. In run 038 the
shift round's hold cell on s_axil_arvalid took the AXI4-Lite inputs' setup from +106.5 to -10.8 ps and
the setup round repaired it to +16.9 ps; here those inputs keep +106.9 ps.

Worst paths in sign-off: func setup at SS +27.0 ps, ``u_frontend.pending[21]`` into the enable of a
copy of the correction table's register gate (``g_correction[59].u_gate.u_icg_4/ENA``); func hold at FF
+14.0 ps, ``u_filter_bank.u_fft.pending_data[7]`` into FFT bank 1's memory; scan_shift hold at FF
+13.3 ps, s_axil_arvalid into ``u_regs.u_axil_slave.s_axil_arready``'s D pin; scan_shift setup at SS
+4,486.8 ps.

Every port group of the final layout, as the flow's final stage reads it and as sign-off's slack lines
give it (sign-off's column takes each endpoint's worst path). These are the three kinds of session of
``make port-groups``, run by hand on run 042's build after the run: the target as committed at 4ff614a
put its variables after the script's name and stopped at once, and was mended in a later commit. The
flow's column equals the final stage's own ``slack.txt``, and one-corner sessions on sign-off's SS and
FF parasitics give sign-off's column to the tenth of a ps:

=================  =========================  =========================  ==========
Port group         Flow, final: setup / hold  Sign-off: setup / hold     Largest
                   (SS / FF, ps)              (SS / FF, ps)              difference
=================  =========================  =========================  ==========
AXI4-Lite inputs   +106.9 / +17.8             +106.9 / +17.6             0.2
AXI4-Lite outputs  +692.6 / +42.0             +692.6 / +42.2             0.2
stream             +34.6 / +29.7              +33.2 / +30.1              1.4
slot_strobe        +302.2 / +79.2             +303.6 / +79.7             1.4
sysref             +277.6 / +45.2             +276.2 / +44.8             1.4
sync_n             +287.0 / +80.4             +288.4 / +80.8             1.4
lanes              +23,974.5 / +35.5          +23,974.5 / +35.9          0.4
=================  =========================  =========================  ==========

In scan_shift the ECO's shift round read the AXI4-Lite inputs' hold as +13.5 ps and sign-off +13.3 ps.
The reference registers that the final stage used, midway between early and late: core_clk
``u_filter_bank.u_mac.branch_value[21]`` at 274.0 ps (SS) and 178.2 ps (FF), ctrl_clk
``u_regs.u_axil_slave.request_wdata[0]`` at 266.2 and 162.1 ps, the lane clocks' at 159.7 to 163.6 ps
and 92.9 to 95.0 ps.

Clocks in scan_shift
--------------------

Sign-off's scan_shift sessions at SS and FF list all 11,694 register clock pins as sinks of scan_clk,
and its func sessions list them on their own clocks (core_clk 10,592, ctrl_clk 98, each lane clock
251). Every memory has as many hold checks on its pins in scan_shift as in func (52 at each elastic
buffer, 138 at each history, 203 at the context RAM, 80 at each FFT bank, 44 at the coefficient RAM).
Sign-off times 50,747 endpoints (release 1.4: 49,939), the 808 more being the clock gates' checks on
their test enables. The constraints lint on the final layout, with the kit's library as the flow reads
it, gives the same in both modes::

    constraints_lint func.sdc: 11694 register clock pins, 0 without a clock; 16 memory clock pins, 0 without a clock
    constraints_lint scan_shift.sdc: 11694 register clock pins, 0 without a clock; 16 memory clock pins, 0 without a clock

On the placed database it fails on release 1.4's shift constraints (6,344 register and 7 memory clock
pins without scan_clk, 7,730 endpoints unconstrained) and on the functional constraints with
test_mode held at 1 (ctrl_clk and the four lane clocks on no register).

Hold cells
----------

``make hold-cells`` on the tree, global-route and final databases:

==============  =====  ==========  ===========  =========  =====
Database        All    Scan input  Memory pin   Flop data  Other
==============  =====  ==========  ===========  =========  =====
tree stage      4,348  2,688       1,082        575        3
global route    4,412  2,714       1,086        609        3
final           4,434  2,717       1,105        609        3
run 038 final   4,482  2,752       1,120        607        3
==============  =====  ==========  ===========  =========  =====

Paths of the memory gates and the high-water mark
-------------------------------------------------

``make gate-paths`` and ``make register-paths`` on the final layout, against run 038's:

=================================================  =================  =================
Path group                                         Run 042 SS / FF    Run 038 SS / FF
=================================================  =================  =================
into the elastic buffers' read gate enables        +494.8 / +110.5    +493.9 / +112.9
into the histories' gate enables                   +417.3 / +109.1    +426.1 / +100.6
into the context RAM's gate enable                 +90.5 / +128.1     +79.9 / +129.0
into the gated memories (worst)                    +125.7 / +14.8     +114.7 / +12.1
out of the gated memories (worst)                  +203.9 / +164.7    +205.9 / +161.2
into the high-water mark and its read select       +200.6 / +16.3     +200.7 / +13.4
into the read data bits 17 to 23                   +526.1 / +16.0     +523.6 / +15.6
=================================================  =================  =================

Release 1.5 against release 1.4
-------------------------------

Both from ``make signoff`` on an empty build; release 1.4 is run 037, whose figures run 038 repeated.

=======================================  ==========================  ==========================
Figure                                   Release 1.4 (run 037)       Release 1.5 (run 042)
=======================================  ==========================  ==========================
power of the workload                    89.50 mW                    89.49 mW
  internal, switching, leakage           32.64, 7.22, 1.63 mW        32.64, 7.22, 1.63 mW
  clock, sequential, combinational       10.00, 7.15, 5.77 mW        9.99, 7.15, 5.77 mW
synthesized cells (sign-off's count)     63,983                      63,983
placed cells                             73,373                      72,964
cell area                                10,841.6 um2                10,738.5 um2
hold cells, final                        4,482 (run 038)             4,434
windows at 80% at global route           8 of 81 (run 035)           6 of 81, densest 84.5%
routed wire                              347,660 um                  345,892 um
setup at SS, func                        +16.9 ps                    +27.0 ps
hold at FF, func and scan_shift          +12.1, +12.1 ps             +14.0, +13.3 ps
timed endpoints                          49,939                      50,747
core_clk at SS: largest insertion, skew  301.0, 54.9 ps              309.4, 67.1 ps
ctrl_clk at SS: largest insertion, skew  295.3, 35.7 ps              297.0, 35.1 ps
scan_clk at SS: largest insertion, skew  317.4, 71.3 ps              316.1, 73.7 ps
port registers from their mean at SS     9.2 ps                      17.4 ps
IR drop, VDD and VSS                     0.80%, 1.01%                0.80%, 1.00%
SLVT share                               16.0%                       16.1%
worst slew                               308 ps                      317.2 ps
=======================================  ==========================  ==========================

Power, cells and wire differ from release 1.4 because scan_en's new port buffer changed the scan_en
tree that placement builds, and the layout was placed anew from there; the AXI4-Lite inputs no longer
carry the shift round's hold cell. The worst slew, 317.2 ps against the 320 ps limit, is at the ENA pin
of one of the correction table's split register gates at SS, the pins that run 031 found over the
limit before the ECO's slew repair was added.

Not checked: the guard of func-critical nets was not seen to steer a repair, since neither
shift session had a hold miss to repair; the shift constraints' D-pin hold checks stay (design review
R61); the reference register that the stages pick for both corners still differs from sign-off's, by up
to 1.4 ps on the port groups here. As for every release, the memories' timing and power are estimates
from typical-only views and assumed power, LVS traces metal and vias to cell pins only, DRC ran on 60 of
300 windows, and the workload's activity has no glitches. The clock tree buffers drew 8.53 mW (release
1.4: 8.50 mW), from ``make power-report``.
