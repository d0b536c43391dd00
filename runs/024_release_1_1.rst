Release 1.1: make signoff from an empty build gives SIGNOFF PASS with hold of +12.0 ps at FF and spare cells
===========================================================================================================

Run 024 is ``make signoff NUM_CORES=12`` on a clean checkout of commit d5e8d87 in the project's
checkout folder with an empty build folder, in one command of 95 minutes (5,712 s): every stage to
the GDS, ``signoff run`` in full, then every own check with its failing cases. It ended with status
0. Its sign-off ended

.. code-block:: text

   SIGNOFF PASS julgoldite_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed and failed on its bad inputs. ``signoff run signoff/julgoldite_ddc.toml
--release -j 10 --out build/signoff/release`` then ran on the same build from the same checkout in
17 minutes and ended

.. code-block:: text

   SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` comparing the figures to ``runs/signoff.csv`` as the ``--record`` of the
same run wrote them. After both, the checkout was moved to commit 5a4bd87, which changes only the
timing views' constraints and the Liberty compare, and ``make views liberty-compare
liberty-compare-fault hold-paths`` rebuilt only the views on the same build (no layout stage ran
again) and passed; its comparison is in ``runs/views_liberty_comparison.rst``.

Changes against release 1.0 (run 021)
-------------------------------------

- Timing views: an early and a late Liberty view per mode and corner, each corner in its own
  session, with the block's OCV in the arcs; scan_shift views time the registers behind the clock
  gates.
- Hold: repair margins of 16 ps at the tree and global-route stages, 10 ps in shift repair, and an
  ECO stage that repairs any mode under 10 ps at FF on the routed, extracted layout, reads the
  constraints after the parasitics (as sign-off picks the port budgets' reference registers), and
  repairs slew violations that routing leaves (run 023 found both).
- Spare-cell islands from placement on.

.. code-block:: text

   ===============================  ====================  ==========================
   Figure (sign-off unless named)   Release 1.0 (run 021)  Release 1.1 (run 024)
   ===============================  ====================  ==========================
   func setup at SS / TT / FF       +14.4 / +161.0 / +242.8 ps  +19.6 / +163.6 / +242.3 ps
   func hold at SS / TT / FF        +25.4 / +14.6 / +5.1 ps     +25.6 / +20.8 / +12.0 ps
   scan_shift setup at SS           +4,493.0 ps           +4,479.0 ps
   scan_shift hold at SS / TT / FF  +23.3 / - / +5.1 ps  +23.1 / +18.2 / +12.0 ps
   clock skew, worst domain         67.5 ps               66.6 ps
   clock slew at TT                 23.8 ps               27.9 ps
   port registers                   20.3 ps               20.9 ps
   largest insertion (make          319.2 ps (core_clk,   319.7 ps (scan_clk, SS);
   clock-report)                    scan_clk, SS)         core_clk 311.7 ps
   ir (VDD)                         1.25% (8.76 mV)       1.25% (8.76 mV)
   power at TT                      105.8 mW              106.4 mW
   cells, synthesized netlist       63,621                63,621
   cells placed (sign-off)          -                    72,586
   cells, final (make slvt-share)   69,227, SLVT 16.2%    72,586, SLVT 15.5%
   std-cell area (flow, final)      16,129 um2            16,518 um2
   hold buffers at the tree stage   2,268                 4,324
   row use at global route (make    55.6% overall, 2 of   57.7% overall, 6 of 81
   row-density)                     81 windows at 80% or  windows at 80% or more,
                                    more, densest 81.3%   densest 84.6% (stream out)
   spare cells (make spare-cells)   none                  90 islands, 1,260 cells
   Gray buses at SS (make gray-bus) worst 115.6 ps,       worst 112.9 ps, spread at
                                    spread at most 40.0   most 43.5 ps (limits 470
                                    ps                    and 120 ps)
   timing views, early clock-to-    +124.1 ps at SS       +0.00 ps (every arc within
   output of m_axis_tvalid, view    (write_timing_model's  0.005 ps, both modes, SS
   less block                       one arc)               and FF)
   ===============================  ====================  ==========================

The 1.0 before-figures of the row use, the hold buffers and the Liberty compare were measured on run
021's build before the machine was replaced (the build is gone); the rest are from run 021's record.

Worst paths per mode (sign-off):

- func setup at SS, +19.6 ps: m_axis_tready to u_frontend.u_stream_out.fill[4] (the input budget
  of the stream's back-pressure), then +20.0 ps, u_frontend.dispatching to
  u_frontend.resp_rdata[17].
- func hold at FF, +12.0 ps: u_frontend.g_engine[0].u_engine.u_cordic.out_imag[15] to
  u_frontend.g_engine[0].u_engine.stage_2[79].
- scan_shift hold at FF, +12.0 ps: the same path (sign-off times the D pins in shift too); setup at
  SS +4,479.0 ps, scan_lockup_ctrl_clk_to_core_clk to a swap register's SI pin on the falling-edge
  lockup latch.

Spare cells
-----------

``make spare-cells`` on the final database: 90 islands, 1,260 cells, 169.3 um2, 1.57% of the
standard-cell area, farthest row point 12.9 um from an island (limit 15 um). By type: SDFHx1 180,
NAND2x1 180, NOR2x1 180, INVx1 180, AOI22x1 90, OAI22x1 90, AO22x1 90, XNOR2x1 90, BUFx2 90 and
TIELOx1 90 (all LVT). The islands are drawn in ``runs/spares.png`` (magenta, enlarged, over the
placement coloured by subsystem). Sign-off's structure, equivalence and crossing checks passed with
them present, with no entry for them. The spare flops are on the clock trees and in the scan chains
(8 chains of 1,449 and 1,450 flops; ``make scan-shift`` shifted its patterns through all eight).
Row use rose by 2.1 points overall at global route, with four more windows at 80% or more: the
islands, and the hold buffers that the 16 ps margin added at the tree stage (4,324 against 2,268),
take the room. Detailed routing converged to zero violations.

Hold at FF: 20 worst paths before and after
-------------------------------------------

``make hold-paths`` (the script of commit 8802e95 onwards, parasitics read before the
constraints), clock arrivals at the launching and capturing register and the data path's delay, in
ps. Before is run 023 (the first 1.1 run, whose ECO stage read the constraints before the
parasitics; release 1.0's list was not kept when the machine was replaced, and its worst path was
+5.1 ps, u_frontend.start_context[0] to g_engine[0].u_engine.stage_a[180], launch 164.7, capture
195.7, data 44.6).

Run 023, func:

.. code-block:: text

   slack  launch  capture  data   startpoint -> endpoint
     12.0   163.7    179.7   37.0 u_frontend.g_engine[0].u_engine.u_cordic.out_imag[15]$_SDFF_PN0_ -> u_frontend.g_engine[0].u_engine.stage_2[79]$_DFF_P_
     12.2   164.9    187.7   49.7 s_axil_awaddr[1] -> u_regs.u_axil_slave.request_addr[1]$_DFFE_PP_
     12.4   173.5    193.8   29.9 u_frontend.u_stream_out.g_entry[46].value[4]$_DFF_P_ -> u_frontend.u_stream_out.g_entry[32].value[6]$_DFF_P_
     12.4   173.7    188.1   35.4 u_frontend.active[22]$_SDFFE_PP0P_ -> u_frontend.swap_bin[0]$_DFF_P_
     12.5   164.2    192.3   47.9 u_frontend.g_engine[0].u_engine.u_cordic.out_real[3]$_SDFF_PN1_ -> u_frontend.g_engine[0].u_engine.stage_2[83]$_DFF_P_
     12.7   164.0    179.5   37.1 u_frontend.g_engine[0].u_engine.u_cordic.out_imag[1]$_SDFF_PN1_ -> u_frontend.g_engine[0].u_engine.stage_2[65]$_DFF_P_
     12.8   168.2    192.2   39.7 u_frontend.g_engine[0].u_engine.counter_next_1[3]$_DFF_P_ -> u_frontend.g_engine[0].u_engine.counter_next_2[3]$_DFF_P_
     12.9   171.1    203.5   90.7 u_link.u_sample_path.hist_wr_data_1[122]$_SDFFCE_PN0P_ -> u_filter_bank.u_history_1.u_memory.u_macro
     13.0   164.1    179.6   37.5 u_frontend.g_engine[0].u_engine.u_cordic.out_imag[3]$_SDFF_PN1_ -> u_frontend.g_engine[0].u_engine.stage_2[67]$_DFF_P_
     13.2   173.6    202.9   50.0 u_filter_bank.u_coef_store.ram_enable$_SDFF_PN0_ -> u_frontend.u_swap_registers.g_correction[13].value[26]$_DFF_P_
     13.3   177.5    195.8   39.9 u_filter_bank.u_fft.u_butterfly.i_sine_carry[13]$_DFF_P_ -> u_frontend.u_stream_out.g_entry[58].value[26]$_DFF_P_
     13.4    84.6    104.0   80.5 u_link.g_lane[3].u_lane_rx.state[1]$_SDFF_PN0_ -> u_link.g_lane[3].u_eb.u_buffer.u_macro
     13.5   173.5    206.2   89.0 u_filter_bank.u_mac.valid[7]$_SDFF_PP0_ -> u_filter_bank.u_bank_0.u_memory.u_macro
     13.8   174.2    206.3   52.0 u_regs.u_reg_bridge.creq_wdata[24]$_DFFE_PP_ -> u_frontend.u_swap_registers.g_correction[2].value[19]$_DFF_P_
     13.8   167.6    193.4   48.6 u_frontend.swap_counter[7]$_DFF_P_ -> u_frontend.g_engine[0].u_engine.stage_a_counter[7]$_DFF_P_
     13.9   167.7    193.1   48.1 u_frontend.swap_counter[2]$_DFF_P_ -> u_frontend.g_engine[0].u_engine.stage_a_counter[2]$_DFF_P_
     14.0   171.9    206.2   91.0 u_filter_bank.u_mac.branch_value[8]$_SDFFCE_PN1P_ -> u_filter_bank.u_bank_0.u_memory.u_macro
     14.0   169.0    194.5   29.6 u_filter_bank.u_fft.high_a[2]$_DFFE_PP_ -> u_filter_bank.u_fft.u_butterfly.b_q[5]$_DFF_P_
     14.0   157.3    191.1   48.1 u_frontend.g_engine[0].u_engine.stage_2[67]$_DFF_P_ -> u_frontend.g_engine[0].u_engine.stage_3[67]$_DFF_P_
     14.2   164.2    208.3  101.2 u_filter_bank.u_fft.low_address[2]$_DFFE_PP_ -> u_filter_bank.u_bank_1.u_memory.u_macro

Run 024, func:

.. code-block:: text

   slack  launch  capture  data   startpoint -> endpoint
     12.0   163.7    179.7   37.0 u_frontend.g_engine[0].u_engine.u_cordic.out_imag[15]$_SDFF_PN0_ -> u_frontend.g_engine[0].u_engine.stage_2[79]$_DFF_P_
     12.4   173.5    193.8   29.9 u_frontend.u_stream_out.g_entry[46].value[4]$_DFF_P_ -> u_frontend.u_stream_out.g_entry[32].value[6]$_DFF_P_
     12.4   173.7    188.1   35.4 u_frontend.active[22]$_SDFFE_PP0P_ -> u_frontend.swap_bin[0]$_DFF_P_
     12.5   164.2    192.3   47.9 u_frontend.g_engine[0].u_engine.u_cordic.out_real[3]$_SDFF_PN1_ -> u_frontend.g_engine[0].u_engine.stage_2[83]$_DFF_P_
     12.7   164.0    179.5   37.1 u_frontend.g_engine[0].u_engine.u_cordic.out_imag[1]$_SDFF_PN1_ -> u_frontend.g_engine[0].u_engine.stage_2[65]$_DFF_P_
     12.8   168.2    192.2   39.7 u_frontend.g_engine[0].u_engine.counter_next_1[3]$_DFF_P_ -> u_frontend.g_engine[0].u_engine.counter_next_2[3]$_DFF_P_
     12.8   173.6    203.3   50.0 u_filter_bank.u_coef_store.ram_enable$_SDFF_PN0_ -> u_frontend.u_swap_registers.g_correction[13].value[26]$_DFF_P_
     12.9   171.1    203.5   90.7 u_link.u_sample_path.hist_wr_data_1[122]$_SDFFCE_PN0P_ -> u_filter_bank.u_history_1.u_memory.u_macro
     13.0   164.1    179.6   37.5 u_frontend.g_engine[0].u_engine.u_cordic.out_imag[3]$_SDFF_PN1_ -> u_frontend.g_engine[0].u_engine.stage_2[67]$_DFF_P_
     13.3   177.5    195.8   39.9 u_filter_bank.u_fft.u_butterfly.i_sine_carry[13]$_DFF_P_ -> u_frontend.u_stream_out.g_entry[58].value[26]$_DFF_P_
     13.4    84.6    104.0   80.5 u_link.g_lane[3].u_lane_rx.state[1]$_SDFF_PN0_ -> u_link.g_lane[3].u_eb.u_buffer.u_macro
     13.5   174.2    206.6   52.0 u_regs.u_reg_bridge.creq_wdata[24]$_DFFE_PP_ -> u_frontend.u_swap_registers.g_correction[2].value[19]$_DFF_P_
     13.6   173.5    206.2   89.0 u_filter_bank.u_mac.valid[7]$_SDFF_PP0_ -> u_filter_bank.u_bank_0.u_memory.u_macro
     13.8   167.6    193.4   48.6 u_frontend.swap_counter[7]$_DFF_P_ -> u_frontend.g_engine[0].u_engine.stage_a_counter[7]$_DFF_P_
     14.0   167.7    193.0   48.1 u_frontend.swap_counter[2]$_DFF_P_ -> u_frontend.g_engine[0].u_engine.stage_a_counter[2]$_DFF_P_
     14.0   171.9    206.2   91.0 u_filter_bank.u_mac.branch_value[8]$_SDFFCE_PN1P_ -> u_filter_bank.u_bank_0.u_memory.u_macro
     14.0   169.0    194.5   29.6 u_filter_bank.u_fft.high_a[2]$_DFFE_PP_ -> u_filter_bank.u_fft.u_butterfly.b_q[5]$_DFF_P_
     14.0   157.3    191.1   48.1 u_frontend.g_engine[0].u_engine.stage_2[67]$_DFF_P_ -> u_frontend.g_engine[0].u_engine.stage_3[67]$_DFF_P_
     14.2   164.2    208.3  101.2 u_filter_bank.u_fft.low_address[2]$_DFFE_PP_ -> u_filter_bank.u_bank_1.u_memory.u_macro
     14.3    88.0    103.3   28.9 u_link.g_lane[2].u_eb.write_gray[4]$_SDFFE_PP0P_ -> u_link.g_lane[2].u_eb.u_read_pointer_sync.sync_stage1[0]$_DFF_P_

Run 023, scan_shift (project constraints of the mode, scan_en held at 1):

.. code-block:: text

   slack  launch  capture  data   startpoint -> endpoint
      5.0   171.5    201.5   49.7 s_axil_awaddr[1] -> u_regs.u_axil_slave.request_addr[1]$_DFFE_PP_
      9.6   171.4    200.7   53.7 s_axil_awaddr[15] -> u_regs.u_axil_slave.request_addr[15]$_DFFE_PP_
     11.8   171.5    201.9   57.1 s_axil_awaddr[10] -> u_regs.u_axil_slave.request_addr[10]$_DFFE_PP_
     12.3   171.7    190.2   44.2 s_axil_bready -> u_regs.u_axil_slave.s_axil_bvalid$_SDFFE_PN0P_
     12.6   171.4    194.2   48.3 s_axil_awaddr[4] -> u_regs.u_axil_slave.request_addr[4]$_DFFE_PP_
     12.7   171.5    197.1   51.8 s_axil_awaddr[0] -> u_regs.u_axil_slave.request_addr[0]$_DFFE_PP_
     12.9   171.1    203.5   90.7 u_link.u_sample_path.hist_wr_data_1[122]$_SDFFCE_PN0P_ -> u_filter_bank.u_history_1.u_memory.u_macro
     13.3   171.7    199.6   55.5 s_axil_awaddr[8] -> u_regs.u_axil_slave.request_addr[8]$_DFFE_PP_
     13.4   149.9    177.9   80.5 u_link.g_lane[3].u_lane_rx.state[1]$_SDFF_PN0_ -> u_link.g_lane[3].u_eb.u_buffer.u_macro
     13.5   173.5    206.2   89.0 u_filter_bank.u_mac.valid[7]$_SDFF_PP0_ -> u_filter_bank.u_bank_0.u_memory.u_macro
     14.0   171.9    206.2   91.0 u_filter_bank.u_mac.branch_value[8]$_SDFFCE_PN1P_ -> u_filter_bank.u_bank_0.u_memory.u_macro
     14.0   169.0    194.5   29.6 u_filter_bank.u_fft.high_a[2]$_DFFE_PP_ -> u_filter_bank.u_fft.u_butterfly.b_q[5]$_DFF_P_
     14.2   164.2    208.3  101.2 u_filter_bank.u_fft.low_address[2]$_DFFE_PP_ -> u_filter_bank.u_bank_1.u_memory.u_macro
     14.3   151.8    175.5   28.9 u_link.g_lane[2].u_eb.write_gray[4]$_SDFFE_PP0P_ -> u_link.g_lane[2].u_eb.u_read_pointer_sync.sync_stage1[0]$_DFF_P_
     14.3   171.9    208.3   91.2 u_filter_bank.u_mac.branch_value[8]$_SDFFCE_PN1P_ -> u_filter_bank.u_bank_1.u_memory.u_macro
     14.3   164.3    188.7   36.7 u_frontend.g_engine[0].u_engine.u_cordic.z_stage[3][13]$_DFF_P_ -> u_frontend.g_engine[0].u_engine.u_cordic.z_stage[4][10]$_DFF_P_
     14.3   166.5    194.4   37.8 u_filter_bank.u_fft.u_butterfly.top_2[8]$_DFF_P_ -> u_filter_bank.u_fft.u_butterfly.top_3[8]$_DFF_P_
     14.4   172.5    206.2   91.0 u_filter_bank.u_mac.branch_value[15]$_SDFFCE_PN0P_ -> u_filter_bank.u_bank_0.u_memory.u_macro
     14.7   171.6    192.1   32.6 spare_05_sdfh_1 -> u_link.u_registers.sticky[12]$_SDFF_PN0_
     14.7   175.0    199.7   32.8 spare_00_sdfh_1 -> spare_01_sdfh_0

Run 024, scan_shift:

.. code-block:: text

   slack  launch  capture  data   startpoint -> endpoint
     12.3   171.7    190.2   44.2 s_axil_bready -> u_regs.u_axil_slave.s_axil_bvalid$_SDFFE_PN0P_
     12.6   171.4    194.2   48.3 s_axil_awaddr[4] -> u_regs.u_axil_slave.request_addr[4]$_DFFE_PP_
     12.6   171.4    197.1   51.8 s_axil_awaddr[0] -> u_regs.u_axil_slave.request_addr[0]$_DFFE_PP_
     12.9   171.1    203.5   90.7 u_link.u_sample_path.hist_wr_data_1[122]$_SDFFCE_PN0P_ -> u_filter_bank.u_history_1.u_memory.u_macro
     13.3   171.7    199.6   55.5 s_axil_awaddr[8] -> u_regs.u_axil_slave.request_addr[8]$_DFFE_PP_
     13.4   149.9    177.9   80.5 u_link.g_lane[3].u_lane_rx.state[1]$_SDFF_PN0_ -> u_link.g_lane[3].u_eb.u_buffer.u_macro
     13.6   173.5    206.2   89.0 u_filter_bank.u_mac.valid[7]$_SDFF_PP0_ -> u_filter_bank.u_bank_0.u_memory.u_macro
     14.0   171.9    206.2   91.0 u_filter_bank.u_mac.branch_value[8]$_SDFFCE_PN1P_ -> u_filter_bank.u_bank_0.u_memory.u_macro
     14.0   169.0    194.5   29.6 u_filter_bank.u_fft.high_a[2]$_DFFE_PP_ -> u_filter_bank.u_fft.u_butterfly.b_q[5]$_DFF_P_
     14.2   164.2    208.3  101.2 u_filter_bank.u_fft.low_address[2]$_DFFE_PP_ -> u_filter_bank.u_bank_1.u_memory.u_macro
     14.3   151.8    175.5   28.9 u_link.g_lane[2].u_eb.write_gray[4]$_SDFFE_PP0P_ -> u_link.g_lane[2].u_eb.u_read_pointer_sync.sync_stage1[0]$_DFF_P_
     14.3   171.9    208.3   91.2 u_filter_bank.u_mac.branch_value[8]$_SDFFCE_PN1P_ -> u_filter_bank.u_bank_1.u_memory.u_macro
     14.3   164.3    188.7   36.7 u_frontend.g_engine[0].u_engine.u_cordic.z_stage[3][13]$_DFF_P_ -> u_frontend.g_engine[0].u_engine.u_cordic.z_stage[4][10]$_DFF_P_
     14.3   166.5    194.4   37.8 u_filter_bank.u_fft.u_butterfly.top_2[8]$_DFF_P_ -> u_filter_bank.u_fft.u_butterfly.top_3[8]$_DFF_P_
     14.4   172.5    206.2   91.0 u_filter_bank.u_mac.branch_value[15]$_SDFFCE_PN0P_ -> u_filter_bank.u_bank_0.u_memory.u_macro
     14.7   171.6    192.1   32.6 spare_05_sdfh_1 -> u_link.u_registers.sticky[12]$_SDFF_PN0_
     14.7   175.0    199.7   32.8 spare_00_sdfh_1 -> spare_01_sdfh_0
     14.8   153.2    189.0   91.1 u_link.g_lane[1].u_lane_rx.write_word[23]$_DFF_P_ -> u_link.g_lane[1].u_eb.u_buffer.u_macro
     14.8   155.3    179.5   29.0 u_link.g_lane[0].u_lane_rx.decoded[34]$_SDFF_PN0_ -> u_link.g_lane[0].u_lane_rx.decoded_before[33]$_DFF_P_
     14.8   158.0    181.2   31.3 u_link.g_lane[1].u_eb.u_read_pointer_sync.sync_stage1[3]$_DFF_P_ -> u_link.g_lane[1].u_eb.write_count[4]$_SDFFE_PP0P_

The report's worst scan_shift path (+12.3 ps) is 0.3 ps above sign-off's (+12.0 ps), whose shift
analysis also times the engine's D-pin path behind its clock gate, which OpenSTA with scan_en held
at 1 leaves untimed.

What went unchecked
-------------------

- Paths through the five kit memories, their power and the IR drop over them are estimates (typical
  views derated 10%, assumed power); DRC and LVS take the memories as their LEF pins, and LVS traces
  metal and vias only (the kit has no LVS deck). DRC ran its deck on 60 of the die's 300 windows.
- Equivalence holds with scan_en at 0 and leaves the scan outputs out; 4 of 35,963 compare points
  of the RTL comparison rest on 20,000 random cycles.
- No metal-only change has been made with the spare cells yet; that they can be used is argued from
  their connections, not shown.
- The CI time was measured on commit 44f80b6 (``runs/ci_time.rst``), not on this commit; the later
  commits change no step that CI runs.
