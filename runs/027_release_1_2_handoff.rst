Run 027: release 1.2 hand-off, make signoff from an empty build
================================================================

``make signoff NUM_CORES=12`` ran on a clean checkout of commit 3f04de4 with an empty build folder,
in one command of 160 minutes. It built release 1.1's layout to the GDS, ran
``eco/high_water.tcl`` on its final database, synthesized the patched sources, and ran ``signoff
run`` and every own check of both configurations, release 1.2's hand-off views among them. Its
sign-offs ended

::

    SIGNOFF PASS julgoldite_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS julgoldite_ddc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

``make -j 2 signoff-release NUM_CORES=6`` then ran ``signoff run --release`` on both configurations
side by side, in 35 minutes:

::

    SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS julgoldite_ddc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Commit 3f04de4 differs from run 026's commit dd30827 in the bench of release 1.2 (two cases and two
planted faults, below), the own checks added for the hand-off (release 1.2's views, the view diff,
the power split, the layout facts and the frontend unit bench on the patched sources), the spare-cell
check of commit b8d92cb, and documents. The RTL, constraints, flow and ECO script are unchanged, and
so is the layout: every sign-off figure of both configurations below equals run 026's.

Own checks
----------

Every own check of both releases passed, and each failing case failed for its fault:

=====================================================  ==================================================
Check                                                  Release 1.2 in run 027
=====================================================  ==================================================
four-state on the patched RTL                          11 passed, 0 failed
reserved tracks on the routed ECO layout               72,666 routed nets, 39 M7 shapes, 0 on reserved
                                                       tracks
scan shift                                             8 chains passed, 0 failed (1,449 and 1,450 flops)
Gray buses                                             8 buses pass, worst 112.9 ps, spread at most
                                                       43.5 ps at SS
clock report, func and scan_shift                      pass; largest insertion 319.8 ps (scan_clk at
                                                       SS), skew at most 66.5 ps
SLVT share                                             15.5% of 72,586 cells
spare cells with the used list                         pass; fails with an unused spare listed as used
                                                       and with a used flop off scan_en
hold paths at FF, each mode in its own session         func +12.0 ps, scan_shift +12.1 ps
model's FIFO rule                                      MODEL PASS; fails with the mark taken after the
                                                       edge
hand-off views: LEF check                              1,011 reserved M7 tracks, 0 closed, 347 signal
                                                       pins, 2 supply pins; fails on its three damaged
                                                       copies
hand-off views: Liberty compare                        largest difference +0.00 ps, 0 figures beyond 2
                                                       ps; fails on its four bad cases
view diff against release 1.1                          written (below); fails on a functional view
                                                       paired with a scan-shift view
power split                                            written (below); its failing case, run on
                                                       release 1.1's report, fails without the
                                                       memories' rows
layout facts                                           die, core, 347 pins in 8 groups, 10 + 10 M9
                                                       straps, the same as release 1.1's
frontend unit bench on the patched sources             BENCH PASS with one, two and three engines
=====================================================  ==================================================

Release 1.1's own checks (four-state, reserved tracks, SLVT share, scan shift, Gray buses, clock
report, floorplan, LEF, Liberty compare, spare cells, hold paths, power split and layout facts)
passed in the same run, and the 32 failing cases of both releases each failed for their fault.

Release 1.2 bench
-----------------

The high_water run gained two cases (verification plan, "Release 1.2 bench"). A sample offered at
the edge at which a full FIFO moves one out is dropped and counted: STREAM_STATUS reads 0x0081001C
before the pop and 0x0081001E after it, and a restarting write then reads 0x007E0000, the fill of 63.
A ctrl reset asserted before each core_clk edge from the one that takes a restarting write to the
one at which the master completes it (nine trials) leaves every launched write acting, and the read
in the first ctrl cycle after the reset returns the restarted word; the trial whose reset meets the
taking edge changes nothing, as the write is not taken. The ECO configuration's four planted faults
each failed the bench in sign-off's faults check (4 of 4 caught, each by the high_water run): the two of run 026, a drop missed
when a pop meets it and a restart lost with the ctrl reset. The last two pass every run of run 026's
bench. ``make eco1-frontend-bench`` ran the frontend unit bench on the patched sources for one, two
and three engines and passed.

Hand-off views of release 1.2
-----------------------------

``make eco1-views`` built release 1.2's GDS, LEF, early and late Liberty views of both modes at SS
and FF, netlist, SPEF, SDC by mode and manifest from ``build/eco1/final`` into ``build/eco1/views``,
and the manifest names release 1.2. The LEF check and the Liberty compare ran on them with their
failing cases (table above): every compared arc lies within 0.005 ps of release 1.2's own timing with
OCV at SS and FF in both modes, against the target of 2 ps.

``make eco1-view-diff`` compared them with release 1.1's views of the same build. The LEF is the same
in both releases (5,432 lines). The timing tables that changed by 0.5 ps or more::

    func_ss_late: 1362 tables, 516 differ by more than 0.01 ps, largest +4.63 ps (m_axis_tready core_clk setup_rising fall_constraint)
      +4.63  m_axis_tready core_clk setup_rising fall_constraint
      +1.43  m_axis_tready core_clk setup_rising rise_constraint
      +0.51  m_axis_tready core_clk hold_rising fall_constraint
      -0.69  s_axil_araddr[11] ctrl_clk hold_rising rise_constraint
      -0.69  s_axil_awaddr[11] ctrl_clk hold_rising rise_constraint
      +0.56  s_axil_wdata[23] ctrl_clk setup_rising rise_constraint
      capacitance +0.0017  m_axis_tvalid
    func_ff_late: 1362 tables, 493 differ by more than 0.01 ps, largest +1.77 ps (m_axis_tready core_clk setup_rising rise_constraint)

s_axil_rdata's clock-to-output arcs, which end the STREAM_STATUS read path, change by at most 0.11
ps. The integration notes give the differences per arc ("Hand-off views").

Power
-----

Sign-off's power check runs the bench's workload run (153.0 us, 16.28 uJ) on the final netlist,
annotates every pin with its activity (100% of 246,531 pins) and reports the power at TT in mode func.
``make eco1-power-report`` splits it (``runs/027_power_release_1_2.txt``). The split by kind and by
group is sign-off's own figures in its report; the cells' internal, switching and leakage power in
``power/instances.tsv`` add up to 58.41 mW, and with the memories' assumed power of 48.00 mW
(``power.macro_mw`` of the locked limits) to sign-off's total.

=========================  ======  ======================================================
Figure                     mW      Obtained from
=========================  ======  ======================================================
total                      106.41  sign-off's power_mw
internal                   49.71   sign-off's internal_power_mw, the cells' alone
switching                  7.09    sign-off's switching_power_mw
leakage                    1.61    sign-off's leakage_power_mw
clock                      9.68    sign-off's clock_power_mw (tree buffers and gates)
sequential                 7.04    sign-off's sequential_power_mw (flops and latches)
combinational              5.78    sign-off's combinational_power_mw
macro                      83.91   sign-off's macro_power_mw, Liberty's power of the
                                   memories and their 48.00 mW assumed power
=========================  ======  ======================================================

The ten largest consumers by hierarchy, two levels deep, with each memory's assumed power in its
module. ``scripts/power_hierarchy.tcl`` gives each instance of ``power/instances.tsv`` its module:
by its name where synthesis kept the module path (14,759 cells), else forward to the module of the
first named cells that its output reaches (55,899), or backward for 84; 4 reach no named cell. Clock
tree buffers are a row of their own.

=================================  ======
Module                             mW
=================================  ======
u_frontend.u_context_store         12.02
u_filter_bank.u_history_0          12.00
u_filter_bank.u_history_1          12.00
u_filter_bank.u_bank_0             10.97
u_filter_bank.u_bank_1             10.93
clock tree buffers                 8.39
u_filter_bank.u_coef_store         8.18
u_frontend.g_engine[0]             4.92
u_link.g_lane[3]                   4.64
u_link.g_lane[0]                   4.64
other 149 rows                     17.73
=================================  ======

Clock gating: of the 11,611 flops (180 of them spare), 6,344 (54.6%) sit behind one of the 710 clock
gates, found by tracing each gate's output through the tree's buffers to its sinks. A gate's enable
duty is the share of the workload's time in which its ENA pin is high, read from the activity that
sign-off annotated (``activity/activity.tcl`` of the sign-off run). Weighted by the flops behind each
gate, the duty is 0.0060. The output FIFO's entries (303 gates, 2,432 flops) are enabled 0.03% of the
time, the swap registers' corrections and hops (243 gates, 2,304 flops) 0.14%, and the engines'
stages about 2.0%. Release 1.1's split on the same build is the same to 0.01 mW, except the clock
tree's 8.38 mW and clock power's 9.67 mW.

Before and after
----------------

Release 1.2 (ECO configuration) in run 026 and run 027, by sign-off (5% OCV, the specification's
uncertainty):

=======================================  ==============  ==============
Figure                                   Run 026         Run 027
=======================================  ==============  ==============
setup, func, SS (ps)                     +13.0           +13.0
setup, func, TT (ps)                     +160.6          +160.6
setup, func, FF (ps)                     +240.4          +240.4
hold, func, FF (ps)                      +12.0           +12.0
hold, func, SS (ps)                      +23.7           +23.7
hold, scan_shift, FF (ps)                +12.0           +12.0
hold, scan_shift, SS (ps)                +25.1           +25.1
setup, scan_shift, SS (ps)               +4,478.8        +4,478.8
clock skew (ps)                          66.5            66.5
port registers from their mean (ps)      20.8            20.8
IR drop on VDD                           1.25% (8.8 mV)  1.25% (8.76 mV)
IR drop on VSS                           not recorded    1.05% (7.37 mV)
power (mW)                               106.41          106.41
wire length (um)                         346,559         346,559
timed endpoints                          49,465          49,465
cell area (um2)                          10,682.7        10,682.7
nets rerouted by the ECO                 103             103
bench, high_water run (simulated us)     46              76
=======================================  ==============  ==============

The worst setup path is the same as in run 026, m_axis_tready to u_frontend.u_stream_out.fill[4].
The worst hold paths at FF, each mode in its own session, run from a CORDIC output to an engine stage
register in func (+12.0 ps) and from s_axil_bready to the AXI slave's BVALID register in scan_shift
(+12.1 ps).

What was not checked
--------------------

* The layout was not changed, so run 027 proves that release 1.2 rebuilds from its commit and signs
  off with the hand-off additions; it measured nothing new in the layout beyond the views, the power
  split and the VSS drop that run 026's record left out.
* Sign-off's mutant draw on the patched sources did not land in the new logic; the four planted
  faults stand in for it.
* In the ctrl reset sweep, a reset asserted in the half core cycle before a ctrl_clk edge finds
  AWREADY and WREADY still high, and the master completes its write handshake at that edge. The
  specification holds READY low from the reset's first ctrl_clk edge, and release 1.2's bench checks
  it from there on; whether the requirement that no port accepts a transfer in reset counts that
  edge is not settled, and the point is listed in the README.
* The new bench cases predict the offered push from the frontend's step schedule with one engine;
  they do not run with two or three engines.
* ``.ci/run`` was timed at commit cd93707 (23.4 minutes at four threads, ``runs/ci_time.rst``), not
  at 3f04de4, whose bench adds about 0.3 s of simulation to the ECO configuration's runs.
* The layout picture was not drawn again. It is run 026's, whose layout gave the same sign-off
  figures as run 027's; the two builds' files were not compared, since run 026's build is gone.
