// Stops of the link while the frontend engine has steps in flight, at the ports of julgoldite_ddc.
//
// The specification's reset table: when link_running falls, the filter bank and the engines drop
// their work in flight, pending swaps are cancelled and every context becomes inactive; samples
// already in the output FIFO still leave, and every context swaps at the first slot boundary
// after the next release. A core reset empties the FIFO as well. So once SYNC~ has fallen and the
// FIFO has drained, no sample may leave before the next release's first slot strobe, and after it
// every context delivers the model's samples from its first.
//
// The main bench stops the link only in the gaps between windows, where the engine is idle. This
// bench sends each stop a set delay after the first sample of a window's burst leaves. A step
// takes 49 cycles and a new one starts every 12 while the burst lasts, so a sample that leaves
// within BURST_LIVE cycles before SYNC~ falls shows that the stop cut steps short; the bench fails
// when none does, since the stop would then test nothing.
//
// Stops: four LINK_CONTROL writes and two core resets, each followed by a release and the steady
// case's measured window, checked against the model.

module stop_tb;

  localparam int INPUT_SAMPLES = 8192;
  localparam int DEPTH = 512;
  localparam int SETUP_ENTRIES = 1024;
  localparam int SCHEDULE_ENTRIES = 4096;
  localparam int SYSREF_WIDTH = 16;

  // register map
  localparam logic [15:0] LINK_CONTROL  = 16'h0004;
  localparam logic [15:0] LINK_STATUS   = 16'h0008;
  localparam logic [15:0] RELEASE_AT    = 16'h0018;
  localparam logic [15:0] FIRST_DATA_AT = 16'h001C;
  localparam int STATUS_WAITING = 4;
  localparam int STATUS_RUNNING = 6;
  localparam logic [1:0] OKAY = 2'b00;

  // a window's burst follows at least BURST_GAP quiet cycles; the FIFO drains within DRAIN
  // cycles of SYNC~ falling
  localparam int BURST_GAP = 200;
  localparam int BURST_LIVE = 16;
  localparam int DRAIN = 8;
  localparam int STOPS = 6;

  // clocks and counters
  logic   core_clk;
  logic   ctrl_clk;
  logic   tx_clk;
  real    period_ns;
  real    core_half_ns;
  real    core_period_ns;
  real    lane_period_ns;
  real    tx_edge_ns;
  longint core_cycle;

  // resets and ports
  logic        core_rst_n;
  logic        ctrl_rst_n;
  logic [3:0]  lane_rst_n;
  logic [3:0]  lane_clk;
  logic [39:0] lane_data [4];
  logic        sysref;
  logic        sync_n;
  logic [7:0]  scan_out;

  logic [15:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [15:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  logic [31:0] tdata;
  logic [5:0]  tuser;
  logic        tvalid;
  logic        tready;
  logic        slot_strobe;

  julgoldite_ddc dut (
    .core_clk       (core_clk),
    .ctrl_clk       (ctrl_clk),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .lane_clk_0     (lane_clk[0]),
    .lane_rst_n_0   (lane_rst_n[0]),
    .lane_data_0    (lane_data[0]),
    .lane_clk_1     (lane_clk[1]),
    .lane_rst_n_1   (lane_rst_n[1]),
    .lane_data_1    (lane_data[1]),
    .lane_clk_2     (lane_clk[2]),
    .lane_rst_n_2   (lane_rst_n[2]),
    .lane_data_2    (lane_data[2]),
    .lane_clk_3     (lane_clk[3]),
    .lane_rst_n_3   (lane_rst_n[3]),
    .lane_data_3    (lane_data[3]),
    .sysref         (sysref),
    .sync_n         (sync_n),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .m_axis_tdata   (tdata),
    .m_axis_tuser   (tuser),
    .m_axis_tvalid  (tvalid),
    .m_axis_tready  (tready),
    .slot_strobe    (slot_strobe)
  );

  // transmitter and lanes
  logic [3:0][31:0] tx_octets;
  logic [3:0][3:0]  tx_control;
  int               tx_word_count;
  int               tx_ilas_starts;

  jesd_transmitter #(.SAMPLES(INPUT_SAMPLES)) u_transmitter (
    .tx_clk       (tx_clk),
    .sync_n       (sync_n),
    .lane_octets  (tx_octets),
    .lane_control (tx_control),
    .word_count   (tx_word_count),
    .ilas_starts  (tx_ilas_starts)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    jesd_lane u_lane (
      .tx_clk         (tx_clk),
      .tx_edge_ns     (tx_edge_ns),
      .tx_octets      (tx_octets[lane]),
      .tx_control     (tx_control[lane]),
      .tx_word_count  (tx_word_count),
      .lane_period_ns (lane_period_ns),
      .lane_clk       (lane_clk[lane]),
      .lane_data      (lane_data[lane])
    );
  end

  axil_master u_axil (
    .clk             (ctrl_clk),
    .core_cycle      (core_cycle),
    .drive_delay_ns  (core_half_ns),
    .sample_delay_ns (core_period_ns),
    .awaddr     (awaddr),
    .awvalid    (awvalid),
    .awready    (awready),
    .wdata      (wdata),
    .wstrb      (wstrb),
    .wvalid     (wvalid),
    .wready     (wready),
    .bresp      (bresp),
    .bvalid     (bvalid),
    .bready     (bready),
    .araddr     (araddr),
    .arvalid    (arvalid),
    .arready    (arready),
    .rdata      (rdata),
    .rresp      (rresp),
    .rvalid     (rvalid),
    .rready     (rready)
  );

  stream_sink #(.DEPTH(DEPTH)) u_sink (
    .clk        (core_clk),
    .core_cycle (core_cycle),
    .tdata      (tdata),
    .tuser      (tuser),
    .tvalid     (tvalid),
    .tready     (tready)
  );

  // test state
  int          errors;
  logic [47:0] setup_entries [SETUP_ENTRIES];
  logic [63:0] schedule_entries [SCHEDULE_ENTRIES];
  logic [31:0] window_bounds [64];
  logic [31:0] case_facts [16];

  // clocks: ctrl_clk is core_clk divided by two with rising edges together
  initial begin
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    tx_clk = 1'b0;
    tx_edge_ns = 0.0;
    core_cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    core_half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_period_ns = 2.0 * core_half_ns;
    lane_period_ns = core_period_ns * 10625.0 / 256.0;
    fork
      forever begin
        #(core_half_ns);
        core_clk = 1'b1;
        ctrl_clk = !ctrl_clk;
        #(core_half_ns);
        core_clk = 1'b0;
      end
      forever begin
        #(lane_period_ns / 2.0);
        tx_clk = 1'b1;
        tx_edge_ns = $realtime;
        #(lane_period_ns / 2.0);
        tx_clk = 1'b0;
      end
    join_none
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // SYSREF, periodic or one pulse, on the link's multiframe grid of 16 lane words
  bit     sysref_periodic;
  longint sysref_next;
  int     sysref_left;

  initial begin
    sysref = 1'b0;
    sysref_periodic = 1'b0;
    sysref_next = -1;
    sysref_left = 0;
  end

  function automatic longint sysref_cycle(input longint multiframe);
    return longint'($floor(real'(16 * multiframe) * 10625.0 / 256.0));
  endfunction

  function automatic longint next_sysref_after(input longint cycle);
    longint multiframe;
    multiframe = longint'($floor(real'(cycle) * 256.0 / 10625.0 / 16.0)) + 1;
    if (sysref_periodic)
      multiframe = ((multiframe + 1) / 2) * 2;
    while (sysref_cycle(multiframe) <= cycle)
      multiframe += sysref_periodic ? 2 : 1;
    return multiframe;
  endfunction

  always @(negedge core_clk) begin
    if (sysref_next >= 0 && core_cycle == sysref_cycle(sysref_next)) begin
      sysref_left = SYSREF_WIDTH;
      sysref_next = sysref_periodic ? sysref_next + 2 : -1;
    end
    if (sysref_left > 0) begin
      sysref = 1'b1;
      sysref_left--;
    end else begin
      sysref = 1'b0;
    end
  end

  // the quiet rule: from DRAIN cycles after SYNC~ falls at a stop to the next slot strobe
  bit     quiet;
  int     quiet_errors;
  longint quiet_from;

  initial begin
    quiet = 1'b0;
    quiet_errors = 0;
  end

  always @(negedge core_clk) begin
    if (quiet && slot_strobe === 1'b1) begin
      quiet = 1'b0;
    end else if (quiet && tvalid !== 1'b0 && core_cycle >= quiet_from) begin
      quiet_errors++;
      if (quiet_errors <= 4)
        $display("ERROR stream: antenna %0d carrier %0d sample %08h at cycle %0d, after a stop and before the next release's first slot strobe",
                 int'(tuser) / 32, int'(tuser) % 32, tdata, core_cycle);
    end
  end

  // checks and reporting
  task automatic fail(input string message);
    errors++;
    $display("ERROR %s (cycle %0d)", message, core_cycle);
  endtask

  task automatic core_wait(input longint cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_axil.write(address, data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write 0x%04h = 0x%08h answered %0d", address, data, response));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axil.read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read 0x%04h answered %0d", address, response));
  endtask

  // case files
  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int index = 0; index < SETUP_ENTRIES; index++)
      setup_entries[index] = {16'hFFFF, 32'h0};
    for (int index = 0; index < SCHEDULE_ENTRIES; index++)
      schedule_entries[index] = {16'hFFFF, 48'h0};
    for (int index = 0; index < 16; index++)
      case_facts[index] = '0;
    u_transmitter.load({base, ".input.hex"});
    $readmemh({base, ".setup.hex"}, setup_entries);
    $readmemh({base, ".schedule.hex"}, schedule_entries);
    $readmemh({base, ".window.hex"}, window_bounds);
    $readmemh({base, ".facts.hex"}, case_facts);
    u_sink.load({base, ".expected.hex"}, {base, ".counts.hex"}, {base, ".windows.hex"});
  endtask

  task automatic configure();
    for (int index = 0; index < SETUP_ENTRIES; index++) begin
      if (setup_entries[index][47:32] == 16'hFFFF)
        break;
      register_write(setup_entries[index][47:32], setup_entries[index][31:0]);
    end
  endtask

  // the writes that take effect at boundary 1, written once the first data sample has set it
  task automatic first_schedule_writes();
    for (int index = 0; index < SCHEDULE_ENTRIES; index++) begin
      if (schedule_entries[index][63:48] == 16'hFFFF)
        break;
      if (int'(schedule_entries[index][63:48]) == 1)
        register_write(schedule_entries[index][47:32], schedule_entries[index][31:0]);
    end
  endtask

  // lanes at fixed phases (ns) clear of the transmitter's word clock edges, skews within a multiframe
  localparam real LANE_PHASE [4] = '{3.1, 11.7, 25.9, 33.3};

  task automatic set_lanes();
    g_lane[0].u_lane.set_delay(5);
    g_lane[0].u_lane.set_bit_offset(1);
    g_lane[0].u_lane.force_disparity(1'b0);
    g_lane[0].u_lane.shift_phase(LANE_PHASE[0]);
    g_lane[1].u_lane.set_delay(23);
    g_lane[1].u_lane.set_bit_offset(4);
    g_lane[1].u_lane.force_disparity(1'b1);
    g_lane[1].u_lane.shift_phase(LANE_PHASE[1]);
    g_lane[2].u_lane.set_delay(41);
    g_lane[2].u_lane.set_bit_offset(7);
    g_lane[2].u_lane.force_disparity(1'b0);
    g_lane[2].u_lane.shift_phase(LANE_PHASE[2]);
    g_lane[3].u_lane.set_delay(12);
    g_lane[3].u_lane.set_bit_offset(0);
    g_lane[3].u_lane.force_disparity(1'b1);
    g_lane[3].u_lane.shift_phase(LANE_PHASE[3]);
  endtask

  task automatic wait_status(input int status_bit, input int limit, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(LINK_STATUS, status);
      polls++;
    end while (!status[status_bit] && polls < limit);
    if (!status[status_bit])
      fail($sformatf("%s, LINK_STATUS 0x%08h", what, status));
  endtask

  // a release by periodic SYSREF or by one pulse once the link waits for it, then the first
  // boundary's writes; the measured window counts from the release
  longint running_cycle;

  task automatic link_up(input bit periodic);
    logic [31:0] release_at;
    logic [31:0] first_data_at;
    if (periodic) begin
      sysref_periodic = 1'b1;
      sysref_next = next_sysref_after(core_cycle + 4);
    end else begin
      wait_status(STATUS_WAITING, 2000, "link never waited for SYSREF");
      sysref_periodic = 1'b0;
      sysref_next = next_sysref_after(core_cycle + 4);
    end
    wait_status(STATUS_RUNNING, 4000, "link not running");
    running_cycle = core_cycle;
    core_wait(3000);
    register_read(RELEASE_AT, release_at);
    register_read(FIRST_DATA_AT, first_data_at);
    $display("released: RELEASE_AT %0d, FIRST_DATA_AT %0d", release_at, first_data_at);
    first_schedule_writes();
  endtask

  // every context delivers the model's samples up to the end of the measured window
  task automatic traffic(input string label);
    int delivered;
    while (core_cycle < running_cycle + longint'(case_facts[0]))
      core_wait(64);
    delivered = 0;
    for (int context_index = 0; context_index < 64; context_index++) begin
      int high;
      high = int'(window_bounds[context_index][15:0]);
      if (u_sink.position[context_index] >= high && u_sink.context_errors[context_index] == 0)
        delivered++;
      else
        fail($sformatf("%s: antenna %0d carrier %0d delivered %0d of the model's first %0d samples",
                       label, context_index / 32, context_index % 32, u_sink.position[context_index], high));
    end
    $display("%s: %0d of 64 contexts delivered their measured window; %0d samples, %0d mismatches in all",
             label, delivered, u_sink.total, u_sink.mismatches);
  endtask

  task automatic start_checking();
    u_sink.rewind();
    u_sink.checking = 1'b1;
  endtask

  // waits for the first sample of a window's burst, then for delay cycles
  task automatic wait_burst(input int delay);
    longint quiet_since;
    int seen;
    quiet_since = core_cycle;
    seen = u_sink.total;
    forever begin
      core_wait(1);
      if (u_sink.total != seen) begin
        if (core_cycle - quiet_since >= BURST_GAP)
          break;
        seen = u_sink.total;
        quiet_since = core_cycle;
      end
    end
    core_wait(delay);
  endtask

  // after a stop has begun: SYNC~ low, a sample shortly before it, then the quiet rule
  task automatic after_stop(input int stop, input string kind, input int delay);
    int waited;
    longint fall_at;
    waited = 0;
    while (sync_n !== 1'b0 && waited < 200) begin
      core_wait(1);
      waited++;
    end
    fall_at = core_cycle;
    if (sync_n !== 1'b0)
      fail($sformatf("stop %0d: SYNC~ still high 200 cycles after the %s", stop, kind));
    $display("stop %0d, %s %0d cycles after a burst's first sample: SYNC~ low at cycle %0d, last sample %0d cycles before it",
             stop, kind, delay, fall_at, fall_at - u_sink.last_transfer);
    if (fall_at - u_sink.last_transfer > BURST_LIVE)
      fail($sformatf("stop %0d: the last sample left %0d cycles before SYNC~ fell, so the stop found the engine idle",
                     stop, fall_at - u_sink.last_transfer));
    quiet_from = fall_at + DRAIN;
    quiet = 1'b1;
  endtask

  task automatic run_stops();
    int delays [STOPS];
    bit core_reset [STOPS];

    // LINK_CONTROL writes reach the link some 90 cycles after they start; a core reset acts at once
    delays = '{0, 17, 46, 95, 40, 75};
    core_reset = '{0, 0, 0, 0, 1, 1};

    load_case("steady");
    set_lanes();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    g_lane[0].u_lane.start_clock(LANE_PHASE[0]);
    g_lane[1].u_lane.start_clock(LANE_PHASE[1]);
    g_lane[2].u_lane.start_clock(LANE_PHASE[2]);
    g_lane[3].u_lane.start_clock(LANE_PHASE[3]);
    core_wait(200);
    lane_rst_n = 4'b1111;
    core_wait(3);
    @(posedge ctrl_clk);
    @(negedge core_clk);
    ctrl_rst_n = 1'b1;
    core_wait(5);
    core_rst_n = 1'b1;
    core_wait(10);
    u_sink.monitoring = 1'b1;
    configure();
    start_checking();
    link_up(1'b1);
    traffic("first release");

    for (int stop = 0; stop < STOPS; stop++) begin
      sysref_periodic = 1'b0;
      sysref_next = -1;
      wait_burst(delays[stop]);
      u_sink.checking = 1'b0;
      if (core_reset[stop]) begin
        core_rst_n = 1'b0;
        after_stop(stop, "core reset", delays[stop]);
        core_wait(100);
        @(posedge ctrl_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_wait(10);
        configure();
      end else begin
        register_write(LINK_CONTROL, 32'h1);
        after_stop(stop, "LINK_CONTROL write", delays[stop]);
      end
      core_wait(1200);
      start_checking();
      link_up(!core_reset[stop]);
      traffic($sformatf("stop %0d", stop));
      if (quiet)
        fail($sformatf("stop %0d: no slot strobe after the release", stop));
    end
  endtask

  // watchdog, about twice the run
  initial begin
    #(600_000.0);
    $display("ERROR watchdog: no verdict after 600 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    #1;
    run_stops();
    if (case_facts[0] == 0)
      fail("case files missing");
    errors += u_sink.mismatches + u_sink.overruns + u_sink.protocol_errors + u_axil.errors + quiet_errors;
    $display("stops: %0d samples, %0d mismatches, %0d beyond the model, %0d protocol errors, %0d samples in a quiet time",
             u_sink.total, u_sink.mismatches, u_sink.overruns, u_sink.protocol_errors, quiet_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
