`timescale 1ns/1ps

module frontend_tb #(
  parameter int FE_ENGINES = 1
);

  localparam int WINDOW_LIMIT = 48;
  localparam int BOUNDARY_LIMIT = 16;
  localparam int PLAN_SESSION = 4 + BOUNDARY_LIMIT * 98;
  localparam int WINDOW_CYCLES = 400;
  localparam int GAP_CYCLES = 120;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        creq_valid = 1'b0;
  logic        creq_write = 1'b0;
  logic [15:0] creq_addr = '0;
  logic [31:0] creq_wdata = '0;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        sample_tick = 1'b0;
  logic        data_start = 1'b0;
  logic        link_running = 1'b0;
  logic [1:0]  window_open = '0;
  logic [1:0]  window_start = '0;
  logic        bin_rd_valid;
  logic        bin_rd_antenna;
  logic [7:0]  bin_rd_bin;
  logic [31:0] bin_rd_data;
  logic [31:0] m_axis_tdata;
  logic [5:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        slot_strobe;

  always #0.5 clk = ~clk;

  frontend #(.FE_ENGINES(FE_ENGINES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .creq_valid     (creq_valid),
    .creq_write     (creq_write),
    .creq_addr      (creq_addr),
    .creq_wdata     (creq_wdata),
    .resp_valid     (resp_valid),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error),
    .sample_tick    (sample_tick),
    .data_start     (data_start),
    .link_running   (link_running),
    .window_open    (window_open),
    .window_start   (window_start),
    .bin_rd_valid   (bin_rd_valid),
    .bin_rd_antenna (bin_rd_antenna),
    .bin_rd_bin     (bin_rd_bin),
    .bin_rd_data    (bin_rd_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .slot_strobe    (slot_strobe)
  );

  // vectors from tests/frontend/vectors.py
  logic [31:0] bin_table [2 * 2 * WINDOW_LIMIT * 256];
  logic [31:0] plan [2 * PLAN_SESSION];
  logic [39:0] expected [8192];
  string       folder;

  int errors = 0;
  int session = 0;
  int window_number [2] = '{0, 0};
  int checked = 0;
  int expected_base = 0;
  int expected_count = 0;
  bit comparing = 1'b1;
  bit ready_random = 1'b1;
  int strobes = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endtask

  function automatic int plan_word(input int index);
    return int'(plan[session * PLAN_SESSION + index]);
  endfunction

  function automatic int boundary_word(input int boundary, input int index);
    return plan_word(4 + (boundary - 1) * 98 + index);
  endfunction

  // bin read port, three cycles
  logic [31:0] read_data [3];

  always @(posedge clk) begin
    if (bin_rd_valid) begin
      if (!window_open[bin_rd_antenna])
        fail("bin read outside the window");
      read_data[0] <= bin_table[((session * 2 + int'(bin_rd_antenna)) * WINDOW_LIMIT +
                            window_number[bin_rd_antenna] - 1) * 256 + int'(bin_rd_bin)];
    end else begin
      read_data[0] <= 32'hxxxxxxxx;
    end
    read_data[1] <= read_data[0];
    read_data[2] <= read_data[1];
  end

  assign bin_rd_data = read_data[2];

  // register requests
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit error, output int latency);
    @(negedge clk);
    creq_valid = 1'b1;
    creq_write = write;
    creq_addr = address;
    creq_wdata = data;
    @(negedge clk);
    creq_valid = 1'b0;
    latency = 1;
    while (!resp_valid) begin
      @(negedge clk);
      latency++;
    end
    rdata = resp_rdata;
    error = resp_error;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    int          latency;
    access(1'b1, address, data, rdata, error, latency);
    if (error != expect_error)
      fail($sformatf("write %h: error %0d", address, error));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] rdata, input bit expect_error);
    bit error;
    int latency;
    access(1'b0, address, 32'd0, rdata, error, latency);
    if (error != expect_error)
      fail($sformatf("read %h: error %0d", address, error));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    read_register(address, rdata, 1'b0);
    if (rdata != value)
      fail($sformatf("read %h: %h, expected %h", address, rdata, value));
  endtask

  task automatic write_tables(input int boundary);
    for (int carrier = 0; carrier < 32; carrier++)
      write_register(16'h0200 + 16'(4 * carrier), 32'(boundary_word(boundary, 2 + carrier)), 1'b0);
    for (int index = 0; index < 64; index++)
      write_register(16'h0400 + 16'(4 * index), 32'(boundary_word(boundary, 34 + index)), 1'b0);
  endtask

  // windows, in the filter bank's order
  task automatic open_window(input int antenna, input int number);
    @(negedge clk);
    window_number[antenna] = number;
    window_start[antenna] = 1'b1;
    window_open[antenna] = 1'b1;
    @(negedge clk);
    window_start[antenna] = 1'b0;
    repeat (WINDOW_CYCLES - 1) @(negedge clk);
    window_open[antenna] = 1'b0;
    repeat (GAP_CYCLES) @(negedge clk);
  endtask

  task automatic run_windows(input int count);
    for (int number = 1; number <= count; number++) begin
      open_window(0, number);
      open_window(1, number);
    end
  endtask

  task automatic release_link();
    @(negedge clk);
    link_running = 1'b1;
    data_start = 1'b1;
    sample_tick = 1'b1;
    @(negedge clk);
    data_start = 1'b0;
    sample_tick = 1'b0;
  endtask

  always begin
    repeat (20) @(negedge clk);
    sample_tick = link_running;
    @(negedge clk);
    sample_tick = 1'b0;
  end

  // table writes after each strobe go to the next boundary and must wait for its swaps
  always @(posedge clk) begin
    if (slot_strobe)
      strobes++;
  end

  task automatic follow_strobes(input int sessions_strobes);
    logic [31:0] status;
    logic [31:0] rdata;
    bit          error;
    int          latency;
    for (int boundary = 1; boundary <= sessions_strobes; boundary++) begin
      while (strobes < boundary) @(negedge clk);
      // the last strobe may follow the last window, so its swaps never come
      if (boundary == sessions_strobes)
        break;
      read_register(16'h010C, status, 1'b0);
      if (!status[0])
        fail("no hold-off after the strobe");
      access(1'b1, 16'h0200, 32'(boundary_word(boundary + 1, 2)), rdata, error, latency);
      read_register(16'h010C, status, 1'b0);
      if (status[0] || latency < 10)
        fail($sformatf("hop write not held: latency %0d, status %h", latency, status));
      if (boundary == 1)
        $display("swap of boundary 1 took %0d cycles from the strobe", status[31:16]);
      write_tables(boundary + 1);
      if (boundary_word(boundary + 1, 1) != 0)
        write_register(16'h0104, 32'(boundary_word(boundary + 1, 0)), 1'b0);
    end
  endtask

  // output stream
  always @(negedge clk) begin
    m_axis_tready = ready_random ? ($urandom % 4 != 0) : 1'b0;
  end

  logic [37:0] held_beat;
  logic        held_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n && held_valid && !m_axis_tvalid)
      fail("tvalid dropped without a transfer");
    if (rst_n && held_valid && {m_axis_tuser, m_axis_tdata} != held_beat)
      fail("tdata changed while stalled");
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tuser, m_axis_tdata};
    if (!rst_n && m_axis_tvalid)
      fail("tvalid during reset");
    if (rst_n && m_axis_tvalid && m_axis_tready && comparing) begin
      if (checked >= expected_count) begin
        fail("more samples than the model");
      end else begin
        check_beat(expected[2 * (expected_base + checked)], expected[2 * (expected_base + checked) + 1]);
      end
      checked++;
    end
  end

  function automatic int adjust_of(input int word);
    int samples;
    samples = (word >>> 8) & 32'hFFFF;
    if (samples >= 32768)
      samples -= 65536;
    return 13 * samples + (word & 15);
  endfunction

  task automatic check_beat(input logic [39:0] sample, input logic [39:0] timing);
    int boundary;
    int position;
    int correction;
    int timing_correction;
    if ({m_axis_tuser, m_axis_tdata} != sample[37:0])
      fail($sformatf("sample %0d: %h, model %h", checked, {m_axis_tuser, m_axis_tdata}, sample[37:0]));

    // first sample of a slot: at the boundary plus the timing correction, to 1/65 sample
    if (timing[32]) begin
      boundary = int'(timing[39:33]);
      position = 0;
      for (int s = 1; s <= boundary; s++) begin
        position += 128 * plan_word(0);
        if (boundary_word(s, 1) != 0)
          position += adjust_of(boundary_word(s, 0));
      end
      correction = boundary_word(boundary, 34 + int'(m_axis_tuser));
      timing_correction = (correction << 8) >>> 20;
      if (timing_correction < -1664)
        timing_correction = -1664;
      if (int'(timing[31:0]) != 5 * (position + timing_correction))
        fail($sformatf("slot %0d starts at %0d, boundary %0d", boundary, timing[31:0], 5 * position));
    end
  endtask

  task automatic wait_outputs();
    int patience;
    patience = 0;
    while (checked < expected_count && patience < 20000) begin
      @(negedge clk);
      patience++;
    end
    if (checked != expected_count)
      fail($sformatf("%0d samples, model %0d", checked, expected_count));
  endtask

  // register map checks
  task automatic check_registers();
    logic [31:0] rdata;
    expect_register(16'h0100, 32'd3000);
    write_register(16'h0100, 32'd39, 1'b1);
    expect_register(16'h0100, 32'd3000);
    write_register(16'h010C, 32'd0, 1'b1);
    write_register(16'h0104, 32'h0000_010D, 1'b1);
    expect_register(16'h0104, 32'd0);
    read_register(16'h0110, rdata, 1'b1);
    read_register(16'h0202, rdata, 1'b1);
    read_register(16'h0280, rdata, 1'b1);
    read_register(16'h0500, rdata, 1'b1);
    read_register(16'h00FC, rdata, 1'b1);
    write_register(16'h027C, 32'hFFFF_FF5A, 1'b0);
    expect_register(16'h027C, 32'h0000_005A);
    write_register(16'h04FC, 32'h89AB_CDEF, 1'b0);
    expect_register(16'h04FC, 32'h89AB_CDEF);
    expect_register(16'h0108, 32'd0);
    expect_register(16'h010C, 32'd0);
  endtask

  task automatic run_session(input int number);
    logic [31:0] status;
    int          strobes_expected;
    session = number;
    strobes_expected = plan_word(3);
    expected_count = plan_word(2);
    checked = 0;
    write_register(16'h0100, 32'(plan_word(0)), 1'b0);
    write_tables(1);
    strobes = 0;
    release_link();
    if (boundary_word(1, 1) != 0)
      write_register(16'h0104, 32'(boundary_word(1, 0)), 1'b0);
    fork
      run_windows(plan_word(1));
      follow_strobes(strobes_expected);
    join
    wait_outputs();
    read_register(16'h010C, status, 1'b0);
    if (status[15:8] != 8'(strobes_expected) || !status[1])
      fail($sformatf("swap status %h after session %0d", status, number));
    expected_base += expected_count;
  endtask

  initial begin
    logic [31:0] status;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/tests/frontend";
    $readmemh({folder, "/bins.hex"}, bin_table);
    $readmemh({folder, "/plan.hex"}, plan);
    $readmemh({folder, "/expected.hex"}, expected);

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    check_registers();

    // two sessions with a link restart between them
    run_session(0);
    @(negedge clk);
    link_running = 1'b0;
    repeat (50) @(negedge clk);
    expect_register(16'h010C, 32'd0);
    run_session(1);

    // a stalled stream drops samples and counts them
    comparing = 1'b0;
    ready_random = 1'b0;
    run_windows(3);
    read_register(16'h0108, status, 1'b0);
    if (!status[16] || status[15:0] == 16'd0 || status[23:17] != 7'd64)
      fail($sformatf("no overflow seen: %h", status));
    else
      $display("stalled stream dropped %0d samples", status[15:0]);

    // the FIFO is still full, so the restarting write reads HIGH_WATER 64
    write_register(16'h0108, 32'h0001_0000, 1'b0);
    expect_register(16'h0108, 32'h0080_0000);
    ready_random = 1'b1;

    // reset in mid-traffic
    fork
      run_windows(1);
      begin
        repeat (300) @(negedge clk);
        rst_n = 1'b0;
      end
    join
    if (m_axis_tvalid)
      fail("tvalid after reset");
    rst_n = 1'b1;
    expect_register(16'h0100, 32'd3000);

    $display("%0d samples checked against the model, FE_ENGINES %0d", expected_base, FE_ENGINES);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog: session %0d, %0d strobes, %0d samples", session, strobes, checked);
    $finish;
  end

endmodule
