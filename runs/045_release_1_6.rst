Release 1.6: the link mend signed off
=====================================

Run 045 is ``make signoff NUM_CORES=12`` on a clean checkout of commit bf10b2a from an empty build,
then ``make signoff-release NUM_CORES=6`` on the same build, started once the sign-off run of
``make signoff`` had ended and run beside the own checks. Commit bf10b2a is run 044's (the link mend,
the clock check with memory pins, the views' label, the link bench in the own checks) with the tree
stage's buffer for far registers.

.. code-block:: text

   SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (make signoff)
   SIGNOFF PASS julgoldite_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels           (signoff run --release)
   clocks slew/func/TT: 26.347 ps (at most 60), u_regs.u_axil_slave.request_wdata[6]$_DFFE_PP_/CLK; 0 of 11692 pins over

Every own check passed and each failed on its bad inputs, the link bench's two and the clock check's
late memory pin among them. The tree stage moved the two ctrl reset synchronizer stages to a buffer of
their own (``cts: 2 registers of clkbuf_3_3__f_ctrl_clk_int more than 40 um away moved to
clknet_far_0``), and nothing else in the tree changed: the tree stage read the same +7.0 ps and +15.1
ps as run 044.

===========================  ===================  ===================
Stage                        Run 045 setup, hold  Run 042 setup, hold
===========================  ===================  ===================
tree, func                   +7.0, +15.1          +9.1, +14.3
global route, repaired       +3.0, +16.0          +0.4, +16.0
ECO func round, before       +31.9, +8.6          +27.0, +8.5
ECO func round, after        +31.8, +14.2         +27.0, +14.0
ECO shift round              +4,482.8, +14.2      +4,487, +13.5
final                        +31.8, +14.2         +27.0, +14.0
sign-off                     +32.1, +14.2         +27.0, +13.3
===========================  ===================  ===================

Stages give setup at SS and hold at FF from their own ``slack.txt`` or log, in ps; sign-off's hold is
the worse of func and scan_shift. The ECO's func round added 9 hold buffers, the shift round changed
nothing, so the last setup round did not run.

==========================  ===============  ===============
Figure                      Run 045          Run 042
==========================  ===============  ===============
power (TT, workload)        89.27 mW         89.49 mW
placed cells                72,696           72,964
cell area                   10,684.2 um2     10,738.5 um2
routed wire                 343,565 um       345,892 um
core_clk at SS              299.5 / 49.6 ps  309.4 / 67.1 ps
ctrl_clk at SS              320.2 / 35.0 ps  297.0 / 35.1 ps
scan_clk at SS              320.7 / 70.7 ps  316.1 / 73.7 ps
worst data slew             311.3 ps         317.2 ps
IR drop VDD / VSS           0.80% / 0.86%    0.80% / 1.00%
SLVT share                  16.3%            16.1%
==========================  ===============  ===============

Clock figures are insertion and skew from ``make clock-report``; run 045's count the memory clock pins
with the registers, run 042's the registers alone. The Gray-bus table of the integration notes is this
run's. The bench's restart log gives the committed restart table row for row. Sign-off's mutant draw
put none of its 50 mutants in the high-water logic, and its three survivors are the three that the
verification plan shows to change no port. ``make view-diff``, ``make port-groups``, ``make
hold-cells``, ``make gate-paths`` and ``make register-paths`` were not run.
