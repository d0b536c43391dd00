module julgoldite_ddc #(
  parameter int FE_ENGINES = 1
) (
  // clocks, resets, test
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // lanes, in PHY order
  input  logic        lane_clk_0,
  input  logic        lane_rst_n_0,
  input  logic [39:0] lane_data_0,
  input  logic        lane_clk_1,
  input  logic        lane_rst_n_1,
  input  logic [39:0] lane_data_1,
  input  logic        lane_clk_2,
  input  logic        lane_rst_n_2,
  input  logic [39:0] lane_data_2,
  input  logic        lane_clk_3,
  input  logic        lane_rst_n_3,
  input  logic [39:0] lane_data_3,

  // link control
  input  logic        sysref,
  output logic        sync_n,

  // register bus
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // output stream
  output logic [31:0] m_axis_tdata,
  output logic [5:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        slot_strobe
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clock muxes
  logic       ctrl_clk_int;
  logic [3:0] lane_clk_int;
  logic [3:0] lane_clk_ext;
  logic [3:0] lane_rst_ext_n;

  assign lane_clk_ext   = {lane_clk_3, lane_clk_2, lane_clk_1, lane_clk_0};
  assign lane_rst_ext_n = {lane_rst_n_3, lane_rst_n_2, lane_rst_n_1, lane_rst_n_0};

  clock_mux u_ctrl_clk_mux (
    .clk_func  (ctrl_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (ctrl_clk_int)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clk
    clock_mux u_lane_clk_mux (
      .clk_func  (lane_clk_ext[lane]),
      .clk_test  (core_clk),
      .test_mode (test_mode),
      .clk_out   (lane_clk_int[lane])
    );
  end

  // reset synchronizers, one per domain
  logic       core_rst_sync_n;
  logic       ctrl_rst_sync_n;
  logic [3:0] lane_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_ctrl_reset_sync (
    .clk       (ctrl_clk_int),
    .rst_in_n  (ctrl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ctrl_rst_sync_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    reset_sync u_lane_reset_sync (
      .clk       (lane_clk_int[lane]),
      .rst_in_n  (lane_rst_ext_n[lane]),
      .test_mode (test_mode),
      .rst_out_n (lane_rst_sync_n[lane])
    );
  end

  // resets seen by other domains
  // the reset synchronizers assert without a clock, so a running domain samples another
  // domain's reset through two flops of its own before any of its logic uses it; the ctrl
  // side needs no view of the core reset, because the bridge answers SLVERR from it
  logic       ctrl_rst_seen_by_core_n;
  logic [3:0] lane_rst_seen_by_core_n;

  sync_bit #(.WIDTH(1)) u_ctrl_reset_to_core (
    .clk      (core_clk),
    .async_in (ctrl_rst_sync_n),
    .sync_out (ctrl_rst_seen_by_core_n)
  );

  sync_bit #(.WIDTH(4)) u_lane_reset_to_core (
    .clk      (core_clk),
    .async_in (lane_rst_ext_n),
    .sync_out (lane_rst_seen_by_core_n)
  );

  // register requests into the core domain
  logic        creq_valid;
  logic        creq_write;
  logic [15:0] creq_addr;
  logic [31:0] creq_wdata;
  logic        creq_link;
  logic        creq_bank;
  logic        creq_frontend;
  logic        link_resp_valid;
  logic [31:0] link_resp_rdata;
  logic        link_resp_error;
  logic        bank_resp_valid;
  logic [31:0] bank_resp_rdata;
  logic        bank_resp_error;
  logic        frontend_resp_valid;
  logic [31:0] frontend_resp_rdata;
  logic        frontend_resp_error;

  // samples into history
  logic         hist_wr_en;
  logic [7:0]   hist_wr_addr;
  logic [127:0] hist_wr_data_0;
  logic [127:0] hist_wr_data_1;
  logic         sample_tick;
  logic         data_start;
  logic         link_running;

  // bins to the engines
  logic [1:0]  window_open;
  logic [1:0]  window_start;
  logic        bin_rd_valid;
  logic        bin_rd_antenna;
  logic [7:0]  bin_rd_bin;
  logic [31:0] bin_rd_data;

  regs u_regs (
    .ctrl_clk            (ctrl_clk_int),
    .ctrl_rst_n          (ctrl_rst_sync_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .ctrl_rst_seen_n     (ctrl_rst_seen_by_core_n),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .creq_valid          (creq_valid),
    .creq_write          (creq_write),
    .creq_addr           (creq_addr),
    .creq_wdata          (creq_wdata),
    .creq_link           (creq_link),
    .creq_bank           (creq_bank),
    .creq_frontend       (creq_frontend),
    .link_resp_valid     (link_resp_valid),
    .link_resp_rdata     (link_resp_rdata),
    .link_resp_error     (link_resp_error),
    .bank_resp_valid     (bank_resp_valid),
    .bank_resp_rdata     (bank_resp_rdata),
    .bank_resp_error     (bank_resp_error),
    .frontend_resp_valid (frontend_resp_valid),
    .frontend_resp_rdata (frontend_resp_rdata),
    .frontend_resp_error (frontend_resp_error)
  );

  link u_link (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .lane_clk          (lane_clk_int),
    .lane_rst_n        (lane_rst_sync_n),
    .lane_rst_seen_n   (lane_rst_seen_by_core_n),
    .lane_data_0       (lane_data_0),
    .lane_data_1       (lane_data_1),
    .lane_data_2       (lane_data_2),
    .lane_data_3       (lane_data_3),
    .sysref            (sysref),
    .sync_n            (sync_n),
    .creq_valid        (creq_link),
    .creq_write        (creq_write),
    .creq_addr         (creq_addr),
    .creq_wdata        (creq_wdata),
    .resp_valid        (link_resp_valid),
    .resp_rdata        (link_resp_rdata),
    .resp_error        (link_resp_error),
    .hist_wr_en        (hist_wr_en),
    .hist_wr_addr      (hist_wr_addr),
    .hist_wr_data_0    (hist_wr_data_0),
    .hist_wr_data_1    (hist_wr_data_1),
    .sample_tick       (sample_tick),
    .data_start        (data_start),
    .link_running      (link_running)
  );

  filter_bank u_filter_bank (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .creq_valid        (creq_bank),
    .creq_write        (creq_write),
    .creq_addr         (creq_addr),
    .creq_wdata        (creq_wdata),
    .resp_valid        (bank_resp_valid),
    .resp_rdata        (bank_resp_rdata),
    .resp_error        (bank_resp_error),
    .hist_wr_en        (hist_wr_en),
    .hist_wr_addr      (hist_wr_addr),
    .hist_wr_data_0    (hist_wr_data_0),
    .hist_wr_data_1    (hist_wr_data_1),
    .sample_tick       (sample_tick),
    .data_start        (data_start),
    .link_running      (link_running),
    .window_open       (window_open),
    .window_start      (window_start),
    .bin_rd_valid      (bin_rd_valid),
    .bin_rd_antenna    (bin_rd_antenna),
    .bin_rd_bin        (bin_rd_bin),
    .bin_rd_data       (bin_rd_data)
  );

  frontend #(.FE_ENGINES(FE_ENGINES)) u_frontend (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .creq_valid        (creq_frontend),
    .creq_write        (creq_write),
    .creq_addr         (creq_addr),
    .creq_wdata        (creq_wdata),
    .resp_valid        (frontend_resp_valid),
    .resp_rdata        (frontend_resp_rdata),
    .resp_error        (frontend_resp_error),
    .sample_tick       (sample_tick),
    .data_start        (data_start),
    .link_running      (link_running),
    .window_open       (window_open),
    .window_start      (window_start),
    .bin_rd_valid      (bin_rd_valid),
    .bin_rd_antenna    (bin_rd_antenna),
    .bin_rd_bin        (bin_rd_bin),
    .bin_rd_data       (bin_rd_data),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .slot_strobe       (slot_strobe)
  );

endmodule
