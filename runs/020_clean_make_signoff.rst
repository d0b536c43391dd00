make signoff from an empty build: routed to zero, failed only on stale pending rows
===================================================================================

Run 020 is ``make signoff NUM_CORES=14`` on a clean checkout of commit 9f93a5e, whose flow is run
018's (commit d0235dd, the clock tree without the double-spacing rule) with comments changed, with
an empty build folder, in one command. It built every stage, ran ``signoff run`` in full with
``--record``, then every own check with its failing cases. The checkout lay outside the project's
usual place, where sign-off finds no copy of the specification's lock to compare with, so its lock
check was not applicable (run 021, in the project's checkout, compared it and passed).

Time by stage, from the start of the command to each stage's database (wall clock, fourteen threads
where a stage uses them):

===========================  ==========  =========================================================
Stage                        Minutes     Result
===========================  ==========  =========================================================
synthesis                    2.4         63,631 cells
floorplan, power grid        1.6         964 M7 strap ends carried 60 nm further
placement                    13.3        15,086 um2, 57%
scan chains                  0.4         8 chains
clock trees and shift        11.7        setup +0.6 ps, hold +8.1 ps, 2,268 hold cells, 16,121 um2
global route with repair     9.1         overflow 0, 459,748 um, setup +0.5 ps, hold +10.0 ps
detailed routing             22.6        0 violations, 0 antenna violations
ECO, both modes              6.4         both met, nothing changed
finish (GDS, SPEF)           4.6         setup +11.4 ps, hold +5.1 ps (flow's own, extracted)
``signoff run``              24.7        below
own checks                   38          every one passed and failed on its bad inputs
===========================  ==========  =========================================================

The command took 134 minutes in all.

The tree, global-route and detailed-routing figures equal run 018's to the last digit: the flow is
repeatable at a fixed thread count.

Detailed routing
----------------

The router's own lines (pin access, then each iteration):

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:01:55, elapsed time = 00:04:32, memory = 528.55 (MB), peak = 586.96 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 14034.
   [INFO DRT-0267] cpu time = 01:19:41, elapsed time = 00:06:39, memory = 9821.31 (MB), peak = 11111.72 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 1630.
   [INFO DRT-0267] cpu time = 01:12:08, elapsed time = 00:06:13, memory = 10506.90 (MB), peak = 11949.96 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 962.
   [INFO DRT-0267] cpu time = 00:31:02, elapsed time = 00:02:47, memory = 10494.91 (MB), peak = 12024.04 (MB)
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0267] cpu time = 00:13:34, elapsed time = 00:01:25, memory = 10437.51 (MB), peak = 12024.04 (MB)
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 03:16:47, elapsed time = 00:17:11, memory = 10437.61 (MB), peak = 12024.04 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The floorplan check on the routed database passed: 1,011 reserved M7 tracks blocked, 45 routed M7
shapes, none on a reserved track.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL julgoldite_ddc (not signed off): 24 passed; failed: routing, drc, lvs; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  routing      6 of 7 items passed, 889 s
           fail pending/*: nothing fails under the pending row julgoldite_ddc:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1050 s
           fail pending/*: nothing fails under the pending row julgoldite_ddc:drc: remove the row
   FAIL  lvs          7 of 8 items passed, 366 s
           fail pending/*: nothing fails under the pending row julgoldite_ddc:lvs: remove the row

Every item of routing, drc and lvs passed (0 rule violations, 0 shorts, 0 of 70,342 signal nets
open; 0 DRC markers in the 60 of 300 windows that the deck ran on; 0 LVS shorts and opens, 0 of 349
ports without their label); each check failed only on the pending row left from run 017. The rows
then went (commit 957efb9), and run 021 builds that commit again from an empty build.

==========================  ==========================================  ==========================================
Check                       Run 017 (rule on, two iterations)           Run 020
==========================  ==========================================  ==========================================
func setup at SS            +6.3 ps                                     +14.4 ps
func hold at FF             +6.0 ps                                     +5.1 ps
scan_shift hold, SS / FF    +26.1 / +6.0 ps                             +23.3 / +5.1 ps
clock skew, worst domain    65.5 ps                                     67.5 ps (limit 80 ps)
clock insertion, largest    304.5 ps                                    319.2 ps (limit 350 ps)
clock slew at TT            22.5 ps                                     23.8 ps (limit 60 ps)
port registers              21.6 ps                                     20.3 ps (limit 30 ps)
ir                          1.25% at 105.8 mW                           1.25% (8.76 mV) on VDD, 1.05% on VSS, 105.8 mW
wire (routed)               340,153 um                                  339,176 um, 644,114 vias
routing                     1,257 violations, 116 shorts                0 violations, 0 shorts, 0 open nets
drc                         58 markers in 6 rules                       0 markers
lvs                         66 shorts                                   0 shorts, 0 opens
==========================  ==========================================  ==========================================

Worst paths in the sign-off run's reports (OpenSTA, extracted, 5% OCV):

.. code-block:: text

   func, setup at SS
     +14.4 ps  m_axis_tready (input port) -> u_frontend.u_stream_out.fill[4]
     +16.1 ps  u_frontend.frame_cycle[2] -> u_frontend.resp_rdata[17]
     +24.1 ps  u_frontend.frame_cycle[2] -> u_frontend.swap_correction[26]
   func, hold at FF
     +5.1 ps   u_frontend.start_context[0] -> u_frontend.g_engine[0].u_engine.stage_a[180]
     +5.5 ps   u_filter_bank.u_readout.bin_rd_data[26] -> u_frontend.g_engine[0].u_engine.sample_real[10]
     +5.5 ps   u_frontend.g_engine[0].u_engine.u_cordic.z_entry[0] -> u_frontend.g_engine[0].u_engine.stage_a[130]
   scan_shift, setup at SS
     +4493.0 ps  scan_lockup_ctrl_clk_to_core_clk -> u_frontend.u_swap_registers.g_correction[60].value[3]
     +4502.7 ps  scan_lockup_lane_clk_3_to_core_clk -> u_frontend.g_engine[0].u_engine.u_farrow.product_part[0][14]
     +4515.3 ps  scan_lockup_lane_clk_1_to_core_clk -> u_filter_bank.u_coef_store.ram_address[3]
   scan_shift, hold at FF: the same three paths as func
   scan_shift, hold at SS
     +23.3 ps  scan_in[2] (input port) -> u_link.g_lane[0].u_eb.read_gray[4] (SI)
     +28.7 ps  u_filter_bank.u_fft.word_1[31] -> u_filter_bank.u_fft.u_butterfly.a_i[15]
     +30.5 ps  u_filter_bank.u_mac.even_value[14] -> u_filter_bank.u_mac.even_value[12]

The exceptions check notes the shift waiver at the link's first synchronizer stages (constraints
for scan_shift, line 53) as a false path inside one clock that sign-off does not prove; the
scan-shift check's trace proves it on this final netlist (56 of 56 first stages take SE from
scan_en) and fails on the copy fed from test_mode.

Own checks
----------

Each passed and failed on its bad inputs: the four-state check, check-routed (and a wire put on a
reserved track), the SLVT share (and a 5% limit), the scan-shift simulation of all eight chains with
the waiver trace (and swapped scan inputs, and a first stage's SE from test_mode), the Gray buses
(and a first stage moved, and a 1 ps spread limit), the clock report in func and for scan_clk in
scan_shift (and six buffers on a leaf, and a missing database), the floorplan check (and bad
settings, and a misplaced macro and pin), the views with the LEF check, and the Liberty comparison
(and the SS view missing, and the shift view in its place).

``make gray-bus`` on the extracted layout, at SS (worst bit, spread; FF in brackets), in ps:

.. code-block:: text

   lane 0 write pointer  109.8, 39.0  (56.6, 19.9)    lane 0 read pointer  102.3, 29.1  (51.7, 14.0)
   lane 1 write pointer  110.7, 40.0  (57.3, 20.6)    lane 1 read pointer  105.0, 31.9  (53.1, 15.4)
   lane 2 write pointer  109.4, 37.3  (56.5, 19.2)    lane 2 read pointer   99.7, 25.9  (50.8, 12.7)
   lane 3 write pointer  109.6, 37.6  (56.4, 19.1)    lane 3 read pointer  115.6, 27.9  (58.2, 13.5)
   gray_bus: PASS, 8 buses

``make clock-report`` (largest insertion and skew): core_clk 319.2 ps and 67.5 ps at SS, 212.2 and
47.6 ps at FF; ctrl_clk 282.9 and 30.9 ps at SS; the lane clocks 172.7 to 178.9 ps and at most 22.8
ps at SS; scan_clk in scan_shift 319.2 and 67.5 ps at SS, 212.2 and 53.7 ps at FF.

The four restart runs of sign-off's gate simulation on the final netlist (three random starts and
all ones), each put through ``scripts/restart_table.py``, give a table equal to the RTL's
(``doc/parts/restart_table.rst``) line for line: release at count 2545 and first sample at count
5202 from the captured SYSREF edge for each of the eight restarts, spread 0.

What to try next
----------------

1. Run 021: the same build at commit 957efb9, which has no pending row, from an empty build in the
   project's checkout so that sign-off compares the lock, then ``signoff run --release``.
2. Hold at FF is +5.1 ps, inside the engine's stage-a registers. It is met, and the ECO stage
   leaves it; a larger hold margin at the fast corner would come from the hold repair's margin in
   the global-route stage, at the cost of delay cells in the densest banks.
