module julgoldite_ddc_tb;

  localparam int INPUT_SAMPLES = 8192;
  localparam int DEPTH = 512;
  localparam int SETUP_ENTRIES = 1024;
  localparam int SCHEDULE_ENTRIES = 4096;
  localparam int SYSREF_WIDTH = 16;

  // register map
  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] LINK_CONTROL  = 16'h0004;
  localparam logic [15:0] LINK_STATUS   = 16'h0008;
  localparam logic [15:0] SYNC_POINT    = 16'h0010;
  localparam logic [15:0] RELEASE_COUNT = 16'h0014;
  localparam logic [15:0] RELEASE_AT    = 16'h0018;
  localparam logic [15:0] FIRST_DATA_AT = 16'h001C;
  localparam logic [15:0] SLOT_LENGTH   = 16'h0100;
  localparam logic [15:0] SLOT_ADJUST   = 16'h0104;
  localparam logic [15:0] STREAM_STATUS = 16'h0108;
  localparam logic [15:0] SWAP_STATUS   = 16'h010C;
  localparam logic [15:0] HOP_TABLE     = 16'h0200;
  localparam logic [15:0] CORRECTION    = 16'h0400;
  localparam logic [15:0] COEFFICIENT   = 16'h1000;
  localparam logic [31:0] ID_VALUE      = 32'h4A444443;

  // LINK_STATUS fields
  localparam int STATUS_WAITING   = 4;
  localparam int STATUS_RUNNING   = 6;
  localparam int STATUS_ERRORS    = 8;
  localparam int STATUS_CGS_LOST  = 9;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks and counters
  logic   core_clk;
  logic   ctrl_clk;
  logic   bus_clk;
  logic   tx_clk;
  logic   test_mode;
  bit     ctrl_parked;
  real    bus_sample_ns;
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
    .test_mode      (test_mode),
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

  // test_mode runs the ctrl domain on core_clk, so the master follows it there
  assign bus_clk = test_mode ? core_clk : ctrl_clk;

  axil_master u_axil (
    .clk             (bus_clk),
    .core_cycle      (core_cycle),
    .drive_delay_ns  (core_half_ns),
    .sample_delay_ns (bus_sample_ns),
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
  string  test_name;
  int     errors;
  int     seed;
  logic [47:0] setup_entries [SETUP_ENTRIES];
  logic [63:0] schedule_entries [SCHEDULE_ENTRIES];
  logic [31:0] window_bounds [64];
  logic [15:0] strobe_windows [64];
  logic [31:0] case_facts [16];

  // clocks: ctrl_clk is core_clk divided by two with rising edges together
  initial begin
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    ctrl_parked = 1'b0;
    test_mode = 1'b0;
    tx_clk = 1'b0;
    tx_edge_ns = 0.0;
    core_cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    core_half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_period_ns = 2.0 * core_half_ns;
    lane_period_ns = core_period_ns * 10625.0 / 256.0;
    bus_sample_ns = core_period_ns;
    fork
      forever begin
        #(core_half_ns);
        core_clk = 1'b1;
        ctrl_clk = ctrl_parked ? 1'b1 : !ctrl_clk;
        #(core_half_ns);
        core_clk = 1'b0;
      end
      // a change of lane_period_ns takes effect from the next rising edge
      begin
        longint word;
        real origin;
        real used;
        word = 1;
        origin = 0.0;
        used = lane_period_ns;
        forever begin
          #(origin + word * used - $realtime);
          tx_clk = 1'b1;
          tx_edge_ns = $realtime;
          #(origin + (word + 0.5) * used - $realtime);
          tx_clk = 1'b0;
          if (lane_period_ns != used) begin
            origin += word * used;
            used = lane_period_ns;
            word = 1;
          end else begin
            word++;
          end
        end
      end
    join_none
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // sysref, periodic or one pulse at a time, always on the link's multiframe grid
  bit     sysref_periodic;
  int     sysref_period_multiframes;
  int     transmitter_offset;
  longint sysref_next;
  longint sysref_last;
  int     sysref_left;

  initial begin
    sysref = 1'b0;
    sysref_periodic = 1'b0;
    sysref_period_multiframes = 2;
    transmitter_offset = 0;
    sysref_next = -1;
    sysref_last = -1;
    sysref_left = 0;
  end

  // falling edge (counted in rising edges before it) that raises sysref for multiframe m; SYSREF
  // keeps one grid, and the transmitter's boundaries lie transmitter_offset words after it
  function automatic longint sysref_cycle(input longint multiframe);
    real boundary;
    boundary = real'(16 * multiframe) * 10625.0 / 256.0;
    return longint'($floor(boundary));
  endfunction

  task automatic set_transmitter_offset(input int words);
    transmitter_offset = words;
    u_transmitter.set_lmfc_phase(words);
  endtask

  function automatic longint next_sysref_after(input longint cycle);
    longint multiframe;
    multiframe = longint'($floor(real'(cycle) * 256.0 / 10625.0 / 16.0)) + 1;
    if (sysref_periodic)
      multiframe = ((multiframe + sysref_period_multiframes - 1) / sysref_period_multiframes) * sysref_period_multiframes;
    while (sysref_cycle(multiframe) <= cycle)
      multiframe += sysref_periodic ? sysref_period_multiframes : 1;
    return multiframe;
  endfunction

  // bench logic of the core domain runs on falling edges, where no output of the design moves
  always @(negedge core_clk) begin
    if (sysref_next >= 0 && core_cycle == sysref_cycle(sysref_next)) begin
      sysref_left = SYSREF_WIDTH;
      sysref_last = core_cycle + 1;
      if (sysref_periodic)
        sysref_next = sysref_next + sysref_period_multiframes;
      else
        sysref_next = -1;
    end
    if (sysref_left > 0) begin
      sysref = 1'b1;
      sysref_left--;
    end else begin
      sysref = 1'b0;
    end
  end

  task automatic start_periodic_sysref();
    sysref_periodic = 1'b1;
    sysref_next = next_sysref_after(core_cycle + 4);
  endtask

  task automatic stop_periodic_sysref();
    sysref_periodic = 1'b0;
    sysref_next = -1;
  endtask

  task automatic one_sysref();
    sysref_periodic = 1'b0;
    sysref_next = next_sysref_after(core_cycle + 4);
  endtask

  // checks at the ports
  int  reset_output_errors;
  int  strobe_count;
  longint strobe_cycles [256];
  int  release_strobes;
  longint release_strobe_cycles [64];

  initial begin
    reset_output_errors = 0;
    strobe_count = 0;
    release_strobes = 0;
  end

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && tvalid === 1'b1 && u_sink.monitoring) begin
      reset_output_errors++;
      if (reset_output_errors <= 2)
        $display("ERROR m_axis_tvalid high during core reset at cycle %0d", core_cycle);
    end
    if (slot_strobe === 1'b1 && u_sink.monitoring) begin
      if (strobe_count < 256)
        strobe_cycles[strobe_count] = core_cycle;
      strobe_count++;
      if (u_sink.checking) begin
        if (release_strobes < 64)
          release_strobe_cycles[release_strobes] = core_cycle;
        release_strobes++;
      end
    end
  end

  // The READY outputs are registers with a synchronous reset, so they are low from the first ctrl_clk
  // edge of a ctrl reset. Before that edge they may still be high, and those cycles are counted apart.
  bit ctrl_reset_edge;
  int ready_before_reset_edge;

  initial
    ready_before_reset_edge = 0;

  always @(posedge bus_clk)
    ctrl_reset_edge <= ctrl_rst_n === 1'b0;

  always @(negedge core_clk) begin
    if (ctrl_rst_n === 1'b0 && u_sink.monitoring && (awready === 1'b1 || wready === 1'b1 || arready === 1'b1)) begin
      if (!ctrl_reset_edge) begin
        ready_before_reset_edge++;
      end else begin
        reset_output_errors++;
        if (reset_output_errors <= 2)
          $display("ERROR AXI4-Lite ready high during ctrl reset at cycle %0d", core_cycle);
      end
    end
  end

  // the SYSREF pulse before a rise of sync_n is the captured one, because SYNC~ rises 997
  // cycles after its capture and periodic pulses are 1328 cycles apart
  logic   sync_seen;
  longint sync_rise_cycle;
  longint sync_rise_sysref;

  initial begin
    sync_seen = 1'b0;
    sync_rise_cycle = -1;
    sync_rise_sysref = -1;
  end

  always @(negedge core_clk) begin
    if (u_sink.monitoring && sync_n !== sync_seen)
      $display("sync_n %b at cycle %0d, last SYSREF at %0d", sync_n, core_cycle, sysref_last);
    if (sync_n === 1'b1 && sync_seen !== 1'b1) begin
      sync_rise_cycle = core_cycle;
      sync_rise_sysref = sysref_last;
    end
    sync_seen = sync_n;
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

  task automatic register_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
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
    $readmemh({base, ".strobes.hex"}, strobe_windows);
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

  // the writes that take effect at boundary s, after the strobe of boundary s - 1
  task automatic schedule_writes(input int boundary, output int count, output longint last_data_cycle);
    count = 0;
    last_data_cycle = 0;
    for (int index = 0; index < SCHEDULE_ENTRIES; index++) begin
      if (schedule_entries[index][63:48] == 16'hFFFF)
        break;
      if (int'(schedule_entries[index][63:48]) == boundary) begin
        register_write(schedule_entries[index][47:32], schedule_entries[index][31:0]);
        last_data_cycle = u_axil.write_data_cycle;
        count++;
      end
    end
  endtask

  // lanes
  real  lane_phase [4];
  int   lane_delay [4];
  int   lane_bits [4];
  logic lane_polarity [4];

  function automatic real random_phase();
    real phase;
    // keep clear of the transmitter's word clock edges
    do
      phase = 1.0 + (lane_period_ns - 2.0) * real'($urandom_range(1000000)) / 1000000.0;
    while (phase > lane_period_ns / 2.0 - 1.0 && phase < lane_period_ns / 2.0 + 1.0);
    return phase;
  endfunction

  // bits is the serial offset of the code groups in the word and polarity the running disparity
  // at the start of each /K/ word, so together they pick the comma that the search must find
  task automatic set_lane(input int lane, input real phase, input int delay, input int bits, input logic polarity);
    lane_phase[lane] = phase;
    lane_delay[lane] = delay;
    lane_bits[lane] = bits;
    lane_polarity[lane] = polarity;
    case (lane)
      0: begin g_lane[0].u_lane.set_delay(delay); g_lane[0].u_lane.set_bit_offset(bits); g_lane[0].u_lane.force_disparity(polarity); g_lane[0].u_lane.shift_phase(phase); end
      1: begin g_lane[1].u_lane.set_delay(delay); g_lane[1].u_lane.set_bit_offset(bits); g_lane[1].u_lane.force_disparity(polarity); g_lane[1].u_lane.shift_phase(phase); end
      2: begin g_lane[2].u_lane.set_delay(delay); g_lane[2].u_lane.set_bit_offset(bits); g_lane[2].u_lane.force_disparity(polarity); g_lane[2].u_lane.shift_phase(phase); end
      default: begin g_lane[3].u_lane.set_delay(delay); g_lane[3].u_lane.set_bit_offset(bits); g_lane[3].u_lane.force_disparity(polarity); g_lane[3].u_lane.shift_phase(phase); end
    endcase
  endtask

  task automatic corrupt_lane(input int lane, input int words);
    case (lane)
      0: g_lane[0].u_lane.corrupt(words);
      1: g_lane[1].u_lane.corrupt(words);
      2: g_lane[2].u_lane.corrupt(words);
      default: g_lane[3].u_lane.corrupt(words);
    endcase
  endtask

  task automatic start_lane_clocks();
    g_lane[0].u_lane.start_clock(lane_phase[0]);
    g_lane[1].u_lane.start_clock(lane_phase[1]);
    g_lane[2].u_lane.start_clock(lane_phase[2]);
    g_lane[3].u_lane.start_clock(lane_phase[3]);
  endtask

  task automatic park_lane_clocks();
    g_lane[0].u_lane.park_clock(1'b1);
    g_lane[1].u_lane.park_clock(1'b1);
    g_lane[2].u_lane.park_clock(1'b1);
    g_lane[3].u_lane.park_clock(1'b1);
  endtask

  // skew in code groups up to one multiframe (64), octet offset random; a late lane has the
  // next lane early, so the skew is a whole multiframe
  task automatic random_lanes(input int late_lane);
    for (int lane = 0; lane < 4; lane++) begin
      int delay;
      delay = $urandom_range(60);
      if (lane == late_lane)
        delay = 60 + $urandom_range(3);
      else if (late_lane >= 0 && lane == (late_lane + 1) % 4)
        delay = $urandom_range(3);
      lane_phase[lane] = random_phase();
      lane_delay[lane] = delay;
      lane_bits[lane] = $urandom_range(9);
      lane_polarity[lane] = 1'($urandom_range(1));
    end
  endtask

  task automatic apply_lanes();
    for (int lane = 0; lane < 4; lane++)
      set_lane(lane, lane_phase[lane], lane_delay[lane], lane_bits[lane], lane_polarity[lane]);
  endtask

  task automatic show_lanes();
    $display("lanes: phase %.2f %.2f %.2f %.2f ns, delay %0d %0d %0d %0d code groups, bit offset %0d %0d %0d %0d, comma %s%s%s%s, transmitter boundary %0d words after SYSREF",
             lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3],
             lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3],
             lane_bits[0], lane_bits[1], lane_bits[2], lane_bits[3],
             lane_polarity[0] ? "+" : "-", lane_polarity[1] ? "+" : "-", lane_polarity[2] ? "+" : "-",
             lane_polarity[3] ? "+" : "-", transmitter_offset);
  endtask

  // link bring-up
  logic [31:0] release_at;
  logic [31:0] first_data_at;
  longint      running_cycle;

  function automatic logic [31:0] status_errors(input logic [31:0] status);
    return status >> STATUS_ERRORS;
  endfunction

  task automatic wait_waiting_for_sysref();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(LINK_STATUS, status);
      polls++;
    end while (!status[STATUS_WAITING] && polls < 2000);
    if (!status[STATUS_WAITING])
      fail($sformatf("link never waited for SYSREF, LINK_STATUS 0x%08h", status));
  endtask

  task automatic wait_running(input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(LINK_STATUS, status);
      polls++;
    end while (!status[STATUS_RUNNING] && polls < limit);
    if (!status[STATUS_RUNNING])
      fail($sformatf("link not running, LINK_STATUS 0x%08h", status));
  endtask

  // after a restart: SYSREF by the chosen scheme, then the release and the first data sample
  task automatic link_up(input bit periodic);
    int ilas_before;
    int count;
    longint last_data_cycle;
    ilas_before = tx_ilas_starts;
    sync_rise_cycle = -1;
    sync_rise_sysref = -1;
    if (periodic) begin
      if (!sysref_periodic)
        start_periodic_sysref();
    end else begin
      stop_periodic_sysref();
      wait_waiting_for_sysref();
      one_sysref();
    end
    wait_running(4000);
    running_cycle = core_cycle;
    if (tx_ilas_starts != ilas_before + 1)
      fail($sformatf("%0d ILAS sequences for one start", tx_ilas_starts - ilas_before));
    core_wait(3000);
    register_read(RELEASE_AT, release_at);
    register_read(FIRST_DATA_AT, first_data_at);

    // moves of the first boundary, written once the first data sample has set it
    schedule_writes(1, count, last_data_cycle);
  endtask

  task automatic reset_everything();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    start_lane_clocks();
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
  endtask

  // the sink checks each context from the model's first sample after this
  task automatic start_checking();
    u_sink.rewind();
    release_strobes = 0;
    u_sink.checking = 1'b1;
  endtask

  task automatic report_sink(input string label);
    $display("%s: %0d samples, %0d mismatches, %0d skipped, %0d beyond the model, %0d protocol errors",
             label, u_sink.total, u_sink.mismatches, u_sink.skipped, u_sink.overruns, u_sink.protocol_errors);
  endtask

  // every context has delivered the model's samples up to the end of the measured window
  task automatic expect_delivered(input string label, output int carriers_0, output int carriers_1);
    carriers_0 = 0;
    carriers_1 = 0;
    for (int context_index = 0; context_index < 64; context_index++) begin
      int low;
      int high;
      low = int'(window_bounds[context_index][31:16]);
      high = int'(window_bounds[context_index][15:0]);
      if (high <= low) begin
        fail($sformatf("%s: empty measured window for context %0d", label, context_index));
      end else if (u_sink.position[context_index] >= high && u_sink.context_errors[context_index] == 0) begin
        if (context_index < 32)
          carriers_0++;
        else
          carriers_1++;
      end else begin
        fail($sformatf("%s: antenna %0d carrier %0d delivered %0d of the model's first %0d samples",
                       label, context_index / 32, context_index % 32, u_sink.position[context_index], high));
      end
    end
  endtask

  // Every window's samples must leave before the next window's, and each strobe since the
  // release must lie in the gap before the model's window that holds its earlier switch bin,
  // two cycles after a window closes. With TREADY high the first sample of a window leaves 46 to
  // about 420 cycles after it opens, at the end of the 762-cycle gap. Windows follow each other
  // every 1328.125 cycles, which lets the check skip a swap window without samples.
  localparam int STROBE_TO_WINDOW_LOW  = 760;
  localparam int STROBE_TO_WINDOW_HIGH = 1200;

  task automatic check_windows(input string label);
    longint nearest;
    longint farthest;
    int last_window;
    if (u_sink.throttled) begin
      $display("%s: TREADY was low, strobe positions not checked", label);
      return;
    end
    last_window = -1;
    for (int window = 0; window < 255; window++) begin
      longint last;
      longint next_first;
      last = u_sink.window_last(window);
      if (last < 0)
        continue;
      last_window = window;
      next_first = u_sink.window_first(window + 1);
      if (next_first >= 0 && next_first <= last)
        fail($sformatf("%s: window %0d still sent a sample at cycle %0d after window %0d began at %0d",
                       label, window, last, window + 1, next_first));
    end
    nearest = -1;
    farthest = -1;
    for (int index = 0; index < int'(case_facts[2]) && index < 64; index++) begin
      int window;
      longint strobe_at;
      longint previous_last;
      longint first;
      window = int'(strobe_windows[index]);
      if (window > last_window)
        break;
      if (index >= release_strobes) begin
        fail($sformatf("%s: no slot strobe %0d before window %0d", label, index, window));
        break;
      end
      strobe_at = release_strobe_cycles[index];
      previous_last = (window > 0) ? u_sink.window_last(window - 1) : -1;
      if (previous_last >= strobe_at)
        fail($sformatf("%s: slot strobe %0d at cycle %0d before the last sample of window %0d at %0d",
                       label, index, strobe_at, window - 1, previous_last));
      first = -1;
      for (int later = window; later <= last_window && first < 0; later++) begin
        first = u_sink.window_first(later);
        if (first >= 0)
          first -= longint'((later - window) * 1328);
      end
      if (first >= 0) begin
        if (nearest < 0 || first - strobe_at < nearest)
          nearest = first - strobe_at;
        if (first - strobe_at > farthest)
          farthest = first - strobe_at;
        if (first - strobe_at < STROBE_TO_WINDOW_LOW || first - strobe_at > STROBE_TO_WINDOW_HIGH)
          fail($sformatf("%s: slot strobe %0d at cycle %0d, first sample of window %0d at %0d less the windows between",
                         label, index, strobe_at, window, first));
      end
    end
    if (release_strobes > int'(case_facts[2]))
      fail($sformatf("%s: %0d slot strobes, the model has %0d", label, release_strobes, case_facts[2]));
    $display("%s: %0d slot strobes, each %0d to %0d cycles ahead of the first sample of its switch window",
             label, release_strobes, nearest, farthest);
  endtask

  // the traffic after a release: the measured window of the case must come out whole
  task automatic traffic(input string label);
    int carriers_0;
    int carriers_1;
    longint end_cycle;
    end_cycle = running_cycle + longint'(case_facts[0]);
    while (core_cycle < end_cycle)
      core_wait(64);
    expect_delivered(label, carriers_0, carriers_1);
    check_windows(label);
  endtask

  // stops checking across a link restart and takes it up again from the model's first sample
  task automatic hold_checking();
    u_sink.checking = 1'b0;
  endtask

  task automatic expect_sync_low(input string label, input int limit);
    int waited;
    waited = 0;
    while (sync_n !== 1'b0 && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (sync_n !== 1'b0)
      fail($sformatf("%s: SYNC~ still high %0d cycles later", label, limit));
  endtask

  task automatic expect_sticky(input string label, input int bit_index, input bit value);
    logic [31:0] status;
    register_read(LINK_STATUS, status);
    if (status[bit_index] !== value)
      fail($sformatf("%s: LINK_STATUS bit %0d is %0d in 0x%08h", label, bit_index, status[bit_index], status));
  endtask

  task automatic clear_link_status();
    register_write(LINK_STATUS, 32'hFFFF_FF00);
  endtask

  task automatic bring_up(input string name);
    load_case(name);
    random_lanes(-1);
    apply_lanes();
    show_lanes();
    reset_everything();
    // no sample yet, so HIGH_WATER reads 0
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, 32'h0);
    configure();
    start_checking();
    link_up(1'b1);
    $display("released: RELEASE_AT %0d, FIRST_DATA_AT %0d", release_at, first_data_at);
  endtask

  // bank windows are 64 input samples (1328.125 cycles) apart, and each strobe sits at the same
  // place before its window, so the strobes keep the read cadence of the link
  task automatic check_strobe_times();
    int worst;
    worst = 0;
    for (int index = 1; index < strobe_count && index < 64; index++) begin
      real expected;
      int difference;
      expected = real'(strobe_windows[index] - strobe_windows[0]) * 10625.0 / 8.0;
      difference = int'(real'(strobe_cycles[index] - strobe_cycles[0]) - expected);
      if (difference < 0)
        difference = -difference;
      if (difference > worst)
        worst = difference;
    end
    $display("slot strobes lie within %0d cycles of their windows' grid", worst);
    if (worst > 4)
      fail($sformatf("slot strobes up to %0d cycles off the grid of bank windows", worst));
  endtask

  // runs
  task automatic run_workload();
    int carriers_0;
    int carriers_1;
    int boundary;
    int count;
    longint last_data_cycle;
    longint end_cycle;
    longint holdoff_low;
    longint holdoff_high;

    bring_up("hopping");

    // each boundary's entries are written right after the strobe before it, so the first of
    // them meets the swap hold-off
    end_cycle = running_cycle + longint'(case_facts[0]);
    boundary = 2;
    holdoff_low = -1;
    holdoff_high = -1;
    while (core_cycle < end_cycle) begin
      int seen;
      longint strobe_at;
      longint holdoff;
      seen = strobe_count;
      while (strobe_count == seen && core_cycle < end_cycle)
        core_wait(1);
      if (core_cycle >= end_cycle)
        break;
      strobe_at = strobe_cycles[strobe_count - 1];
      u_axil.write_data_cycle = 0;
      schedule_writes(boundary, count, last_data_cycle);
      // an always-ready sink holds each sample one cycle in the FIFO, so the fill never passes 1
      if (u_sink.total > 0)
        register_expect(STREAM_STATUS, 32'hFFFF_FFFF, 32'h0002_0000);
      if (count > 0) begin
        if (strobe_count > seen + 1)
          fail($sformatf("writes for boundary %0d completed after it", boundary));
        holdoff = last_data_cycle - strobe_at;
        if (holdoff_low < 0 || holdoff < holdoff_low)
          holdoff_low = holdoff;
        if (holdoff > holdoff_high)
          holdoff_high = holdoff;
      end
      boundary++;
    end

    report_sink("workload");
    expect_delivered("workload", carriers_0, carriers_1);
    register_expect(LINK_STATUS, 32'hFFFF_FF7F, 32'h0000_006F);
    register_expect(STREAM_STATUS, 32'h0001_FFFF, 32'h0);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, 32'h0002_0000);
    if (strobe_count != int'(case_facts[2]))
      fail($sformatf("%0d slot strobes, the model has %0d", strobe_count, case_facts[2]));
    check_strobe_times();
    check_windows("workload");
    $display("slot strobes %0d, last schedule write %0d to %0d cycles after its strobe", strobe_count, holdoff_low, holdoff_high);
    $display("FIGURE carriers_per_antenna %0d", carriers_0 < carriers_1 ? carriers_0 : carriers_1);
  endtask

  task automatic run_restart();
    longint release_values [8];
    longint first_values [8];
    longint spread_release;
    longint spread_first;
    int offsets [8];
    int bits_before [4];
    logic [31:0] status;

    // transmitter boundary offsets across the tolerated range, in lane words after SYSREF
    offsets = '{0, 2, -2, 3, 1, -4, -1, 2};

    bring_up("steady");
    traffic("first release");
    clear_link_status();

    for (int restart = 0; restart < 8; restart++) begin
      bit periodic;
      periodic = restart < 4;
      hold_checking();
      // no SYSREF while the lanes change, so that none is captured before they settle
      stop_periodic_sysref();
      register_write(LINK_CONTROL, 32'h1);
      expect_sync_low("restart", 64);

      // the lanes carry only /K/ once the transmitter's last data has passed the longest delay
      core_wait(1200);
      for (int lane = 0; lane < 4; lane++)
        bits_before[lane] = lane_bits[lane];
      random_lanes(restart == 2 ? 1 : (restart == 5 ? 3 : -1));
      // a new bit offset on every lane and restart, with both comma polarities, so a lane that
      // was synchronized must count its bad words, drop sync and search again; a lane that
      // already has its offset takes another one first
      for (int lane = 0; lane < 4; lane++) begin
        lane_bits[lane] = (3 * restart + 7 * lane + 1) % 10;
        lane_polarity[lane] = 1'((restart + lane + 1) % 2);
        if (lane_bits[lane] == bits_before[lane]) begin
          int target;
          target = lane_bits[lane];
          set_lane(lane, lane_phase[lane], lane_delay[lane], (target + 5) % 10, lane_polarity[lane]);
          lane_bits[lane] = target;
          core_wait(600);
        end
      end
      set_transmitter_offset(offsets[restart]);
      apply_lanes();
      core_wait(600);
      clear_link_status();
      $display("restart %0d, %s SYSREF", restart, periodic ? "periodic" : "one-shot");
      show_lanes();
      start_checking();
      link_up(periodic);
      release_values[restart] = release_at;
      first_values[restart] = first_data_at;
      $display("restart %0d: RELEASE_AT %0d, FIRST_DATA_AT %0d", restart, release_at, first_data_at);
      $display("RESTART %0d sysref %s captured %0d sync %0d release %0d first %0d phase %.2f %.2f %.2f %.2f skew %0d %0d %0d %0d offset %0d",
               restart, periodic ? "periodic" : "one-shot", sync_rise_sysref, sync_rise_cycle - sync_rise_sysref,
               release_at, first_data_at, lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3],
               lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3], transmitter_offset);
      if (sync_rise_cycle - sync_rise_sysref != 997)
        fail($sformatf("restart %0d: SYNC~ rose %0d cycles after the captured SYSREF", restart, sync_rise_cycle - sync_rise_sysref));
      if (first_data_at - release_at != first_values[0] - release_values[0])
        fail($sformatf("release to first data is %0d cycles, was %0d", first_data_at - release_at,
                       first_values[0] - release_values[0]));
      register_read(LINK_STATUS, status);
      if (status_errors(status) != 0)
        fail($sformatf("restart %0d: LINK_STATUS 0x%08h", restart, status));
      if (restart % 3 == 0)
        traffic($sformatf("restart %0d", restart));
      else
        core_wait(1000);
    end

    spread_release = 0;
    spread_first = 0;
    for (int restart = 0; restart < 8; restart++) begin
      for (int other = 0; other < 8; other++) begin
        if (release_values[restart] - release_values[other] > spread_release)
          spread_release = release_values[restart] - release_values[other];
        if (first_values[restart] - first_values[other] > spread_first)
          spread_first = first_values[restart] - first_values[other];
      end
    end
    report_sink("restart");
    $display("spread of RELEASE_AT %0d, of FIRST_DATA_AT %0d", spread_release, spread_first);
    $display("FIGURE release_spread_cycles %0d", spread_release > spread_first ? spread_release : spread_first);
  endtask

  // a coefficient read in flight, then core reset in mid-traffic
  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] coefficient;

    bring_up("steady");
    traffic("before the reset");
    coefficient = setup_entries[1 + 7][31:0];

    // the new start after the reset takes one SYSREF pulse, sent when the link waits for it
    stop_periodic_sysref();
    fork
      u_axil.read(COEFFICIENT + 16'd28, data, response);
      begin
        @(posedge ctrl_clk);
        @(posedge ctrl_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
      end
    join
    if (!(response === SLVERR || (response === OKAY && data === coefficient)))
      fail($sformatf("read in flight at core reset answered %0d with 0x%08h", response, data));
    hold_checking();
    expect_sync_low("core reset", 8);

    // core-domain access during the reset
    u_axil.read(SLOT_LENGTH, data, response);
    if (response !== SLVERR)
      fail($sformatf("SLOT_LENGTH read during core reset answered %0d", response));
    register_expect(ID, 32'hFFFF_FFFF, ID_VALUE);
    core_wait(300);

    // an access in the first cycle after the reset ends; SLVERR must leave no effect
    @(posedge ctrl_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    u_axil.write(SLOT_LENGTH, 32'd41, 4'hF, response);
    $display("first access after core reset answered %0d", response);
    if (response === OKAY)
      register_expect(SLOT_LENGTH, 32'hFFFF_FFFF, 32'd41);
    else if (response === SLVERR)
      register_expect(SLOT_LENGTH, 32'hFFFF_FFFF, 32'd3000);
    else
      fail($sformatf("first access after core reset answered %0d", response));
    register_expect(RELEASE_AT, 32'hFFFF_FFFF, 32'd0);
    register_expect(RELEASE_COUNT, 32'hFFFF_FFFF, 32'd2545);

    configure();
    start_checking();
    link_up(1'b0);
    traffic("after the core reset");
    report_sink("core reset");

    // a coefficient write that waits for the MAC in mid-traffic, then core reset
    hold_checking();
    register_write(COEFFICIENT + 16'd48, setup_entries[1 + 12][31:0]);
    fork
      u_axil.write(COEFFICIENT + 16'd52, setup_entries[1 + 13][31:0], 4'hF, response);
      begin
        @(posedge ctrl_clk);
        @(posedge ctrl_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
      end
    join
    if (response !== OKAY && response !== SLVERR)
      fail($sformatf("coefficient write in flight at core reset answered %0d", response));
    core_wait(100);
    @(posedge ctrl_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_wait(40);

    // core reset asserted at every half core cycle of a coefficient write's life, between
    // edges of both clocks and with either ctrl_clk level; every write must be answered
    for (int step = 0; step < 20; step++) begin
      register_write(COEFFICIENT + 16'd48, setup_entries[1 + 12][31:0]);
      fork
        u_axil.write(COEFFICIENT + 16'd52, setup_entries[1 + 13][31:0], 4'hF, response);
        begin
          @(posedge ctrl_clk);
          #(core_half_ns * (real'(step) + 0.3));
          core_rst_n = 1'b0;
        end
      join
      if (response !== OKAY && response !== SLVERR)
        fail($sformatf("coefficient write with core reset %0d half cycles in answered %0d", step, response));
      core_wait(10);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      register_expect(ID, 32'hFFFF_FFFF, ID_VALUE);
      register_expect(SLOT_LENGTH, 32'hFFFF_FFFF, 32'd3000);
      core_wait(20);
    end

    // the writes may have left a pair half written, so every register is written again
    configure();
    start_checking();
    link_up(1'b0);
    traffic("after the core reset sweep");
    report_sink("core reset sweep");

    // a core reset shorter than a core cycle still resets the core domain
    hold_checking();
    @(posedge core_clk);
    #(core_half_ns / 4.0);
    core_rst_n = 1'b0;
    #(core_half_ns / 2.0);
    core_rst_n = 1'b1;
    expect_sync_low("short core reset", 8);
    core_wait(20);
    register_expect(SLOT_LENGTH, 32'hFFFF_FFFF, 32'd3000);
  endtask

  // a core-domain read in flight, then ctrl reset; the stream must not notice
  task automatic run_ctrl_reset();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] slot_length;
    logic [31:0] swap_status;
    longint strobe_at;
    longint answered_at;
    int seen;

    bring_up("steady");
    core_wait(8000);
    slot_length = case_facts[1];

    fork
      u_axil.read(RELEASE_AT, data, response);
      begin
        @(posedge ctrl_clk);
        @(posedge ctrl_clk);
        @(posedge ctrl_clk);
        @(negedge core_clk);
        ctrl_rst_n = 1'b0;
        core_wait(40);
        disable fork;
      end
    join_any
    u_axil.abandon();
    core_wait(200);

    // an access in the first cycle after the reset ends: a stale answer would bring RELEASE_AT
    @(posedge ctrl_clk);
    @(negedge core_clk);
    ctrl_rst_n = 1'b1;
    u_axil.read(SLOT_LENGTH, data, response);
    if (response !== OKAY || data !== slot_length)
      fail($sformatf("first read after ctrl reset answered %0d with 0x%08h, SLOT_LENGTH is 0x%08h", response, data, slot_length));
    register_expect(ID, 32'hFFFF_FFFF, ID_VALUE);
    register_expect(RELEASE_AT, 32'hFFFF_FFFF, release_at);

    // a coefficient write waiting for the MAC is dropped by a ctrl reset, the target still
    // completes it, and the first access after the reset, a read of the same pair, is answered
    register_write(COEFFICIENT + 16'd56, setup_entries[1 + 14][31:0]);
    fork
      u_axil.write(COEFFICIENT + 16'd60, setup_entries[1 + 15][31:0], 4'hF, response);
      begin
        @(posedge ctrl_clk);
        @(posedge ctrl_clk);
        @(negedge core_clk);
        ctrl_rst_n = 1'b0;
        core_wait(40);
        disable fork;
      end
    join_any
    u_axil.abandon();
    core_wait(100);
    @(posedge ctrl_clk);
    @(negedge core_clk);
    ctrl_rst_n = 1'b1;
    register_expect(COEFFICIENT + 16'd60, 32'hFFFF_FFFF, setup_entries[1 + 15][31:0]);
    register_expect(COEFFICIENT + 16'd56, 32'hFFFF_FFFF, setup_entries[1 + 14][31:0]);

    // a hop-table write held off by the swaps is dropped by a short ctrl reset, and the read in
    // the first cycle after it waits for the held write's answer and must not take it as its own
    seen = strobe_count;
    while (strobe_count == seen)
      core_wait(1);
    strobe_at = strobe_cycles[strobe_count - 1];
    fork
      u_axil.write(HOP_TABLE + 16'd24, setup_entries[513 + 6][31:0], 4'hF, response);
      begin
        core_wait(200);
        @(posedge ctrl_clk);
        @(negedge core_clk);
        ctrl_rst_n = 1'b0;
        core_wait(8);
        disable fork;
      end
    join_any
    u_axil.abandon();
    @(posedge ctrl_clk);
    @(negedge core_clk);
    ctrl_rst_n = 1'b1;
    u_axil.read(SLOT_LENGTH, data, response);
    answered_at = core_cycle;
    if (response !== OKAY || data !== slot_length)
      fail($sformatf("read after a ctrl reset that dropped a held write answered %0d with 0x%08h", response, data));
    register_read(SWAP_STATUS, swap_status);
    $display("read after the dropped held write answered %0d cycles after the strobe, swaps took %0d",
             answered_at - strobe_at, swap_status[31:16]);
    if (answered_at - strobe_at < longint'(swap_status[31:16]))
      fail("read after a ctrl reset answered before the held write it waited for");
    register_expect(HOP_TABLE + 16'd24, 32'hFFFF_FFFF, setup_entries[513 + 6][31:0]);

    traffic("across the ctrl reset");
    report_sink("ctrl reset");
  endtask

  // one lane reset alone in mid-traffic, its clock running or stopped
  task automatic run_lane_reset(input int lane, input bit stop_clock);
    logic [31:0] data;
    logic [1:0] response;

    bring_up("steady");
    core_wait(12000);
    clear_link_status();
    hold_checking();

    if (stop_clock) begin
      case (lane)
        0: g_lane[0].u_lane.stop_clock();
        1: g_lane[1].u_lane.stop_clock();
        2: g_lane[2].u_lane.stop_clock();
        default: g_lane[3].u_lane.stop_clock();
      endcase
      core_wait(100);

      // SYNC~ must fall for the reset itself, even with the lane's clock stopped, and a
      // coefficient write in flight is answered as usual
      if (sync_n !== 1'b1)
        fail("SYNC~ low before the lane reset");
      register_write(COEFFICIENT + 16'd40, setup_entries[1 + 10][31:0]);
      fork
        register_write(COEFFICIENT + 16'd44, setup_entries[1 + 11][31:0]);
        begin
          @(posedge ctrl_clk);
          @(posedge ctrl_clk);
          @(negedge core_clk);
          lane_rst_n[lane] = 1'b0;
          expect_sync_low("lane reset", 16);
        end
      join
    end else begin
      longint strobe_at;
      longint reset_at;
      longint issued;
      int seen;

      // a hop-table write waits for the swaps of a boundary, and the lane reset before the last
      // swap ends the hold-off, so the write completes while the link is down
      seen = strobe_count;
      while (strobe_count == seen)
        core_wait(1);
      strobe_at = strobe_cycles[strobe_count - 1];
      reset_at = -1;
      if (sync_n !== 1'b1)
        fail("SYNC~ low before the lane reset");
      fork
        u_axil.write(HOP_TABLE + 16'd20, setup_entries[513 + 5][31:0], 4'hF, response);
        begin
          core_wait(300);
          lane_rst_n[lane] = 1'b0;
          reset_at = core_cycle;
          expect_sync_low("lane reset", 16);
        end
      join
      $display("hop table write issued %0d cycles after the strobe, lane reset at %0d, write accepted at %0d",
               u_axil.write_issue_cycle - strobe_at, reset_at - strobe_at, u_axil.write_data_cycle - strobe_at);
      if (response !== OKAY)
        fail($sformatf("held hop table write answered %0d", response));
      if (u_axil.write_data_cycle < reset_at)
        fail("hop table write accepted before the lane reset, inside the hold-off");
      else if (u_axil.write_data_cycle - reset_at > 64)
        fail($sformatf("hop table write accepted %0d cycles after the lane reset", u_axil.write_data_cycle - reset_at));
      register_expect(SWAP_STATUS, 32'hFFFF_FFFF, 32'h0);

      // the filter bank drops its pass with the link, so a coefficient read finds the RAM free
      issued = core_cycle;
      register_expect(COEFFICIENT + 16'd36, 32'hFFFF_FFFF, setup_entries[1 + 9][31:0]);
      if (core_cycle - issued > 64)
        fail($sformatf("coefficient read after the link stopped took %0d cycles", core_cycle - issued));
    end
    core_wait(stop_clock ? 3000 : 400);
    expect_sticky("lane reset", STATUS_ERRORS + 4, 1'b1);
    if (stop_clock) begin
      lane_phase[lane] = random_phase();
      case (lane)
        0: g_lane[0].u_lane.start_clock(lane_phase[lane]);
        1: g_lane[1].u_lane.start_clock(lane_phase[lane]);
        2: g_lane[2].u_lane.start_clock(lane_phase[lane]);
        default: g_lane[3].u_lane.start_clock(lane_phase[lane]);
      endcase
      core_wait(200);
    end

    // an access in the first cycle after the reset ends
    @(posedge ctrl_clk);
    @(negedge core_clk);
    lane_rst_n[lane] = 1'b1;
    u_axil.read(LINK_STATUS, data, response);
    if (response !== OKAY)
      fail($sformatf("LINK_STATUS read after lane reset answered %0d", response));
    clear_link_status();

    start_checking();
    link_up(1'b1);
    traffic("after the lane reset");
    report_sink("lane reset");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    int mismatched;

    bring_up("steady");

    // register map
    register_expect(ID, 32'hFFFF_FFFF, ID_VALUE);
    register_expect(SLOT_LENGTH, 32'hFFFF_FFFF, case_facts[1]);
    u_axil.read(16'h2000, data, response);
    if (response !== SLVERR)
      fail("unmapped read at 0x2000 not answered with SLVERR");
    u_axil.read(16'h0020, data, response);
    if (response !== SLVERR)
      fail("unmapped link read at 0x0020 not answered with SLVERR");
    u_axil.write(SLOT_LENGTH, 32'd77, 4'b0011, response);
    if (response !== SLVERR)
      fail("write with partial strobes not answered with SLVERR");
    register_expect(SLOT_LENGTH, 32'hFFFF_FFFF, case_facts[1]);

    // link settings apply at the next capture, so changing and restoring them leaves the stream alone
    register_expect(SYNC_POINT, 32'hFFFF_FFFF, 32'h014C_0001);
    register_write(SYNC_POINT, 32'h012C_0002);
    register_expect(SYNC_POINT, 32'hFFFF_FFFF, 32'h012C_0002);
    register_write(SYNC_POINT, 32'h014C_0001);
    register_expect(RELEASE_COUNT, 32'hFFFF_FFFF, 32'd2545);
    register_write(RELEASE_COUNT, 32'd2600);
    register_expect(RELEASE_COUNT, 32'hFFFF_FFFF, 32'd2600);
    register_write(RELEASE_COUNT, 32'd2545);
    register_expect(LINK_CONTROL, 32'hFFFF_FFFF, 32'h0);

    // coefficient reads and pair rewrites while the MAC runs; an even write only fills the holding
    // register, which a read never returns, and the odd write stores the pair
    mismatched = 0;
    for (int k = 0; k < 512; k++) begin
      register_read(COEFFICIENT + 16'(4 * k), data);
      if (data[16:0] !== setup_entries[1 + k][16:0])
        mismatched++;
      if (k % 16 == 5) begin
        register_write(COEFFICIENT + 16'(4 * (k - 1)), setup_entries[k][31:0] ^ 32'h0_5A5A);
        register_expect(COEFFICIENT + 16'(4 * (k - 1)), 32'hFFFF_FFFF, setup_entries[k][31:0]);
        register_write(COEFFICIENT + 16'(4 * (k - 1)), setup_entries[k][31:0]);
        register_write(COEFFICIENT + 16'(4 * k), setup_entries[1 + k][31:0]);
      end
    end
    if (mismatched != 0)
      fail($sformatf("%0d coefficients read back wrong while the MAC ran", mismatched));

    // table writes right after a strobe wait for the swaps; same values, so the stream is unchanged
    for (int round = 0; round < 3; round++) begin
      int seen;
      longint strobe_at;
      seen = strobe_count;
      while (strobe_count == seen)
        core_wait(1);
      strobe_at = strobe_cycles[strobe_count - 1];
      register_write(HOP_TABLE + 16'(4 * (round + 3)), setup_entries[513 + round + 3][31:0]);
      register_read(SWAP_STATUS, data);
      $display("hop table write data accepted %0d cycles after the strobe, SWAP_STATUS 0x%08h",
               u_axil.write_data_cycle - strobe_at, data);
      // WREADY rises once the last swap is done and the answer has crossed back
      if (u_axil.write_data_cycle - strobe_at < longint'(data[31:16]) ||
          u_axil.write_data_cycle - strobe_at > longint'(data[31:16]) + 16)
        fail("hop table write not held off until the last swap of the boundary");
      if (data[0] !== 1'b0 || data[1] !== 1'b1)
        fail("SWAP_STATUS does not show the swaps done with contexts active");
      register_write(CORRECTION + 16'(4 * (round + 40)), setup_entries[545 + round + 40][31:0]);

      // table reads during the next swaps wait at most a cycle for the swap reads
      seen = strobe_count;
      while (strobe_count == seen)
        core_wait(1);
      core_wait(2200);
      for (int carrier = 0; carrier < 32; carrier += 5) begin
        longint issued;
        issued = core_cycle;
        register_expect(HOP_TABLE + 16'(4 * carrier), 32'hFFFF_FFFF, setup_entries[513 + carrier][31:0]);
        if (core_cycle - issued > 40)
          fail($sformatf("hop table read during a swap took %0d cycles", core_cycle - issued));
      end
      register_expect(HOP_TABLE + 16'(4 * (round + 3)), 32'hFFFF_FFFF, setup_entries[513 + round + 3][31:0]);
      register_expect(CORRECTION + 16'(4 * (round + 40)), 32'hFFFF_FFFF, setup_entries[545 + round + 40][31:0]);
    end
    register_read(SWAP_STATUS, data);
    $display("SWAP_STATUS 0x%08h", data);

    traffic("register traffic");
    report_sink("registers");
  endtask

  // With one engine a window's samples are produced within 374 cycles of its first one, so
  // those not yet delivered by then were held in the FIFO and the output register together.
  // The estimate assumes the window found the FIFO empty.
  task automatic report_occupancy(input longint from_cycle, input longint to_cycle);
    int largest;
    int largest_window;
    int windows;
    largest = 0;
    largest_window = 0;
    windows = 0;
    for (int window = 0; window < 255; window++) begin
      longint first;
      int produced;
      int delivered;
      first = u_sink.window_first(window);
      if (first < from_cycle || first > to_cycle - 1400)
        continue;
      produced = 0;
      delivered = 0;
      for (int index = 0; index < 64 * DEPTH; index++) begin
        if (u_sink.expected_window[index] == 8'(window)) begin
          produced++;
          if (u_sink.arrival[index] >= 0 && u_sink.arrival[index] <= first + 374)
            delivered++;
        end
      end
      windows++;
      if (produced - delivered > largest)
        largest = produced - delivered;
      if (produced > largest_window)
        largest_window = produced;
    end
    $display("one sample in ten cycles: %0d windows, up to %0d samples a window, about %0d samples held at once",
             windows, largest_window, largest);
    if (largest_window < 64)
      fail($sformatf("no window of 64 samples while TREADY was high one cycle in ten, largest %0d", largest_window));
  endtask

  task automatic run_backpressure();
    logic [31:0] data;
    longint slow_from;
    int seen;

    bring_up("steady");

    // an equalizer that takes one sample every ten cycles, through three swaps with their
    // bursts of 64 samples, loses nothing
    slow_from = core_cycle;
    u_sink.ready_every = 10;
    seen = strobe_count;
    while (strobe_count < seen + 3)
      core_wait(64);
    core_wait(4000);
    u_sink.ready_every = 0;
    register_read(STREAM_STATUS, data);
    if (data[16:0] !== 17'd0)
      fail($sformatf("STREAM_STATUS 0x%08h with one sample taken every ten cycles", data));
    report_occupancy(slow_from, core_cycle);

    // tready toggling must lose nothing
    u_sink.ready_percent = 40;
    core_wait(10000);
    register_read(STREAM_STATUS, data);
    if (data[16:0] !== 17'd0)
      fail($sformatf("STREAM_STATUS 0x%08h with tready toggling", data));

    // a long stall overflows the FIFO; the dropped samples are skipped by the checker
    u_sink.allow_drops = 1'b1;
    u_sink.stalled = 1'b1;
    core_wait(6000);
    u_sink.stalled = 1'b0;
    u_sink.ready_percent = 100;
    // a drop is seen by the checker only at the context's next sample, which a swap step
    // without output can put two windows after the stall
    core_wait(6000);
    register_read(STREAM_STATUS, data);
    $display("after the stall: STREAM_STATUS 0x%08h, %0d samples skipped by the checker, %0d more could hide in runs of equal samples",
             data, u_sink.skipped, u_sink.ambiguous);
    if (data[16] !== 1'b1)
      fail("overflow flag not set after the stall");
    if (data[23:17] !== 7'd64)
      fail($sformatf("HIGH_WATER %0d after the FIFO ran full", data[23:17]));
    if (int'(data[15:0]) < u_sink.skipped || int'(data[15:0]) > u_sink.skipped + u_sink.ambiguous)
      fail($sformatf("drop counter %0d, the checker skipped %0d and found %0d runs of equal samples",
                     data[15:0], u_sink.skipped, u_sink.ambiguous));
    if (u_sink.skipped == 0)
      fail("the stall dropped nothing");
    register_write(STREAM_STATUS, 32'h0001_0000);
    register_expect(STREAM_STATUS, 32'h0001_FFFF, 32'h0);

    // a second stall after the clear is counted afresh
    u_sink.stalled = 1'b1;
    core_wait(6000);
    u_sink.stalled = 1'b0;
    core_wait(6000);
    register_read(STREAM_STATUS, data);
    $display("after the second stall: STREAM_STATUS 0x%08h", data);
    if (data[16] !== 1'b1 || data[15:0] == 16'd0)
      fail($sformatf("second stall not counted after the clear, STREAM_STATUS 0x%08h", data));
    register_write(STREAM_STATUS, 32'h0001_0000);
    register_expect(STREAM_STATUS, 32'h0001_FFFF, 32'h0);

    traffic("after the stall");
    report_sink("backpressure");
  endtask

  // transmitter and lanes 1.5% fast after the release: the buffers fill until the monitor flags
  // them and the lanes drop words, while the link keeps running
  task automatic run_lane_drift();
    logic [31:0] status;
    int polls;

    bring_up("steady");
    hold_checking();

    // three bad words in a row on every lane are flagged and leave the link running
    clear_link_status();
    for (int lane = 0; lane < 4; lane++)
      corrupt_lane(lane, 3);
    core_wait(2000);
    register_read(LINK_STATUS, status);
    if (status[19:16] != 4'hF)
      fail($sformatf("three bad words on every lane left LINK_STATUS 0x%08h", status));
    if (status[STATUS_RUNNING] !== 1'b1 || status[STATUS_CGS_LOST] !== 1'b0 || sync_n !== 1'b1)
      fail($sformatf("three bad words stopped the link, LINK_STATUS 0x%08h", status));

    // a fourth loses code-group synchronization and restarts the link
    clear_link_status();
    corrupt_lane(0, 4);
    expect_sync_low("four bad words on lane 0", 400);
    expect_sticky("four bad words on lane 0", STATUS_CGS_LOST, 1'b1);
    link_up(1'b1);

    clear_link_status();
    register_expect(LINK_STATUS, 32'h00FF_FF00, 32'h0);
    lane_period_ns = lane_period_ns / 1.015;
    polls = 0;
    do begin
      core_wait(1000);
      register_read(LINK_STATUS, status);
      polls++;
    end while (status[23:16] != 8'hFF && polls < 80);
    $display("LINK_STATUS 0x%08h after %0d cycles of fast lanes", status, 1000 * polls);
    if (status[23:20] != 4'hF)
      fail("FILL_ERROR not set on every lane");
    if (status[19:16] != 4'hF)
      fail("CODE_ERROR not set on every lane after the buffers ran full");
    if (status[6] !== 1'b1 || sync_n !== 1'b1)
      fail("the link stopped for errors that leave it running");
  endtask

  // The transmitter and the lanes run 2% slow after the release, so the buffers drain. The four
  // lanes share one delay, phase, bit offset and comma polarity, so their buffers hold the same
  // fill at every read, and the monitor must flag all four at once, before any word read from an
  // empty buffer reaches the stream.
  task automatic run_lane_slow();
    logic [31:0] status;
    longint slow_from;
    int delay;

    load_case("steady");
    random_lanes(-1);
    delay = 60 + $urandom_range(3);
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase[lane] = lane_phase[0];
      lane_delay[lane] = delay;
      lane_bits[lane] = lane_bits[0];
      lane_polarity[lane] = lane_polarity[0];
    end
    apply_lanes();
    show_lanes();
    reset_everything();
    configure();
    start_checking();
    link_up(1'b1);
    $display("released: RELEASE_AT %0d, FIRST_DATA_AT %0d", release_at, first_data_at);

    clear_link_status();
    register_expect(LINK_STATUS, 32'h00FF_FF00, 32'h0);
    u_sink.tolerating = 1'b1;
    slow_from = core_cycle;
    lane_period_ns = lane_period_ns * 1.02;
    do begin
      core_wait(100);
      register_read(LINK_STATUS, status);
    end while (status[23:20] == 4'h0 && core_cycle - slow_from < 40000);
    $display("LINK_STATUS 0x%08h after %0d cycles of slow lanes", status, core_cycle - slow_from);
    if (status[23:20] != 4'hF)
      fail($sformatf("FILL_ERROR not set on all four equal lanes at once, LINK_STATUS 0x%08h", status));
    if (u_sink.first_tolerated >= 0)
      fail($sformatf("a wrong sample left at cycle %0d, before FILL_ERROR was read at %0d", u_sink.first_tolerated, core_cycle));
    if (status[STATUS_RUNNING] !== 1'b1 || sync_n !== 1'b1)
      fail($sformatf("the link stopped for a low fill, LINK_STATUS 0x%08h", status));

    // the reads go on from the empty buffers, so the stream goes wrong later
    core_wait(6000);
    $display("%0d wrong samples by cycle %0d, the first at cycle %0d", u_sink.tolerated, core_cycle, u_sink.first_tolerated);
  endtask

  // test_mode: core_clk clocks every domain and each reset acts straight from its port, so the
  // lanes and the register bus work with their own clocks parked high
  task automatic run_test_mode();
    int waited;

    load_case("steady");
    random_lanes(-1);
    apply_lanes();
    show_lanes();
    test_mode = 1'b1;
    ctrl_parked = 1'b1;
    bus_sample_ns = core_half_ns / 2.0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    lane_rst_n = 4'b0000;

    // /K/ words on every lane, then each lane holds its last word
    start_lane_clocks();
    core_wait(600);
    park_lane_clocks();
    core_wait(100);
    lane_rst_n = 4'b1111;
    ctrl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_wait(10);
    u_sink.monitoring = 1'b1;

    // every lane takes its word on each core_clk edge and finds code-group sync
    register_expect(ID, 32'hFFFF_FFFF, ID_VALUE);
    wait_waiting_for_sysref();
    register_expect(LINK_STATUS, 32'h0000_007F, 32'h0000_001F);
    one_sysref();
    waited = 0;
    while (sync_n !== 1'b1 && waited < 3000) begin
      core_wait(1);
      waited++;
    end
    // the monitor notes the rise on the same falling edge, after this loop may have seen it
    core_wait(1);
    if (sync_n !== 1'b1)
      fail("SYNC~ did not rise after SYSREF in test mode");
    else if (sync_rise_cycle - sync_rise_sysref != 997)
      fail($sformatf("SYNC~ rose %0d cycles after SYSREF in test mode", sync_rise_cycle - sync_rise_sysref));

    // the lanes still send /K/, so the release finds no ILAS word and restarts the link
    expect_sync_low("release without ILAS in test mode", 3000);
    expect_sticky("release without ILAS in test mode", STATUS_ERRORS, 1'b1);
  endtask

  // STREAM_STATUS fields: HIGH_WATER in bits 23:17, OVERFLOW in bit 16, DROPPED in bits 15:0
  function automatic logic [31:0] stream_status(input int high_water, input bit overflow, input int dropped);
    return (32'(high_water) << 17) | (32'(overflow) << 16) | 32'(dropped);
  endfunction

  function automatic int next_window(input int window);
    for (int later = window + 1; later < 255; later++)
      if (u_sink.window_count(later) > 0)
        return later;
    return 255;
  endfunction

  function automatic int latest_window();
    int latest;
    latest = -1;
    for (int window = 0; window < 255; window++)
      if (u_sink.window_count(window) > 0 && u_sink.window_first(window) >= 0)
        latest = window;
    return latest;
  endfunction

  // tready high for exactly the next count rising edges; the sink sets tready on falling edges
  task automatic release_sink(input int count);
    @(posedge core_clk);
    u_sink.stalled = 1'b0;
    repeat (count) @(posedge core_clk);
    u_sink.stalled = 1'b1;
  endtask

  // The pushes of a window follow the step schedule, 12 (c / FE_ENGINES) + 4 (c % FE_ENGINES) cycles
  // for carrier c and 2 more for its second output. A sample pushed at edge n into an empty FIFO
  // leaves at edge n + 2 with TREADY high, so such a window gives its anchor (arrival less offset).
  // Lane words are read every 10625/256 cycles, so anchors repeat exactly every eight windows.
  localparam int     ENGINES = 1;
  localparam int     FIFO_DEPTH = 64;
  localparam longint EIGHT_WINDOWS = 10625;

  longint window_anchor [256];

  initial begin
    for (int window = 0; window < 256; window++)
      window_anchor[window] = -1;
  end

  function automatic int push_offset(input int sample);
    int carrier;
    carrier = (sample / DEPTH) % 32;
    return 12 * (carrier / ENGINES) + 4 * (carrier % ENGINES) + 2 * u_sink.window_ordinal(sample);
  endfunction

  // a window counts when at least four samples arrived, all of them, and all give one anchor
  task automatic update_anchors();
    longint anchor [256];
    int     count [256];
    bit     usable [256];
    for (int window = 0; window < 256; window++) begin
      anchor[window] = -1;
      count[window] = 0;
      usable[window] = 1'b1;
    end
    for (int sample = 0; sample < 64 * DEPTH; sample++) begin
      int window;
      longint own;
      window = int'(u_sink.expected_window[sample]);
      if (window == 255 || window_anchor[window] >= 0)
        continue;
      if (u_sink.arrival[sample] < 0) begin
        usable[window] = 1'b0;
        continue;
      end
      own = u_sink.arrival[sample] - longint'(push_offset(sample));
      if (anchor[window] >= 0 && own != anchor[window])
        usable[window] = 1'b0;
      anchor[window] = own;
      count[window]++;
    end
    for (int window = 0; window < 255; window++)
      if (window_anchor[window] < 0 && usable[window] && count[window] >= 4)
        window_anchor[window] = anchor[window];
    for (int window = 0; window + 8 < 255; window++)
      if (window_anchor[window] >= 0 && window_anchor[window + 8] >= 0 &&
          window_anchor[window + 8] - window_anchor[window] != EIGHT_WINDOWS)
        fail($sformatf("windows %0d and %0d have anchors %0d and %0d, not %0d cycles apart",
                       window, window + 8, window_anchor[window], window_anchor[window + 8], EIGHT_WINDOWS));
  endtask

  function automatic longint predicted_anchor(input int window);
    for (int earlier = window - 8; earlier >= 0; earlier -= 8)
      if (earlier < 255 && window_anchor[earlier] >= 0)
        return window_anchor[earlier] + longint'((window - earlier) / 8) * EIGHT_WINDOWS;
    return -1;
  endfunction

  // at most one cycle off, enough to find a gap
  function automatic longint approximate_anchor(input int window);
    for (int earlier = (window < 254 ? window : 254); earlier >= 0; earlier--)
      if (window_anchor[earlier] >= 0)
        return window_anchor[earlier] + longint'(window - earlier) * EIGHT_WINDOWS / 8;
    return -1;
  endfunction

  // the output FIFO rule of model/stream.py, stepped at every rising edge
  int          planned_sample [longint];
  bit          rule_accepted [int];
  logic [31:0] rule_status [longint];
  bit          rule_on;
  bit          rule_watch;
  int          rule_fill;
  bit          rule_valid;
  int          rule_dropped;
  bit          rule_overflow;
  int          rule_high_water;
  longint      rule_clear_at;
  int          rule_meetings;
  longint      rule_meeting_at;
  int          rule_valid_errors;

  initial begin
    rule_on = 1'b0;
    rule_watch = 1'b0;
    rule_valid_errors = 0;
  end

  always @(posedge core_clk) begin
    if (rule_on) begin
      longint edge_number;
      bit     push;
      bit     full;
      bit     take;
      edge_number = core_cycle + 1;
      push = planned_sample.exists(edge_number);
      full = rule_fill == FIFO_DEPTH;
      take = rule_fill > 0 && (!rule_valid || tready === 1'b1);
      if (push)
        rule_accepted[planned_sample[edge_number]] = !full;
      if (push && full && take) begin
        rule_meetings++;
        rule_meeting_at = edge_number;
      end
      if (edge_number == rule_clear_at || rule_fill > rule_high_water)
        rule_high_water = rule_fill;
      if (edge_number == rule_clear_at) begin
        rule_dropped = int'(push && full);
        rule_overflow = push && full;
      end else if (push && full) begin
        rule_overflow = 1'b1;
        if (rule_dropped < 65535)
          rule_dropped++;
      end
      if (take)
        rule_valid = 1'b1;
      else if (tready === 1'b1)
        rule_valid = 1'b0;
      rule_fill += int'(push && !full) - int'(take);
      rule_status[edge_number] = stream_status(rule_high_water, rule_overflow, rule_dropped);
    end
  end

  always @(negedge core_clk) begin
    if (rule_on && rule_watch && tvalid !== rule_valid) begin
      rule_valid_errors++;
      if (rule_valid_errors <= 4)
        $display("ERROR m_axis_tvalid %b at cycle %0d, the FIFO rule on the planned pushes gives %b",
                 tvalid, core_cycle, rule_valid);
    end
  end

  task automatic start_rule(input int fill, input bit valid, input int dropped, input bit overflow,
                            input int high_water, input bit watch);
    planned_sample.delete();
    rule_accepted.delete();
    rule_status.delete();
    rule_fill = fill;
    rule_valid = valid;
    rule_dropped = dropped;
    rule_overflow = overflow;
    rule_high_water = high_water;
    rule_clear_at = -1;
    rule_meetings = 0;
    rule_meeting_at = -1;
    rule_valid_errors = 0;
    rule_watch = watch;
    rule_on = 1'b1;
  endtask

  task automatic plan_window(input int window, input longint anchor);
    for (int sample = 0; sample < 64 * DEPTH; sample++)
      if (int'(u_sink.expected_window[sample]) == window)
        planned_sample[anchor + longint'(push_offset(sample)) - 2] = sample;
  endtask

  // ARREADY is high for the cycle after the edge that takes a read
  longint read_taken_at;
  logic   arready_before;

  initial begin
    read_taken_at = -1;
    arready_before = 1'b0;
  end

  always @(negedge core_clk) begin
    if (arready === 1'b1 && arready_before !== 1'b1)
      read_taken_at = core_cycle;
    arready_before = arready;
  end

  // DROPPED and OVERFLOW after edge t + 2 of the taking edge, HIGH_WATER after t + 3
  function automatic logic [31:0] rule_read(input longint taken);
    if (!rule_status.exists(taken + 2) || !rule_status.exists(taken + 3))
      return 'x;
    return {rule_status[taken + 3][31:17], rule_status[taken + 2][16:0]};
  endfunction

  task automatic expect_rule(input string label, output logic [31:0] data);
    logic [31:0] expected;
    register_read(STREAM_STATUS, data);
    expected = rule_read(read_taken_at);
    if (data !== expected)
      fail($sformatf("%s: STREAM_STATUS 0x%08h, the FIFO rule gives 0x%08h for the read taken at cycle %0d",
                     label, data, expected, read_taken_at));
  endtask

  // acting edge t + 4
  task automatic restart_with_rule();
    longint issued;
    issued = u_axil.write_issue_cycle;
    fork
      register_write(STREAM_STATUS, 32'h0001_0000);
      begin
        while (u_axil.write_issue_cycle == issued)
          core_wait(1);
        rule_clear_at = u_axil.write_issue_cycle + 2 + 4;
      end
    join
  endtask

  // TREADY high for exactly one rising edge
  task automatic pop_at(input longint edge_number);
    if (core_cycle > edge_number - 2)
      fail($sformatf("pop at cycle %0d asked for at cycle %0d", edge_number, core_cycle));
    while (core_cycle < edge_number - 2)
      core_wait(1);
    @(posedge core_clk);
    u_sink.stalled = 1'b0;
    @(posedge core_clk);
    u_sink.stalled = 1'b1;
  endtask

  // samples of a window in push order, for a given anchor
  int     push_order [64];
  longint push_order_edge [64];
  int     push_order_count;

  task automatic order_pushes(input int window, input longint anchor);
    push_order_count = 0;
    for (int sample = 0; sample < 64 * DEPTH; sample++) begin
      longint at;
      int place;
      if (int'(u_sink.expected_window[sample]) != window)
        continue;
      at = anchor + longint'(push_offset(sample)) - 2;
      place = push_order_count;
      while (place > 0 && push_order_edge[place - 1] > at) begin
        push_order[place] = push_order[place - 1];
        push_order_edge[place] = push_order_edge[place - 1];
        place--;
      end
      push_order[place] = sample;
      push_order_edge[place] = at;
      push_order_count++;
    end
  endtask

  // A pop one edge before the predicted push of sample a lets a in only if a comes no earlier than
  // predicted, and a pop at the predicted push of the window's last sample b drops b only if b comes
  // no later, so the two verdicts prove that the second pop met b. Neither may equal a neighbour of
  // its context, because the sink cannot tell equal samples apart.
  task automatic run_full_pop();
    logic [31:0] before_pop;
    logic [31:0] after_pop;
    logic [31:0] restarted;
    int target;
    int stall_windows;
    int current;
    int ahead;
    int samples;
    int calibration;
    int last;
    int order [64];
    longint order_edge [64];
    longint first_anchor;
    longint calibration_edge;
    longint meeting_edge;
    int mismatches;
    int unclear;

    // target window, stall length, a and b
    target = -1;
    for (int attempt = 0; attempt < 16 && target < 0; attempt++) begin
      update_anchors();
      current = latest_window();
      for (int window = current + 3; window < current + 12 && window < 254 && target < 0; window++) begin
        for (int stall = 1; stall <= 3 && target < 0; stall++) begin
          bit known;
          ahead = 0;
          known = predicted_anchor(window) >= 0;
          for (int earlier = window - stall; earlier < window; earlier++) begin
            ahead += u_sink.window_count(earlier);
            known &= predicted_anchor(earlier) >= 0;
          end
          if (!known || ahead + u_sink.window_count(window) < 69 || predicted_anchor(window - stall) - 300 <= core_cycle + 200)
            continue;

          // one output register and 64 entries, then at least one drop before a
          order_pushes(window, predicted_anchor(window));
          last = push_order_count - 1;
          calibration = (66 - ahead > 0) ? 66 - ahead : 0;
          while (calibration <= last - 2 && !u_sink.distinct(push_order[calibration]))
            calibration++;
          if (calibration <= last - 2 && u_sink.distinct(push_order[last])) begin
            target = window;
            stall_windows = stall;
            samples = push_order_count;
            for (int place = 0; place < samples; place++) begin
              order[place] = push_order[place];
              order_edge[place] = push_order_edge[place];
            end
          end
        end
      end
      if (target < 0)
        core_wait(1328);
    end
    if (target < 0) begin
      fail("full FIFO with a pop: no window with a predicted push schedule and enough samples");
      return;
    end
    calibration_edge = order_edge[calibration] - 1;
    meeting_edge = order_edge[last];
    first_anchor = predicted_anchor(target - stall_windows);
    $display("full FIFO with a pop: stall over windows %0d to %0d (%0d and %0d samples), pop at cycle %0d before sample a (%s, sample %0d), pop at cycle %0d against sample b (%s, sample %0d)",
             target - stall_windows, target, ahead, samples, calibration_edge,
             u_sink.name_of(order[calibration] / DEPTH), order[calibration] % DEPTH, meeting_edge,
             u_sink.name_of(order[last] / DEPTH), order[last] % DEPTH);

    // restarting write in the gap, with the FIFO empty
    while (core_cycle < first_anchor - 300)
      core_wait(16);
    register_write(STREAM_STATUS, 32'h0001_0000);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(0, 0, 0));
    if (tvalid !== 1'b0)
      fail("full FIFO with a pop: m_axis_tvalid high in the gap before the stall");
    start_rule(0, 1'b0, 0, 1'b0, 0, 1'b1);
    for (int window = target - stall_windows; window <= target; window++)
      plan_window(window, predicted_anchor(window));
    u_sink.allow_drops = 1'b1;
    u_sink.stalled = 1'b1;

    pop_at(calibration_edge);
    if (u_sink.last_transfer != calibration_edge)
      fail($sformatf("full FIFO with a pop: first pop at cycle %0d, asked for %0d", u_sink.last_transfer, calibration_edge));

    // the pop against b, with a read just before it
    fork
      pop_at(meeting_edge);
      begin
        while (core_cycle < meeting_edge - 12)
          core_wait(1);
        expect_rule("full FIFO before the pop", before_pop);
      end
    join
    if (u_sink.last_transfer != meeting_edge)
      fail($sformatf("full FIFO with a pop: pop at cycle %0d, asked for %0d", u_sink.last_transfer, meeting_edge));

    // counted and flagged, then a restarting write takes the fill of 63
    core_wait(8);
    expect_rule("full FIFO after the pop", after_pop);
    if (after_pop[23:16] !== 8'h81)
      fail($sformatf("full FIFO after the pop: STREAM_STATUS 0x%08h, HIGH_WATER 64 and OVERFLOW expected", after_pop));
    restart_with_rule();
    expect_rule("restarting write after the pop", restarted);
    if (restarted !== stream_status(63, 0, 0))
      fail($sformatf("restarting write after the pop: STREAM_STATUS 0x%08h, the fill is 63", restarted));
    $display("full FIFO with a pop: STREAM_STATUS 0x%08h before the pop at cycle %0d, 0x%08h after it, 0x%08h after a restarting write",
             before_pop, meeting_edge, after_pop, restarted);

    // drain, then every planned sample must have come out exactly when the rule accepted it
    u_sink.stalled = 1'b0;
    core_wait(80);
    if (tvalid !== 1'b0)
      fail("full FIFO with a pop: the FIFO did not drain in the gap");
    rule_on = 1'b0;
    if (rule_valid_errors > 0)
      fail($sformatf("full FIFO with a pop: m_axis_tvalid differed from the FIFO rule at %0d edges", rule_valid_errors));
    if (rule_meetings != 1 || rule_meeting_at != meeting_edge)
      fail($sformatf("full FIFO with a pop: the FIFO rule has %0d pushes at a full FIFO against a pop, the last at cycle %0d",
                     rule_meetings, rule_meeting_at));
    if (!rule_accepted.exists(order[calibration]) || !rule_accepted[order[calibration]])
      fail("full FIFO with a pop: the FIFO rule did not accept sample a");
    if (!rule_accepted.exists(order[last]) || rule_accepted[order[last]])
      fail("full FIFO with a pop: the FIFO rule did not drop sample b");
    if (u_sink.arrival[order[calibration]] < 0)
      fail("full FIFO with a pop: sample a was lost, so it came before its predicted push");
    if (u_sink.arrival[order[last]] >= 0)
      fail("full FIFO with a pop: sample b came out, so it came after the pop");
    mismatches = 0;
    unclear = 0;
    foreach (rule_accepted[sample]) begin
      if (!u_sink.distinct(sample)) begin
        unclear++;
      end else if ((u_sink.arrival[sample] >= 0) != rule_accepted[sample]) begin
        mismatches++;
        if (mismatches <= 4)
          $display("ERROR full FIFO with a pop: %s sample %0d %s, the FIFO rule %s it", u_sink.name_of(sample / DEPTH),
                   sample % DEPTH, u_sink.arrival[sample] >= 0 ? "came out" : "was lost",
                   rule_accepted[sample] ? "accepted" : "dropped");
      end
    end
    if (mismatches > 0)
      fail($sformatf("full FIFO with a pop: %0d of %0d samples against the FIFO rule", mismatches, rule_accepted.num()));
    $display("full FIFO with a pop: %0d samples offered, %0d dropped, %0d equal to a neighbour and not compared, the pop at cycle %0d met the push of sample b",
             rule_accepted.num(), rule_dropped_count(), unclear, meeting_edge);
  endtask

  function automatic int rule_dropped_count();
    int count;
    count = 0;
    foreach (rule_accepted[sample])
      if (!rule_accepted[sample])
        count++;
    return count;
  endfunction

  // ctrl_rst_n falls half a core cycle before edge t + offset, where t takes the restarting write.
  // Offset 0 keeps the write from being taken. Each trial follows a window that ran the full FIFO over.
  task automatic run_restart_ctrl_reset();
    logic [31:0] precondition;
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    longint issued;
    longint taken;
    longint released;
    longint read_at [9];
    logic [31:0] read_data [9];
    logic [31:0] read_expected [9];
    int pops_of [9];
    int ready_cycles [9];
    longint taken_at [9];
    int window;
    int offset;
    int windows_used;
    int transfers;

    hold_checking();
    u_sink.allow_drops = 1'b1;
    update_anchors();
    window = 0;
    while (approximate_anchor(window) + 500 <= core_cycle)
      window++;
    if (approximate_anchor(window) < 0) begin
      fail("ctrl reset sweep: no window anchor");
      return;
    end

    // restart in a gap, then the stall
    while (core_cycle < approximate_anchor(window) + 500)
      core_wait(16);
    window++;
    register_write(STREAM_STATUS, 32'h0001_0000);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(0, 0, 0));
    u_sink.stalled = 1'b1;

    offset = 0;
    windows_used = 0;
    while (offset <= 8 && windows_used < 24) begin
      while (core_cycle < approximate_anchor(window) + 500)
        core_wait(16);
      window++;
      windows_used++;

      // a drop since the last restart means a full FIFO
      register_read(STREAM_STATUS, precondition);
      if (precondition[16] !== 1'b1)
        continue;
      if (precondition[23:17] !== 7'd64 || precondition[15:0] == 16'd0) begin
        fail($sformatf("ctrl reset sweep: STREAM_STATUS 0x%08h with OVERFLOW set", precondition));
        continue;
      end
      start_rule(64, 1'b1, int'(precondition[15:0]), 1'b1, 64, 1'b0);
      pops_of[offset] = 2 + offset;
      transfers = u_sink.total;
      release_sink(pops_of[offset]);
      core_wait(2);
      if (u_sink.total - transfers != pops_of[offset])
        fail($sformatf("ctrl reset sweep: %0d transfers for %0d cycles of tready", u_sink.total - transfers, pops_of[offset]));

      // the write and the reset
      ready_cycles[offset] = ready_before_reset_edge;
      issued = u_axil.write_issue_cycle;
      fork
        u_axil.write(STREAM_STATUS, 32'h0001_0000, 4'hF, response);
        begin
          while (u_axil.write_issue_cycle == issued)
            core_wait(1);
          taken = u_axil.write_issue_cycle + 2;
          if (offset > 0)
            rule_clear_at = taken + 4;
          while (core_cycle < taken + offset - 1)
            core_wait(1);
          ctrl_rst_n = 1'b0;
          core_wait(8);
        end
      join_any
      u_axil.abandon();

      // the read in the first cycle after the reset
      @(posedge ctrl_clk);
      @(negedge core_clk);
      ctrl_rst_n = 1'b1;
      released = core_cycle + 2;
      u_axil.read(STREAM_STATUS, data, response);
      read_at[offset] = read_taken_at - released;
      taken_at[offset] = taken;
      ready_cycles[offset] = ready_before_reset_edge - ready_cycles[offset];
      expected = rule_read(read_taken_at);
      read_data[offset] = data;
      read_expected[offset] = expected;
      if (response !== OKAY)
        fail($sformatf("ctrl reset sweep, offset %0d: read answered %0d", offset, response));
      if (data !== expected || data !== (offset > 0 ? stream_status(64 - pops_of[offset], 0, 0) : precondition))
        fail($sformatf("ctrl reset sweep, offset %0d: STREAM_STATUS 0x%08h, the FIFO rule gives 0x%08h",
                       offset, data, expected));
      rule_on = 1'b0;

      // the next trial needs OVERFLOW from a drop after a restart
      if (offset == 0)
        register_write(STREAM_STATUS, 32'h0001_0000);
      offset++;
    end
    if (offset <= 8)
      fail($sformatf("ctrl reset sweep: %0d of 9 trials in %0d windows", offset, windows_used));

    $display("ctrl reset sweep: edges from the ctrl_clk edge t that takes the restarting write, launched at t + 1, acting at t + 4");
    $display("  t      reset from  first ctrl edge  READY high before it  pops  read taken  STREAM_STATUS  expected    HIGH_WATER  OVERFLOW  DROPPED");
    for (int trial = 0; trial < offset; trial++)
      $display("  %0d  t + %0d       t + %0d          %0d cycles              %2d    r + %0d       0x%08h     0x%08h  %3d         %0d         %0d",
               taken_at[trial], trial, 2 * ((trial + 1) / 2), ready_cycles[trial], pops_of[trial], read_at[trial],
               read_data[trial], read_expected[trial], read_data[trial][23:17], read_data[trial][16], read_data[trial][15:0]);
    $display("  r is the first ctrl_clk edge after ctrl_rst_n rises; the read is presented from that edge");

    u_sink.stalled = 1'b0;
    core_wait(80);
  endtask

  // The sink stalls from the gap before a window to the gap after it, so the window's first sample
  // moves into the output register and the rest stay in the FIFO. Only a window followed by one
  // without samples leaves enough time for the partial drain and the sweep before the next.
  task automatic run_high_water();
    logic [31:0] data;
    logic [31:0] full_status;
    logic [1:0] response;
    int earlier;
    int window;
    int following;
    int samples;
    int fill;
    int taken;
    int restarted [16];
    int fills [16];
    longint pops [16];
    longint handshakes [16];
    longint takes [16];
    longint stall_at;
    longint drain_at;
    longint gap_read_at;
    int step;

    bring_up("steady");

    // sustained traffic with an always-ready sink
    while (u_sink.total == 0)
      core_wait(64);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(1, 0, 0));

    // a window of at least 24 samples followed by an empty one, after the one now arriving
    earlier = latest_window();
    window = next_window(earlier);
    while (window < 255 && !(u_sink.window_count(window) >= 24 && u_sink.window_count(window + 1) == 0)) begin
      earlier = window;
      window = next_window(window);
    end
    if (window == 255) begin
      fail("no window of 24 or more samples followed by an empty one");
      return;
    end
    samples = u_sink.window_count(window);
    following = next_window(window);
    $display("high water: stall across window %0d of %0d samples, after window %0d", window, samples, earlier);
    while (u_sink.window_arrived(earlier) < u_sink.window_count(earlier))
      core_wait(16);
    core_wait(50);

    // restarting write in the gap: the fill is 0
    register_write(STREAM_STATUS, 32'h0001_0000);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(0, 0, 0));
    stall_at = core_cycle;
    u_sink.stalled = 1'b1;

    // the window is produced within 420 + 375 cycles of its opening, and its first sample left
    // at least 46 cycles after the earlier window opened
    while (core_cycle < u_sink.window_first(earlier) + longint'((window - earlier) * 1328 + 900))
      core_wait(16);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(samples - 1, 0, 0));

    // four samples out, then the restarting write takes the fill that is left
    taken = u_sink.total;
    release_sink(4);
    core_wait(2);
    if (u_sink.total - taken != 4)
      fail($sformatf("%0d transfers for four cycles of tready", u_sink.total - taken));
    fill = samples - 1 - (u_sink.total - taken);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(samples - 1, 0, 0));

    // a write of 0 to OVERFLOW, with every other bit set, changes nothing
    register_write(STREAM_STATUS, 32'hFFFE_FFFF);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(samples - 1, 0, 0));
    register_write(STREAM_STATUS, 32'h0001_0000);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(fill, 0, 0));

    // restarting writes against one pop at each offset
    // The write acts at the fourth core edge after the ctrl edge that takes it and HIGH_WATER takes
    // the fill before that edge, so a pop at the acting edge still counts and one before it does not.
    for (step = 0; step < 16; step++) begin
      longint pop_from;
      longint acting;
      int expected;
      @(posedge ctrl_clk);
      @(negedge core_clk);
      taken = u_sink.total;
      fork
        begin
          register_write(STREAM_STATUS, 32'h0001_0000);
          handshakes[step] = u_axil.write_data_cycle;
          takes[step] = u_axil.write_issue_cycle + 2;
        end
        begin
          core_wait(step);
          pop_from = core_cycle;
          release_sink(1);
          pops[step] = pop_from + 2;
          if (u_sink.total - taken != 1)
            fail($sformatf("the pop of trial %0d did not happen at cycle %0d", step, pops[step]));
        end
      join
      register_read(STREAM_STATUS, data);
      core_wait(2);
      if (u_sink.total - taken != 1)
        fail($sformatf("%0d transfers for one cycle of tready", u_sink.total - taken));

      // bus timing with n = 1: AWREADY 3 ctrl edges after the taking edge, seen 1 edge later
      if (handshakes[step] - takes[step] != 8)
        fail($sformatf("data handshake %0d cycles after the edge that took the write, expected 8",
                       handshakes[step] - takes[step]));

      acting = takes[step] + 4;
      expected = pops[step] < acting ? fill - 1 : fill;
      fills[step] = fill;
      restarted[step] = int'(data[23:17]);
      if (data !== stream_status(expected, 0, 0))
        fail($sformatf("restarting write with a pop %0d cycles from its acting edge: STREAM_STATUS 0x%08h, expected HIGH_WATER %0d, fill %0d before the pop",
                       pops[step] - acting, data, expected, fill));
      fill = fill - (u_sink.total - taken);
    end
    for (step = 0; step < 16; step++)
      $display("restart sweep: pop at %0d cycles from the edge that took the write, %0d from its data handshake, HIGH_WATER %0d with fill %0d before the pop",
               pops[step] - takes[step], pops[step] - handshakes[step], restarted[step], fills[step]);

    // the sweep must hold a pop just before the acting edge and one at it
    if (pops[0] >= takes[0] + 3 || pops[15] < takes[15] + 4)
      fail("restart sweep missed the edges around the acting edge");

    // the rest drains with the window's samples alone
    drain_at = core_cycle;
    u_sink.stalled = 1'b0;
    core_wait(fill + 8);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(restarted[15], 0, 0));
    register_write(STREAM_STATUS, 32'h0001_0000);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(0, 0, 0));
    gap_read_at = core_cycle;

    if (u_sink.window_last(earlier) >= stall_at || u_sink.window_first(window) <= stall_at)
      fail($sformatf("window %0d did not meet the stall at cycle %0d alone", window, stall_at));
    if (u_sink.window_arrived(window) != samples)
      fail($sformatf("window %0d delivered %0d of %0d samples", window, u_sink.window_arrived(window), samples));
    if (u_sink.window_last(window) > drain_at + fill + 2)
      fail($sformatf("window %0d still sent a sample at cycle %0d, drain began at %0d", window, u_sink.window_last(window), drain_at));

    // the next window shows the always-ready fill of 1
    while (u_sink.window_first(following) < 0)
      core_wait(16);
    if (u_sink.window_first(following) <= gap_read_at)
      fail($sformatf("window %0d began at cycle %0d, before the gap read at %0d", following, u_sink.window_first(following), gap_read_at));
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(1, 0, 0));

    // a long stall runs the FIFO full
    u_sink.allow_drops = 1'b1;
    u_sink.stalled = 1'b1;
    core_wait(6000);
    register_expect(STREAM_STATUS, 32'hFFFF_0000, stream_status(64, 1, 0));
    u_sink.stalled = 1'b0;
    core_wait(6000);
    register_read(STREAM_STATUS, full_status);
    $display("after the full stall: STREAM_STATUS 0x%08h", full_status);
    if (full_status[31:16] !== 16'h0081 || full_status[15:0] == 16'd0)
      fail($sformatf("STREAM_STATUS 0x%08h after the FIFO ran full", full_status));
    register_write(STREAM_STATUS, 32'hFFFE_FFFF);
    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, full_status);

    // ctrl reset in mid-traffic leaves the core domain alone
    @(posedge ctrl_clk);
    @(negedge core_clk);
    ctrl_rst_n = 1'b0;
    core_wait(100);
    @(posedge ctrl_clk);
    @(negedge core_clk);
    ctrl_rst_n = 1'b1;
    u_axil.read(STREAM_STATUS, data, response);
    if (response !== OKAY || data !== full_status)
      fail($sformatf("first read after ctrl reset answered %0d with STREAM_STATUS 0x%08h, was 0x%08h", response, data, full_status));

    run_full_pop();
    run_restart_ctrl_reset();

    // core reset in mid-traffic clears every field
    hold_checking();
    @(posedge ctrl_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_wait(100);
    @(posedge ctrl_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    u_axil.read(STREAM_STATUS, data, response);
    if (response !== OKAY || data !== 32'h0)
      fail($sformatf("first read after core reset answered %0d with STREAM_STATUS 0x%08h", response, data));
    report_sink("high water");
  endtask

  // watchdog, about twice the longest run
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 800.0;
    #(limit_us * 1000.0);
    $display("ERROR watchdog: no verdict after %.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #1;
    case (test_name)
      "workload": run_workload();
      "restart": run_restart();
      "core_reset": run_core_reset();
      "ctrl_reset": run_ctrl_reset();
      "lane_reset": run_lane_reset(2, 1'b0);
      "lane_stopped": run_lane_reset(1, 1'b1);
      "registers": run_registers();
      "backpressure": run_backpressure();
      "lane_drift": run_lane_drift();
      "lane_slow": run_lane_slow();
      "test_mode": run_test_mode();
      "high_water": run_high_water();
      default: fail({"unknown test ", test_name});
    endcase

    if (case_facts[0] == 0)
      fail("case files missing");
    errors += u_sink.mismatches + u_sink.overruns + u_sink.protocol_errors + u_axil.errors + reset_output_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
