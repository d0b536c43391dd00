Release 1.4: make signoff from an empty build gives SIGNOFF PASS at 89.50 mW
============================================================================

Run 037 is ``make signoff NUM_CORES=12`` on a clean checkout of commit b7bacfd from an empty build,
then ``make signoff-release NUM_CORES=12`` on the same build and ``make view-diff`` against release
1.3's views of run 034. Commit b7bacfd has the RTL of commit ef8e67d (RTL freeze of release 1.4) and
adds the ECO stage's slow-corner setup round (design review R58) to run 036's flow.

.. code-block:: text

   SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (make signoff)
   SIGNOFF PASS julgoldite_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels           (signoff run --release)
   pass  power_mw: 89.498 (at most 95)

Every own check passed and failed on its bad inputs, the four planted faults among sign-off's checks.
Every stage up to the ECO stage's scan_shift round gave run 036's figures one for one. The setup
round then found 22 endpoints at -10.8 ps, swapped one cell to a faster threshold, rerouted two nets
and left +16.9 ps, which sign-off reads the same.

Release 1.4 against release 1.3
-------------------------------

Both from ``make signoff`` on an empty build; release 1.3 is run 034. Power figures are sign-off's
power run (the workload, TT, func), split by ``make power-report``.

=======================================  ==========================  ==========================
Figure                                   Release 1.3 (run 034)       Release 1.4 (run 037)
=======================================  ==========================  ==========================
power of the workload                    106.92 mW                   89.50 mW
  internal, switching, leakage           49.99, 7.30, 1.63 mW        32.64, 7.22, 1.63 mW
  clock, sequential, combinational       10.10, 7.15, 5.75 mW        10.00, 7.15, 5.77 mW
  macro group (with assumed 48.00 mW)    83.91 mW                    66.58 mW
  the ten memories' Liberty power        35.9 mW                     18.6 mW
  clock tree buffers                     8.68 mW                     8.50 mW
flops behind a clock gate                6,344 of 11,684 (54.3%)     6,344 of 11,684 (54.3%)
synthesized cells (sign-off's count)     64,138                      63,983
placed cells                             73,736                      73,373
cell area                                10,873.6 um2                10,841.6 um2
windows at 80% at global route           7 of 81 (densest 90.9%)     8 of 81, 86.1% (run 035)
routed wire                              354,224 um                  347,660 um
setup at SS, func                        +17.7 ps                    +16.9 ps
hold at FF, func and scan_shift          +12.2, +11.7 ps             +12.1, +12.1 ps
core_clk at SS: largest insertion, skew  292.7, 39.4 ps              301.0, 54.9 ps
ctrl_clk at SS: largest insertion, skew  306.6, 35.6 ps              295.3, 35.7 ps
scan_clk at SS: largest insertion, skew  312.8, 59.5 ps              317.4, 71.3 ps
IR drop, VDD and VSS                     1.25%, 1.05%                0.80% (5.57 mV), 1.01% (7.04 mV)
SLVT share                               15.0%                       16.0%
=======================================  ==========================  ==========================

The memories' rows (Liberty power in mW, from sign-off's power/instances.tsv; the assumed power of
``power.macro_mw`` comes on top and does not change):

=================================  ============  ============  ==============================
Memory                             Run 034       Run 037       Clock
=================================  ============  ============  ==============================
elastic buffers 0 to 3, each       3.06          0.31          read port gated, read window
history 0, history 1               2.99, 3.00    1.19, 1.19    gated, own enable
context                            2.99          0.25          gated, own enable
coefficients                       2.99          2.99          ungated
FFT banks 0 and 1                  5.86, 5.87    5.86, 5.87    ungated, two pins each
=================================  ============  ============  ==============================

The ten largest consumers by module in run 037, memories with their assumed power: FFT bank 0 10.97,
FFT bank 1 10.94, history 0 10.21, history 1 10.20, context store 9.28, clock tree buffers 8.50,
coefficient store 8.19, engine 0 4.77, FFT 3.53, MAC 1.94 mW. The register gates and their duty are
release 1.3's (808 gates after the tree stage's copies, duty 0.0060 weighted by flops). The gated
memory clocks carry 3.8% (elastic buffers), 37.0% and 36.7% (histories) and 4.1% (context) of
core_clk's edges in the workload (the transition rates of sign-off's activity on run 035's
global-route netlist, whose logic is run 037's). The tree's buffers were not split by gate and level.

Worst paths (sign-off, extracted):

- func setup at SS, +16.9 ps: s_axil_arvalid to ``u_regs.u_axil_slave.s_axil_rdata[17]`` (the input's
  budget against its reference register's arrival), the path that run 036 missed.
- func and scan_shift hold at FF, +12.1 ps: ``u_filter_bank.u_fft.pending_data[40]`` to the write data
  of FFT bank 1's memory.

Views: the LEF check and the Liberty compare pass, the compare's largest difference 0.00 ps. The LEF
abstract equals release 1.3's line for line (5,432 lines). Every port group's timing differs from
release 1.3's, by up to 175.1 ps on the sync_n clock-to-output transition table at SS and 79.7 ps at
FF (``make view-diff``), since the cells under the ports were placed anew.

Not run or not checked: ``make gate-paths`` and ``make register-paths`` were not run on this build,
so the paths into the gates' enables have no figure from the release layout (run 035's tree stage
gave the context gate +75.4 ps with the ICGx4 gates, the other gates over +400 ps). The power
estimate at global route (89.50 mW, run 035) equals sign-off's figure here. As for every release,
the memories' timing and power are estimates from typical-only views and assumed power, LVS traces
metal and vias to cell pins only, DRC ran on 60 of 300 windows, and the workload's activity has no
glitches.

Weaknesses found by reading the change after the run, not mended at the release commit because each
mend changes the flow and needs a new run:

- The ECO stage's setup round loads the slow corner with a copy of ``read_kit_timing``'s body, reports
  with a copy of ``report_stage_timing`` without its hold lines, and extracts with a copy of
  ``extracted_parasitics`` for one corner. The three procedures of ``flow/kit.tcl`` and
  ``flow/timing.tcl`` could take the list of corners instead.
- The setup round mends the two-corner session's reading of the AXI4-Lite input budgets at the last
  stage only. The tree, global-route and earlier ECO rounds still read those inputs from the fast
  arrival of their reference register, so their setup figures for them are optimistic and their hold
  repair can spend setup there that sign-off does not see (the HB4 cell on s_axil_arvalid in run 036).
