Timing views against the block's own timing
===========================================

Release 1.1 (run 024)
---------------------

``make liberty-compare`` on run 024's final database and SPEF (commit 5a4bd87, views rebuilt on the
build of ``make signoff`` at commit d5e8d87, whose layout is the same): every compared arc of both
modes at SS and FF, one bit of each bus and every port group, matches the block's own timing with
OCV. The compare ended

.. code-block:: text

   largest difference of a rise or fall figure: +0.00 ps (func SS m_axis_tuser[0] core_clk late fall)
   0 figures beyond 2.0 ps or on one side alone

and ``make liberty-compare-fault`` failed, as it must, on each of its four cases: the SS view
missing, the scan-shift view read as func, an early view whose clock-to-output comes from the
latest path (release 1.0's form), and shift constraints that hold scan_en at the port. In
scan_shift the views now time m_axis_tdata, m_axis_tuser, scan_in[1] and scan_in[5] to [7],
scan_out[0] and scan_out[7], which sit behind clock gates: the views' constraints hold scan_en at
its loads other than the clock gates, so the clock passes the gates, and the gates add a clock
gating check on scan_en (setup 1,499 ps at SS, which the top meets by holding scan_en through
shift). The table, as scripts/liberty_compare.py wrote it (generated; view less block in ps):

.. code-block:: text

   ==========  ================  ==========  =====  ========  ==================  ========  ==================
   Mode        Port              Clock       Check  SS block  SS view less block  FF block  FF view less block
   ==========  ================  ==========  =====  ========  ==================  ========  ==================
   func        lane_data_0[0]    lane_clk_0  setup  37.47     +0.00               -1.72     +0.00
   func        lane_data_0[0]    lane_clk_0  hold   39.14     +0.00               36.59     +0.00
   func        lane_data_1[0]    lane_clk_1  setup  30.99     +0.00               -6.25     +0.00
   func        lane_data_1[0]    lane_clk_1  hold   47.29     +0.00               42.19     +0.00
   func        lane_data_2[0]    lane_clk_2  setup  37.52     +0.00               -1.43     +0.00
   func        lane_data_2[0]    lane_clk_2  hold   40.11     +0.00               36.52     +0.00
   func        lane_data_3[0]    lane_clk_3  setup  41.11     +0.00               0.96      +0.00
   func        lane_data_3[0]    lane_clk_3  hold   34.72     +0.00               33.29     +0.00
   func        sysref            core_clk    setup  -37.90    +0.00               -66.80    +0.00
   func        sysref            core_clk    hold   131.95    +0.00               112.34    +0.00
   func        sync_n            core_clk    late   493.67    +0.00               294.70    +0.00
   func        sync_n            core_clk    early  422.22    +0.00               257.03    +0.00
   func        m_axis_tready     core_clk    setup  177.61    +0.00               53.49     +0.00
   func        m_axis_tready     core_clk    hold   154.12    +0.00               121.99    +0.00
   func        m_axis_tdata[0]   core_clk    late   488.31    +0.00               285.36    +0.00
   func        m_axis_tdata[0]   core_clk    early  419.48    +0.00               249.32    +0.00
   func        m_axis_tuser[0]   core_clk    late   389.97    +0.00               241.32    +0.00
   func        m_axis_tuser[0]   core_clk    early  328.59    +0.00               209.07    +0.00
   func        m_axis_tvalid     core_clk    late   537.13    +0.00               323.90    +0.00
   func        m_axis_tvalid     core_clk    early  367.05    +0.00               227.39    +0.00
   func        slot_strobe       core_clk    late   495.47    +0.00               301.16    -0.00
   func        slot_strobe       core_clk    early  427.90    +0.00               263.16    +0.00
   func        s_axil_awaddr[0]  ctrl_clk    setup  164.15    +0.00               46.32     +0.00
   func        s_axil_awaddr[0]  ctrl_clk    hold   165.63    +0.00               128.75    +0.00
   func        s_axil_awvalid    ctrl_clk    setup  482.52    +0.00               219.49    +0.00
   func        s_axil_awvalid    ctrl_clk    hold   136.35    +0.00               112.97    +0.00
   func        s_axil_wdata[0]   ctrl_clk    setup  -25.84    +0.00               -57.06    +0.00
   func        s_axil_wdata[0]   ctrl_clk    hold   123.38    +0.00               103.95    +0.00
   func        s_axil_wstrb[0]   ctrl_clk    setup  67.66     +0.00               -8.47     -0.00
   func        s_axil_wstrb[0]   ctrl_clk    hold   104.85    +0.00               100.65    +0.00
   func        s_axil_wvalid     ctrl_clk    setup  485.74    +0.00               221.36    +0.00
   func        s_axil_wvalid     ctrl_clk    hold   134.04    +0.00               111.70    +0.00
   func        s_axil_bready     ctrl_clk    setup  -68.79    +0.00               -71.23    +0.00
   func        s_axil_bready     ctrl_clk    hold   178.52    +0.00               129.38    +0.00
   func        s_axil_araddr[0]  ctrl_clk    setup  204.36    +0.00               66.64     +0.00
   func        s_axil_araddr[0]  ctrl_clk    hold   133.60    +0.00               114.93    +0.00
   func        s_axil_arvalid    ctrl_clk    setup  472.53    +0.00               213.30    +0.00
   func        s_axil_arvalid    ctrl_clk    hold   153.23    +0.00               119.59    +0.00
   func        s_axil_rready     ctrl_clk    setup  2.81      +0.00               -38.44    +0.00
   func        s_axil_rready     ctrl_clk    hold   118.38    +0.00               100.25    +0.00
   func        s_axil_awready    ctrl_clk    late   406.27    +0.00               240.02    +0.00
   func        s_axil_awready    ctrl_clk    early  342.64    +0.00               207.48    +0.00
   func        s_axil_wready     ctrl_clk    late   458.82    +0.00               265.25    +0.00
   func        s_axil_wready     ctrl_clk    early  389.93    +0.00               230.74    +0.00
   func        s_axil_bresp[1]   ctrl_clk    late   449.56    +0.00               264.15    +0.00
   func        s_axil_bresp[1]   ctrl_clk    early  379.58    +0.00               229.47    +0.00
   func        s_axil_bvalid     ctrl_clk    late   389.18    +0.00               231.21    +0.00
   func        s_axil_bvalid     ctrl_clk    early  332.81    +0.00               201.88    +0.00
   func        s_axil_arready    ctrl_clk    late   400.51    +0.00               239.02    +0.00
   func        s_axil_arready    ctrl_clk    early  344.60    +0.00               208.38    +0.00
   func        s_axil_rdata[0]   ctrl_clk    late   421.73    +0.00               249.87    +0.00
   func        s_axil_rdata[0]   ctrl_clk    early  350.73    +0.00               215.75    +0.00
   func        s_axil_rresp[1]   ctrl_clk    late   449.35    +0.00               264.44    +0.00
   func        s_axil_rresp[1]   ctrl_clk    early  379.47    +0.00               229.67    +0.00
   func        s_axil_rvalid     ctrl_clk    late   407.38    +0.00               239.63    +0.00
   func        s_axil_rvalid     ctrl_clk    early  343.28    +0.00               207.64    +0.00
   func        core_rst_n        core_clk    setup  -192.81   +0.00               -132.85   +0.00
   func        core_rst_n        core_clk    hold   none                          none
   func        ctrl_rst_n        ctrl_clk    setup  -191.09   +0.00               -124.05   +0.00
   func        ctrl_rst_n        ctrl_clk    hold   none                          none
   func        lane_rst_n_0      lane_clk_0  setup  -103.34   +0.00               -61.82    +0.00
   func        lane_rst_n_0      lane_clk_0  hold   none                          none
   func        lane_rst_n_0      core_clk    setup  -162.57   +0.00               -120.58   +0.00
   func        lane_rst_n_0      core_clk    hold   none                          none
   func        lane_rst_n_1      lane_clk_1  setup  -109.52   +0.00               -67.19    +0.00
   func        lane_rst_n_1      lane_clk_1  hold   none                          none
   func        lane_rst_n_1      core_clk    setup  -169.13   +0.00               -125.41   +0.00
   func        lane_rst_n_1      core_clk    hold   none                          none
   func        lane_rst_n_2      lane_clk_2  setup  -113.35   +0.00               -70.25    +0.00
   func        lane_rst_n_2      lane_clk_2  hold   none                          none
   func        lane_rst_n_2      core_clk    setup  -168.66   +0.00               -121.99   +0.00
   func        lane_rst_n_2      core_clk    hold   none                          none
   func        lane_rst_n_3      lane_clk_3  setup  -102.20   +0.00               -62.82    +0.00
   func        lane_rst_n_3      lane_clk_3  hold   none                          none
   func        lane_rst_n_3      core_clk    setup  -157.71   +0.00               -117.46   +0.00
   func        lane_rst_n_3      core_clk    hold   none                          none
   func        scan_in[0]        core_clk    setup  -115.72   +0.00               -76.48    +0.00
   func        scan_in[0]        core_clk    hold   197.27    +0.00               128.41    +0.00
   func        scan_out[0]       core_clk    late   520.57    +0.00               323.17    +0.00
   func        scan_out[0]       core_clk    early  453.93    +0.00               280.15    +0.00
   scan_shift  lane_data_0[0]    scan_clk    setup  -64.27    +0.00               -71.48    +0.00
   scan_shift  lane_data_0[0]    scan_clk    hold   154.64    +0.00               115.81    +0.00
   scan_shift  lane_data_1[0]    scan_clk    setup  -69.79    +0.00               -73.19    +0.00
   scan_shift  lane_data_1[0]    scan_clk    hold   161.57    +0.00               118.13    +0.00
   scan_shift  lane_data_2[0]    scan_clk    setup  -60.47    +0.00               -65.69    +0.00
   scan_shift  lane_data_2[0]    scan_clk    hold   151.09    +0.00               109.14    +0.00
   scan_shift  lane_data_3[0]    scan_clk    setup  -61.27    +0.00               -64.69    +0.00
   scan_shift  lane_data_3[0]    scan_clk    hold   150.55    +0.00               107.49    +0.00
   scan_shift  sysref            scan_clk    setup  -37.90    +0.00               -66.80    +0.00
   scan_shift  sysref            scan_clk    hold   131.95    +0.00               112.34    +0.00
   scan_shift  sync_n            scan_clk    late   493.67    +0.00               294.70    +0.00
   scan_shift  sync_n            scan_clk    early  422.22    +0.00               257.03    +0.00
   scan_shift  m_axis_tready     scan_clk    setup  177.61    +0.00               53.49     +0.00
   scan_shift  m_axis_tready     scan_clk    hold   154.12    +0.00               121.99    +0.00
   scan_shift  m_axis_tdata[0]   scan_clk    late   488.31    +0.00               285.36    +0.00
   scan_shift  m_axis_tdata[0]   scan_clk    early  419.48    +0.00               249.32    +0.00
   scan_shift  m_axis_tuser[0]   scan_clk    late   389.97    +0.00               241.32    +0.00
   scan_shift  m_axis_tuser[0]   scan_clk    early  328.59    +0.00               209.07    +0.00
   scan_shift  m_axis_tvalid     scan_clk    late   430.69    +0.00               265.99    +0.00
   scan_shift  m_axis_tvalid     scan_clk    early  367.05    +0.00               227.39    +0.00
   scan_shift  slot_strobe       scan_clk    late   495.47    +0.00               301.16    -0.00
   scan_shift  slot_strobe       scan_clk    early  427.90    +0.00               263.16    +0.00
   scan_shift  s_axil_awaddr[0]  scan_clk    setup  146.71    +0.00               34.90     +0.00
   scan_shift  s_axil_awaddr[0]  scan_clk    hold   186.52    +0.00               142.54    +0.00
   scan_shift  s_axil_awvalid    scan_clk    setup  465.08    +0.00               208.08    +0.00
   scan_shift  s_axil_awvalid    scan_clk    hold   157.24    +0.00               126.76    +0.00
   scan_shift  s_axil_wdata[0]   scan_clk    setup  -43.28    +0.00               -68.47    +0.00
   scan_shift  s_axil_wdata[0]   scan_clk    hold   144.27    +0.00               117.74    +0.00
   scan_shift  s_axil_wstrb[0]   scan_clk    setup  50.22     +0.00               -19.88    +0.00
   scan_shift  s_axil_wstrb[0]   scan_clk    hold   125.74    +0.00               114.44    +0.00
   scan_shift  s_axil_wvalid     scan_clk    setup  468.30    +0.00               209.95    +0.00
   scan_shift  s_axil_wvalid     scan_clk    hold   154.93    +0.00               125.49    +0.00
   scan_shift  s_axil_bready     scan_clk    setup  -86.24    +0.00               -82.65    +0.00
   scan_shift  s_axil_bready     scan_clk    hold   199.40    +0.00               143.17    +0.00
   scan_shift  s_axil_araddr[0]  scan_clk    setup  186.91    +0.00               55.22     +0.00
   scan_shift  s_axil_araddr[0]  scan_clk    hold   154.48    +0.00               128.72    +0.00
   scan_shift  s_axil_arvalid    scan_clk    setup  455.09    +0.00               201.89    -0.00
   scan_shift  s_axil_arvalid    scan_clk    hold   174.12    +0.00               133.39    +0.00
   scan_shift  s_axil_rready     scan_clk    setup  -14.64    +0.00               -49.85    +0.00
   scan_shift  s_axil_rready     scan_clk    hold   139.27    +0.00               114.04    +0.00
   scan_shift  s_axil_awready    scan_clk    late   427.15    +0.00               253.81    +0.00
   scan_shift  s_axil_awready    scan_clk    early  360.09    +0.00               218.89    +0.00
   scan_shift  s_axil_wready     scan_clk    late   479.70    -0.00               279.04    +0.00
   scan_shift  s_axil_wready     scan_clk    early  407.37    +0.00               242.15    +0.00
   scan_shift  s_axil_bresp[1]   scan_clk    late   470.44    +0.00               277.95    +0.00
   scan_shift  s_axil_bresp[1]   scan_clk    early  397.03    +0.00               240.88    +0.00
   scan_shift  s_axil_bvalid     scan_clk    late   410.07    -0.00               245.01    +0.00
   scan_shift  s_axil_bvalid     scan_clk    early  350.26    +0.00               213.29    +0.00
   scan_shift  s_axil_arready    scan_clk    late   421.40    +0.00               252.81    -0.00
   scan_shift  s_axil_arready    scan_clk    early  362.04    +0.00               219.79    +0.00
   scan_shift  s_axil_rdata[0]   scan_clk    late   442.61    +0.00               263.66    +0.00
   scan_shift  s_axil_rdata[0]   scan_clk    early  368.18    +0.00               227.16    +0.00
   scan_shift  s_axil_rresp[1]   scan_clk    late   470.24    +0.00               278.23    +0.00
   scan_shift  s_axil_rresp[1]   scan_clk    early  396.92    +0.00               241.08    +0.00
   scan_shift  s_axil_rvalid     scan_clk    late   428.26    +0.00               253.42    +0.00
   scan_shift  s_axil_rvalid     scan_clk    early  360.72    +0.00               219.06    +0.00
   scan_shift  core_rst_n        scan_clk    setup  none                          none
   scan_shift  core_rst_n        scan_clk    hold   none                          none
   scan_shift  ctrl_rst_n        scan_clk    setup  none                          none
   scan_shift  ctrl_rst_n        scan_clk    hold   none                          none
   scan_shift  lane_rst_n_0      scan_clk    setup  none                          none
   scan_shift  lane_rst_n_0      scan_clk    hold   none                          none
   scan_shift  scan_in[0]        scan_clk    setup  -115.72   +0.00               -76.48    +0.00
   scan_shift  scan_in[0]        scan_clk    hold   197.27    +0.00               128.41    +0.00
   scan_shift  scan_in[5]        scan_clk    setup  -85.95    +0.00               -63.22    +0.00
   scan_shift  scan_in[5]        scan_clk    hold   169.25    +0.00               115.96    +0.00
   scan_shift  scan_out[0]       scan_clk    late   520.57    +0.00               323.17    +0.00
   scan_shift  scan_out[0]       scan_clk    early  453.93    +0.00               280.15    +0.00
   scan_shift  scan_out[1]       scan_clk    late   494.10    +0.00               305.21    +0.00
   scan_shift  scan_out[1]       scan_clk    early  433.70    +0.00               266.61    +0.00
   scan_shift  scan_en           scan_clk    setup  1,519.20  +0.00               876.97    +0.00
   scan_shift  scan_en           scan_clk    hold   93.10     +0.00               75.98     +0.00
   ==========  ================  ==========  =====  ========  ==================  ========  ==================

   largest difference of a rise or fall figure: +0.00 ps (func SS m_axis_tuser[0] core_clk late fall)
   0 figures beyond 2.0 ps or on one side alone

The rest of this record is the comparison on release 1.0's layout (run 021), kept as the failing
case of the 1.0 views.

The Liberty views of julgoldite_ddc are compared here with the block's own timing on the final
layout database of run 021 (release 1.0), in a build folder copied from run 021's. The layout was
not built again. Release 1.0's views, one library for each mode and corner written by
write_timing_model, are set beside the views that flow/timing_view.tcl now generates from the same
database and SPEF, an early and a late library for each mode and corner.

Release 1.0's views
-------------------

The func view put the early clock-to-output of m_axis_tvalid 124.1 ps later than the block's own
timing at SS, and its input checks left out the block's OCV. write_timing_model writes one
clock-to-output arc for each output and clock edge, from the latest arrival at the output, and the
early analysis at the top reads the same arc. For m_axis_tvalid the two paths are:

.. code-block:: text

   latest    u_core_reset_sync.reset_stage2$_DFF_PN0_/QN to m_axis_tvalid
   earliest  u_frontend.u_stream_out.output_valid$_SDFFE_PN0P_/QN to m_axis_tvalid

The tool also moves the SDC's derates out while it writes. With ``set_timing_derate -early 0.5`` and
``-late 2.0`` set before it, write_timing_model wrote a library identical, line for line, to the one
without. Its options (``-scene``, ``-library_name``, ``-cell_name``) select neither the earliest
path nor the derates.

In OpenSTA 3.1.0, ``read_liberty -min`` and ``-max`` read a library for the early and for the late
analysis of a corner. A test on the release 1.0 func view at SS and a copy of it whose clock-to-output
arc of m_axis_tvalid was 100 ps earlier and whose sysref checks were 50 ps larger showed the early
analysis taking the clock-to-output arc and the hold check from the ``-min`` library, and the late
analysis the clock-to-output arc and the setup check from the ``-max`` library. ``set_timing_derate
-cell_delay -cell_check`` of 1.0 on the block's instance took precedence over a global derate, for
the block's arcs and its checks.

Generated views
---------------

flow/timing_view.tcl therefore writes the tool's model as a template and times every arc of it again
on the block, in the same OpenROAD session with one corner's libraries loaded. Setup and hold at an
input are formed as the tool forms them, from the clock at the pin over every register that captures
the input. Without the derates, each of the model's tables (1,362 in each func view, 1,156 in each
scan-shift view) must equal the tool's to 0.01 ps, and all did. With the mode's derates (5%, 10% on
the memory cells) and the sign-off load of 5 fF on every output, the checks, the clock tree paths and
the clock-to-output arcs are timed again and written in, the earliest path into the early library and
the latest into the late one. A clock-to-output table is exact at 5 fF beyond the pin capacitance and
follows the tool's table over the load, scaled by the arc's derate. Both libraries say in their
comment that they are generated. ``make views`` (three jobs of one thread each) took 17 minutes,
the abstract and the copies included, and ``make liberty-compare`` 6 minutes at three threads.

Comparison
----------

``make liberty-compare`` times each view in OpenSTA on a wrapper that holds the block as its Liberty
cell, read as the integration notes say: the early view with ``-min``, the late view with ``-max``,
the top's global derates of 5% and a derate of 1.0 on the block's instance. Release 1.0's view was
read alone for both analyses, with the top's 5% on it. The block was timed in OpenROAD on the final
database with the corner's libraries, the SPEF and the mode's constraints without the port budgets,
the board's drive and the board's load. On both sides every compared port had a zero budget against
its clock at the pin, each output 5 fF, and clocks were propagated.

Setup at an input is the latest data less the earliest clock at the capturing register plus its setup
time, and hold the latest clock less the earliest data plus its hold time, the worst over the
registers that the clock captures. For a reset port the setup figure is its recovery at the
synchronizer's flops, and it has no hold check. Late and
early are the latest and earliest arrival at an output from the rising clock edge at the pin. Each
figure is the worse of rise and fall, but every rise and fall figure was judged, and one bit stands
for each bus (bit 1 of the AXI4-Lite responses, whose bit 0 is constant). The columns headed "less
block" give the view's figure less the block's.

==========  ================  ==========  =====  ========  =================  ==================  ========  =================  ==================
Mode        Port              Clock       Check  SS block  SS 1.0 less block  SS view less block  FF block  FF 1.0 less block  FF view less block
==========  ================  ==========  =====  ========  =================  ==================  ========  =================  ==================
func        lane_data_0[0]    lane_clk_0  setup  37.15     -13.29             +0.00               -1.80     -7.23              +0.00
func        lane_data_0[0]    lane_clk_0  hold   39.60     -11.98             +0.00               36.73     -7.35              +0.00
func        lane_data_1[0]    lane_clk_1  setup  33.00     -13.49             +0.00               -5.00     -7.41              +0.00
func        lane_data_1[0]    lane_clk_1  hold   44.98     -12.23             +0.00               40.78     -7.55              +0.00
func        lane_data_2[0]    lane_clk_2  setup  35.46     -13.63             +0.00               -2.65     -7.41              +0.00
func        lane_data_2[0]    lane_clk_2  hold   42.33     -12.33             +0.00               37.79     -7.53              +0.00
func        lane_data_3[0]    lane_clk_3  setup  41.95     -13.28             +0.00               1.48      -7.17              +0.00
func        lane_data_3[0]    lane_clk_3  hold   34.02     -11.94             +0.00               32.65     -7.27              +0.00
func        sysref            core_clk    setup  -43.76    -20.70             +0.00               -73.24    -12.48             +0.00
func        sysref            core_clk    hold   139.00    -19.28             +0.00               120.72    -12.68             +0.00
func        sync_n            core_clk    late   492.76    -0.37              +0.00               293.82    -0.34              +0.00
func        sync_n            core_clk    early  421.12    +15.26             +0.00               256.11    +8.16              +0.00
func        m_axis_tready     core_clk    setup  186.20    -31.10             +0.00               55.54     -18.08             +0.00
func        m_axis_tready     core_clk    hold   180.56    -16.27             +0.00               135.23    -10.39             +0.00
func        m_axis_tdata[0]   core_clk    late   385.15    -0.39              +0.00               236.08    -0.41              +0.00
func        m_axis_tdata[0]   core_clk    early  326.12    +14.21             +0.00               205.53    +7.28              +0.00
func        m_axis_tuser[0]   core_clk    late   387.03    -0.64              +0.00               238.48    -0.61              +0.00
func        m_axis_tuser[0]   core_clk    early  326.53    +14.80             +0.00               206.91    +7.87              +0.00
func        m_axis_tvalid     core_clk    late   524.86    -1.43              +0.00               315.70    -1.35              -0.00
func        m_axis_tvalid     core_clk    early  358.67    +99.93             +0.00               220.97    +57.38             +0.00
func        slot_strobe       core_clk    late   503.45    -4.24              +0.00               306.26    -5.16              +0.00
func        slot_strobe       core_clk    early  436.48    +11.08             +0.00               268.18    +2.75              +0.00
func        s_axil_awaddr[0]  ctrl_clk    setup  166.07    -28.67             +0.00               49.71     -16.02             +0.00
func        s_axil_awaddr[0]  ctrl_clk    hold   154.14    -16.20             +0.00               117.40    -10.14             +0.00
func        s_axil_awvalid    ctrl_clk    setup  486.14    -43.91             +0.00               225.19    -24.37             +0.00
func        s_axil_awvalid    ctrl_clk    hold   118.95    -18.73             +0.00               96.86     -11.12             +0.00
func        s_axil_wdata[0]   ctrl_clk    setup  -14.47    -20.27             +0.00               -46.35    -11.60             -0.00
func        s_axil_wdata[0]   ctrl_clk    hold   110.35    -18.73             +0.00               91.24     -11.19             -0.00
func        s_axil_wstrb[0]   ctrl_clk    setup  89.72     -24.66             +0.00               8.62      -13.74             +0.00
func        s_axil_wstrb[0]   ctrl_clk    hold   80.68     -20.62             +0.00               80.82     -11.83             +0.00
func        s_axil_wvalid     ctrl_clk    setup  490.34    -44.11             +0.00               227.65    -24.49             +0.00
func        s_axil_wvalid     ctrl_clk    hold   115.77    -18.89             +0.00               95.09     -11.22             +0.00
func        s_axil_bready     ctrl_clk    setup  -61.92    -18.03             +0.00               -65.61    -10.46             +0.00
func        s_axil_bready     ctrl_clk    hold   170.96    -16.02             +0.00               123.38    -9.77              +0.00
func        s_axil_araddr[0]  ctrl_clk    setup  207.88    -30.66             +0.00               70.70     -17.02             +0.00
func        s_axil_araddr[0]  ctrl_clk    hold   121.38    -18.67             +0.00               102.88    -10.90             +0.00
func        s_axil_arvalid    ctrl_clk    setup  474.74    -43.37             +0.00               218.28    -24.04             +0.00
func        s_axil_arvalid    ctrl_clk    hold   141.75    -16.41             +0.00               108.82    -10.19             +0.00
func        s_axil_rready     ctrl_clk    setup  8.24      -20.84             +0.00               -33.48    -11.81             +0.00
func        s_axil_rready     ctrl_clk    hold   112.94    -19.04             +0.00               94.99     -11.25             +0.00
func        s_axil_awready    ctrl_clk    late   398.61    -0.38              +0.00               231.47    -0.39              +0.00
func        s_axil_awready    ctrl_clk    early  336.56    +14.82             +0.00               200.14    +7.64              +0.00
func        s_axil_wready     ctrl_clk    late   450.18    -43.20             +0.00               255.97    -17.87             +0.00
func        s_axil_wready     ctrl_clk    early  383.20    -17.40             +0.00               222.81    -7.94              +0.00
func        s_axil_bresp[1]   ctrl_clk    late   425.91    -0.37              +0.00               245.39    -0.33              +0.00
func        s_axil_bresp[1]   ctrl_clk    early  361.19    +14.15             +0.00               214.25    +6.75              +0.00
func        s_axil_bvalid     ctrl_clk    late   384.43    -0.34              +0.00               226.55    -0.35              +0.00
func        s_axil_bvalid     ctrl_clk    early  328.55    +12.94             +0.00               197.50    +6.50              +0.00
func        s_axil_arready    ctrl_clk    late   398.26    -0.35              -0.00               233.53    -0.34              +0.00
func        s_axil_arready    ctrl_clk    early  343.25    +13.62             +0.00               203.83    +6.72              +0.00
func        s_axil_rdata[0]   ctrl_clk    late   416.46    -1.11              +0.00               238.93    -1.07              +0.00
func        s_axil_rdata[0]   ctrl_clk    early  349.78    +10.29             -0.00               207.60    +5.19              +0.00
func        s_axil_rresp[1]   ctrl_clk    late   426.16    -0.37              +0.00               245.82    -0.33              +0.00
func        s_axil_rresp[1]   ctrl_clk    early  361.42    +14.19             +0.00               214.58    +6.78              +0.00
func        s_axil_rvalid     ctrl_clk    late   398.32    -0.85              +0.00               232.84    -0.91              +0.00
func        s_axil_rvalid     ctrl_clk    early  335.70    +14.15             +0.00               201.60    +6.93              +0.00
func        core_rst_n        core_clk    setup  -199.35   -14.71             +0.00               -134.59   -9.92              +0.00
func        core_rst_n        core_clk    hold   none                                             none
func        ctrl_rst_n        ctrl_clk    setup  -184.88   -14.23             +0.00               -119.19   -9.28              +0.00
func        ctrl_rst_n        ctrl_clk    hold   none                                             none
func        lane_rst_n_0      lane_clk_0  setup  -105.35   -8.60              +0.00               -62.82    -5.34              +0.00
func        lane_rst_n_0      lane_clk_0  hold   none                                             none
func        lane_rst_n_0      core_clk    setup  -160.00   -14.32             +0.00               -117.56   -9.64              +0.00
func        lane_rst_n_0      core_clk    hold   none                                             none
func        lane_rst_n_1      lane_clk_1  setup  -108.73   -8.20              +0.00               -66.88    -5.03              +0.00
func        lane_rst_n_1      lane_clk_1  hold   none                                             none
func        lane_rst_n_1      core_clk    setup  -166.72   -13.91             +0.00               -121.44   -9.32              +0.00
func        lane_rst_n_1      core_clk    hold   none                                             none
func        lane_rst_n_2      lane_clk_2  setup  -115.53   -8.39              +0.00               -71.99    -5.18              +0.00
func        lane_rst_n_2      lane_clk_2  hold   none                                             none
func        lane_rst_n_2      core_clk    setup  -193.68   -15.07             +0.00               -147.34   -10.52             +0.00
func        lane_rst_n_2      core_clk    hold   none                                             none
func        lane_rst_n_3      lane_clk_3  setup  -102.36   -8.29              +0.00               -62.85    -5.09              +0.00
func        lane_rst_n_3      lane_clk_3  hold   none                                             none
func        lane_rst_n_3      core_clk    setup  -166.01   -14.62             +0.00               -126.58   -10.02             +0.00
func        lane_rst_n_3      core_clk    hold   none                                             none
func        scan_in[0]        core_clk    setup  -105.62   -17.22             +0.00               -65.39    -12.04             +0.00
func        scan_in[0]        core_clk    hold   191.29    -17.61             +0.00               121.52    -12.30             +0.00
func        scan_out[0]       core_clk    late   506.09    -0.49              +0.00               315.09    -0.48              +0.00
func        scan_out[0]       core_clk    early  442.23    +15.12             +0.00               273.14    +8.54              +0.00
scan_shift  lane_data_0[0]    scan_clk    setup  -67.21    -18.78             +0.00               -73.58    -11.01             +0.00
scan_shift  lane_data_0[0]    scan_clk    hold   158.13    -17.62             +0.00               118.20    -11.22             +0.00
scan_shift  lane_data_1[0]    scan_clk    setup  -67.27    -18.77             +0.00               -71.60    -10.92             +0.00
scan_shift  lane_data_1[0]    scan_clk    hold   158.85    -17.65             -0.00               116.34    -11.15             +0.00
scan_shift  lane_data_2[0]    scan_clk    setup  -60.49    -18.68             +0.00               -65.56    -10.72             +0.00
scan_shift  lane_data_2[0]    scan_clk    hold   151.11    -17.51             +0.00               108.97    -10.92             +0.00
scan_shift  lane_data_3[0]    scan_clk    setup  -59.66    -18.62             +0.00               -63.73    -10.60             +0.00
scan_shift  lane_data_3[0]    scan_clk    hold   149.12    -17.42             +0.00               106.37    -10.78             +0.00
scan_shift  sysref            scan_clk    setup  -43.76    -20.70             +0.00               -73.24    -12.48             +0.00
scan_shift  sysref            scan_clk    hold   139.00    -19.28             +0.00               120.72    -12.68             +0.00
scan_shift  sync_n            scan_clk    late   492.76    -0.37              +0.00               293.82    -0.34              +0.00
scan_shift  sync_n            scan_clk    early  421.12    +15.26             +0.00               256.11    +8.16              +0.00
scan_shift  m_axis_tready     scan_clk    setup  186.20    -31.10             +0.00               55.54     -18.08             +0.00
scan_shift  m_axis_tready     scan_clk    hold   180.56    -16.27             +0.00               135.23    -10.39             +0.00
scan_shift  m_axis_tdata[0]   scan_clk    late   none                                             none
scan_shift  m_axis_tdata[0]   scan_clk    early  none                                             none
scan_shift  m_axis_tuser[0]   scan_clk    late   none                                             none
scan_shift  m_axis_tuser[0]   scan_clk    early  none                                             none
scan_shift  m_axis_tvalid     scan_clk    late   419.97    -1.43              +0.00               258.34    -1.35              +0.00
scan_shift  m_axis_tvalid     scan_clk    early  358.67    +14.85             +0.00               220.97    +7.39              +0.00
scan_shift  slot_strobe       scan_clk    late   503.45    -4.24              +0.00               306.26    -5.16              +0.00
scan_shift  slot_strobe       scan_clk    early  436.48    +11.08             +0.00               268.18    +2.75              +0.00
scan_shift  s_axil_awaddr[0]  scan_clk    setup  144.87    -29.79             +0.00               34.91     -16.80             +0.00
scan_shift  s_axil_awaddr[0]  scan_clk    hold   179.14    -17.39             +0.00               134.83    -10.97             +0.00
scan_shift  s_axil_awvalid    scan_clk    setup  464.93    -45.03             +0.00               210.39    -25.15             +0.00
scan_shift  s_axil_awvalid    scan_clk    hold   143.95    -19.92             +0.00               114.29    -11.95             -0.00
scan_shift  s_axil_wdata[0]   scan_clk    setup  -35.67    -21.39             +0.00               -61.15    -12.38             +0.00
scan_shift  s_axil_wdata[0]   scan_clk    hold   135.35    -19.92             +0.00               108.68    -12.02             +0.00
scan_shift  s_axil_wstrb[0]   scan_clk    setup  68.52     -25.78             +0.00               -6.19     -14.52             +0.00
scan_shift  s_axil_wstrb[0]   scan_clk    hold   105.68    -21.81             +0.00               98.25     -12.66             +0.00
scan_shift  s_axil_wvalid     scan_clk    setup  469.14    -45.23             +0.00               212.85    -25.27             +0.00
scan_shift  s_axil_wvalid     scan_clk    hold   140.77    -20.09             +0.00               112.53    -12.05             +0.00
scan_shift  s_axil_bready     scan_clk    setup  -83.12    -19.14             +0.00               -80.42    -11.24             +0.00
scan_shift  s_axil_bready     scan_clk    hold   195.97    -17.21             +0.00               140.82    -10.60             +0.00
scan_shift  s_axil_araddr[0]  scan_clk    setup  186.68    -31.78             +0.00               55.90     -17.80             +0.00
scan_shift  s_axil_araddr[0]  scan_clk    hold   146.39    -19.86             +0.00               120.32    -11.73             +0.00
scan_shift  s_axil_arvalid    scan_clk    setup  453.54    -44.49             +0.00               203.48    -24.82             +0.00
scan_shift  s_axil_arvalid    scan_clk    hold   166.76    -17.60             +0.00               126.26    -11.02             +0.00
scan_shift  s_axil_rready     scan_clk    setup  -12.97    -21.96             +0.00               -48.29    -12.59             +0.00
scan_shift  s_axil_rready     scan_clk    hold   137.94    -20.23             +0.00               112.42    -12.08             +0.00
scan_shift  s_axil_awready    scan_clk    late   423.62    -0.38              +0.00               248.90    -0.39              +0.00
scan_shift  s_axil_awready    scan_clk    early  357.77    +16.24             +0.00               214.95    +8.61              +0.00
scan_shift  s_axil_wready     scan_clk    late   475.19    -43.20             +0.00               273.41    -17.87             +0.00
scan_shift  s_axil_wready     scan_clk    early  404.41    -15.98             +0.00               237.62    -6.97              +0.00
scan_shift  s_axil_bresp[1]   scan_clk    late   450.92    -0.37              +0.00               262.83    -0.33              -0.00
scan_shift  s_axil_bresp[1]   scan_clk    early  382.39    +15.57             +0.00               229.05    +7.72              +0.00
scan_shift  s_axil_bvalid     scan_clk    late   409.44    -0.34              +0.00               243.98    -0.35              +0.00
scan_shift  s_axil_bvalid     scan_clk    early  349.75    +14.36             +0.00               212.30    +7.47              +0.00
scan_shift  s_axil_arready    scan_clk    late   423.26    -0.35              +0.00               250.97    -0.34              +0.00
scan_shift  s_axil_arready    scan_clk    early  364.46    +15.04             +0.00               218.63    +7.69              +0.00
scan_shift  s_axil_rdata[0]   scan_clk    late   441.46    -1.11              +0.00               256.37    -1.07              -0.00
scan_shift  s_axil_rdata[0]   scan_clk    early  370.98    +11.71             +0.00               222.41    +6.16              +0.00
scan_shift  s_axil_rresp[1]   scan_clk    late   451.17    -0.37              +0.00               263.25    -0.33              +0.00
scan_shift  s_axil_rresp[1]   scan_clk    early  382.62    +15.62             +0.00               229.39    +7.75              +0.00
scan_shift  s_axil_rvalid     scan_clk    late   423.33    -0.85              +0.00               250.27    -0.91              +0.00
scan_shift  s_axil_rvalid     scan_clk    early  356.90    +15.58             +0.00               216.40    +7.90              +0.00
scan_shift  core_rst_n        scan_clk    setup  none                                             none
scan_shift  core_rst_n        scan_clk    hold   none                                             none
scan_shift  ctrl_rst_n        scan_clk    setup  none                                             none
scan_shift  ctrl_rst_n        scan_clk    hold   none                                             none
scan_shift  lane_rst_n_0      scan_clk    setup  none                                             none
scan_shift  lane_rst_n_0      scan_clk    hold   none                                             none
scan_shift  scan_in[0]        scan_clk    setup  -105.62   -17.22             +0.00               -65.39    -12.04             +0.00
scan_shift  scan_in[0]        scan_clk    hold   191.29    -17.61             +0.00               121.52    -12.30             +0.00
scan_shift  scan_in[5]        scan_clk    setup  none                                             none
scan_shift  scan_in[5]        scan_clk    hold   none                                             none
scan_shift  scan_out[0]       scan_clk    late   none                                             none
scan_shift  scan_out[0]       scan_clk    early  none                                             none
scan_shift  scan_out[1]       scan_clk    late   503.58    -0.45              +0.00               310.34    -0.40              +0.00
scan_shift  scan_out[1]       scan_clk    early  440.34    +14.64             +0.00               270.03    +7.74              +0.00
==========  ================  ==========  =====  ========  =================  ==================  ========  =================  ==================

The generated views lie within 0.005 ps of the block's own timing in every compared rise and fall
figure of both modes at SS and FF, and ``make liberty-compare`` passes (its limit is 2 ps). Read as
release 1.0's notes implied, release 1.0's view put m_axis_tvalid's early clock-to-output 99.9 ps (SS)
and 57.4 ps (FF) late after the top's early derate, and most other outputs' up to 16.2 ps late. Its
input checks were 5.0 to 45.2 ps smaller than the block's, and it put s_axil_wready's late
clock-to-output 43.2 ps early at SS.

``make liberty-compare-fault`` runs the comparison of the func view at SS three times on bad views,
and each must end with status 1 and name its fault: without the SS view, with the scan-shift views in
place of the func views (s_axil_wdata[0] is then captured by core_clk, not ctrl_clk), and with the
late view read as the early one, which gives m_axis_tvalid's early clock-to-output from the latest
path as release 1.0's view did.

Not compared
------------

* In scan shift, m_axis_tdata, m_axis_tuser, scan_in[5] to scan_in[7], scan_out[0] and scan_out[7]
  have no arcs in either release's views, and the block's timing in OpenSTA has no path at them either.
  Their registers sit behind clock gates, and OpenSTA passes no clock edge through a clock gate whose
  test enable is held at 1. The table shows m_axis_tdata[0], m_axis_tuser[0], scan_in[5] and
  scan_out[0] as "none" on both sides.
* Bits other than the one in the table, the TT corner, and loads other than 5 fF.
* Input slew. The views' checks assume data with zero slew at the pin, as the views' constraints have
  no driving cell, and the comparison has none either.
* The clock tree path arcs, which were checked only against the tool's without the derates.
* Top-level timing, placement and routing with the views.

The table above is the one that ``make liberty-compare`` wrote to ``build/views/liberty_comparison.txt``,
pasted unchanged, and the figures in the text are read from it. Release 1.0's columns come from
``make liberty-compare LIBERTY_COMPARE_OPTIONS="--before func_ss=FILE --before func_ff=FILE --before
scan_shift_ss=FILE --before scan_shift_ff=FILE"`` with release 1.0's four views from run 021's build.
The database was run 021's ``build/final/julgoldite_ddc.odb`` (sha256 cc335529...). On the release 1.1
layout, ``make views`` followed by the same command gives the table again.
