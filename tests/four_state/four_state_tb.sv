`timescale 1ns/1fs

module four_state_tb;

  localparam realtime CORE_HALF = 0.470588;
  localparam realtime LANE_HALF = 19.53125;
  localparam int RESET_CYCLES = 400;
  localparam int RUN_CYCLES = 4000;
  localparam int SYSREF_DELAY = 700;
  localparam int SYSREF_CYCLES = 8;
  localparam int REPORT_LIMIT = 10;
  localparam int OUTPUTS = 11;

  // checks start in the reset, after at least six rising edges of every lane clock
  localparam int CHECK_FROM = 260;

  // /K/ words, K28.5 at alternating disparity, bit a of code group 0 at bit 0
  localparam logic [39:0] K_WORD = {10'h283, 10'h17C, 10'h283, 10'h17C};

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic sysref = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;

  logic [7:0]  scan_out;
  logic        sync_n;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [31:0] m_axis_tdata;
  logic [5:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        slot_strobe;

  julgoldite_ddc dut (
    .core_clk       (core_clk),
    .ctrl_clk       (ctrl_clk),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .lane_clk_0     (lane_clk[0]),
    .lane_rst_n_0   (lane_rst_n[0]),
    .lane_data_0    (K_WORD),
    .lane_clk_1     (lane_clk[1]),
    .lane_rst_n_1   (lane_rst_n[1]),
    .lane_data_1    (K_WORD),
    .lane_clk_2     (lane_clk[2]),
    .lane_rst_n_2   (lane_rst_n[2]),
    .lane_data_2    (K_WORD),
    .lane_clk_3     (lane_clk[3]),
    .lane_rst_n_3   (lane_rst_n[3]),
    .lane_data_3    (K_WORD),
    .sysref         (sysref),
    .sync_n         (sync_n),
    .s_axil_awaddr  (16'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (16'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .slot_strobe    (slot_strobe)
  );

  // ctrl_clk rises with every second core_clk edge, in the same process so that no edge races
  initial begin
    forever begin
      core_clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #CORE_HALF;
      core_clk = 1'b0;
      #CORE_HALF;
    end
  end

  // lane clocks at their own phases
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clk
    initial begin
      #(LANE_HALF * (0.3 + 0.45 * lane));
      forever begin
        lane_clk[lane] = !lane_clk[lane];
        #LANE_HALF;
      end
    end
  end

  // every output, checked at every core edge
  string       output_name [OUTPUTS];
  logic [7:0]  output_value [OUTPUTS];
  int          unknown_count [OUTPUTS];
  int          first_unknown [OUTPUTS];
  int          last_unknown [OUTPUTS];
  int          cycle = 0;
  bit          checking = 1'b0;
  int          release_cycle = 0;

  initial begin
    output_name[0]  = "s_axil_awready";
    output_name[1]  = "s_axil_wready";
    output_name[2]  = "s_axil_bvalid";
    output_name[3]  = "s_axil_bresp";
    output_name[4]  = "s_axil_arready";
    output_name[5]  = "s_axil_rvalid";
    output_name[6]  = "s_axil_rresp";
    output_name[7]  = "m_axis_tvalid";
    output_name[8]  = "slot_strobe";
    output_name[9]  = "sync_n";
    output_name[10] = "scan_out";
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = 0;
      last_unknown[index] = 0;
    end
  end

  always_comb begin
    output_value[0]  = {7'd0, s_axil_awready};
    output_value[1]  = {7'd0, s_axil_wready};
    output_value[2]  = {7'd0, s_axil_bvalid};
    output_value[3]  = {6'd0, s_axil_bresp};
    output_value[4]  = {7'd0, s_axil_arready};
    output_value[5]  = {7'd0, s_axil_rvalid};
    output_value[6]  = {6'd0, s_axil_rresp};
    output_value[7]  = {7'd0, m_axis_tvalid};
    output_value[8]  = {7'd0, slot_strobe};
    output_value[9]  = {7'd0, sync_n};
    output_value[10] = scan_out;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ((^output_value[index]) === 1'bx) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = cycle;
          last_unknown[index] = cycle;
          unknown_count[index]++;
          if (unknown_count[index] <= REPORT_LIMIT)
            $display("unknown %s = %b at cycle %0d", output_name[index], output_value[index], cycle);
        end
      end
    end
  end

  // resets low, then released between edges
  int passed = 0;
  int failed = 0;

  initial begin
    repeat (CHECK_FROM) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;

    repeat (RESET_CYCLES - CHECK_FROM) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    lane_rst_n = '1;
    release_cycle = cycle;

    // one SYSREF pulse, so that SYNC~ rises, and falls again when the release fails without ILAS
    repeat (SYSREF_DELAY) @(posedge core_clk);
    sysref <= 1'b1;
    repeat (SYSREF_CYCLES) @(posedge core_clk);
    sysref <= 1'b0;

    repeat (RUN_CYCLES - SYSREF_DELAY - SYSREF_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    $display("checked cycles %0d to %0d, resets released after cycle %0d, SYSREF high for cycles %0d to %0d",
             CHECK_FROM + 1, cycle, release_cycle, release_cycle + SYSREF_DELAY + 1,
             release_cycle + SYSREF_DELAY + SYSREF_CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s unknown at %0d core edges, cycles %0d to %0d", output_name[index], unknown_count[index],
                 first_unknown[index], last_unknown[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
