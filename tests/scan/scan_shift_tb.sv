module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int EXTRA = 64;
  localparam realtime SHIFT_PERIOD = 10.0;

  // ports
  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic [3:0]  lane_clk = '0;
  logic        core_rst_n = 1'b1;
  logic        ctrl_rst_n = 1'b1;
  logic [3:0]  lane_rst_n = '1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lane_clk_0     (lane_clk[0]),
    .lane_rst_n_0   (lane_rst_n[0]),
    .lane_data_0    (40'd0),
    .lane_clk_1     (lane_clk[1]),
    .lane_rst_n_1   (lane_rst_n[1]),
    .lane_data_1    (40'd0),
    .lane_clk_2     (lane_clk[2]),
    .lane_rst_n_2   (lane_rst_n[2]),
    .lane_data_2    (40'd0),
    .lane_clk_3     (lane_clk[3]),
    .lane_rst_n_3   (lane_rst_n[3]),
    .lane_data_3    (40'd0),
    .sysref         (1'b0),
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

  // clocks
  // the ctrl and lane pins toggle at unrelated periods, so a clock mux that does not select
  // core_clk in test mode corrupts its chains
  always #(SHIFT_PERIOD / 2) core_clk = !core_clk;
  always #3.3 ctrl_clk = !ctrl_clk;
  always #4.1 lane_clk[0] = !lane_clk[0];
  always #5.7 lane_clk[1] = !lane_clk[1];
  always #6.9 lane_clk[2] = !lane_clk[2];
  always #8.3 lane_clk[3] = !lane_clk[3];

  // chains as traced from the netlist
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest;

  // stream: random, all 0, all 1, then random to push the ones out
  typedef enum int {RANDOM, ZEROS, ONES, TAIL} phase_t;
  int phase_length;
  int cycles;
  bit stream [CHAINS][$];
  bit observed [CHAINS][$];

  function automatic phase_t phase_of(int index);
    return phase_t'(index / phase_length);
  endfunction

  // closest input, delay and polarity over the random phase, for the failure message
  function automatic void diagnose(int chain);
    int best_source = -1;
    int best_delay = -1;
    int best_errors = phase_length + 1;
    bit best_inverts = 1'b0;
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 0; delay < cycles - phase_length; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          int errors = 0;
          for (int index = 0; index < phase_length && errors < best_errors; index++)
            errors += int'(observed[chain][index + delay] != (stream[source][index] ^ polarity[0]));
          if (errors < best_errors) begin
            best_errors = errors;
            best_source = source;
            best_delay = delay;
            best_inverts = polarity[0];
          end
        end
      end
    end
    $display("  chain %0d: closest match is scan_in[%0d] after %0d cycles, inverts %0d, with %0d of %0d random bits wrong",
             chain, best_source, best_delay, best_inverts, best_errors, phase_length);
  endfunction

  initial begin
    int chains_traced;
    int seed;
    int failed;
    int index;
    int errors;
    int polarity;
    bit [31:0] state;
    int mismatches [CHAINS][4];

    if (!$value$plusargs("chains=%d", chains_traced) || chains_traced != CHAINS)
      $fatal(1, "plusarg chains must be %0d", CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_%0d_inverts=%%d", chain), polarity))
        $fatal(1, "plusargs of chain %0d missing", chain);
      inverts[chain] = polarity[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // random bits from a xorshift generator of each chain's own
    phase_length = longest + EXTRA;
    cycles = 4 * phase_length;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'(seed) ^ (32'(chain + 1) * 32'h9e3779b9);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        case (phase_of(cycle))
          ZEROS:   stream[chain].push_back(1'b0);
          ONES:    stream[chain].push_back(1'b1);
          default: stream[chain].push_back(state[0]);
        endcase
      end
    end

    // shift; scan_in changes just after the falling edge, scan_out is read just before the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(SHIFT_PERIOD / 2 - 2);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain].push_back(scan_out[chain]);
    end

    // the bit read before rising edge k entered length edges earlier
    failed = 0;
    $display("scan shift at %0.0f MHz, %0d cycles, phases of %0d bits", 1000.0 / SHIFT_PERIOD, cycles, phase_length);
    $display("chain  flops  inverts  wrong bits: random  zeros  ones  tail  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int phase = 0; phase < 4; phase++)
        mismatches[chain][phase] = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        index = cycle - length[chain];
        if (observed[chain][cycle] != (stream[chain][index] ^ inverts[chain]))
          mismatches[chain][phase_of(index)]++;
      end
      errors = mismatches[chain][RANDOM] + mismatches[chain][ZEROS] + mismatches[chain][ONES] + mismatches[chain][TAIL];
      $display("%-5d  %5d  %7d  %18d  %5d  %4d  %4d  %s", chain, length[chain], inverts[chain],
               mismatches[chain][RANDOM], mismatches[chain][ZEROS], mismatches[chain][ONES], mismatches[chain][TAIL],
               errors == 0 && length[chain] > 0 ? "pass" : "FAIL");
      if (errors != 0 || length[chain] == 0)
        failed++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches[chain][RANDOM] + mismatches[chain][ZEROS] + mismatches[chain][ONES] + mismatches[chain][TAIL];
      if (errors != 0 || length[chain] == 0)
        diagnose(chain);
    end
    $display("%0d chains passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
