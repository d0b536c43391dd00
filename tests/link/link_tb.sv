`timescale 1fs/1fs

module link_tb;

  // times in fs
  localparam longint CORE_HALF     = 470588;
  localparam longint LANE_HALF     = 19531250;
  localparam longint OCTET_PERIOD  = 9765625;
  localparam longint MULTIFRAME    = 64 * OCTET_PERIOD;
  localparam longint TX_START      = 1000000;
  localparam longint PHY_LATENCY   = 3 * OCTET_PERIOD;
  localparam longint CYCLE         = 2 * CORE_HALF;
  localparam int     SYNC_DELAY    = 3;
  localparam int     OCTETS        = 262144;
  localparam int     WORDS_CHECKED = 96;

  // register map
  localparam logic [15:0] LINK_CONTROL  = 16'h0004;
  localparam logic [15:0] LINK_STATUS   = 16'h0008;
  localparam logic [15:0] SYNC_POINT    = 16'h0010;
  localparam logic [15:0] RELEASE_COUNT = 16'h0014;
  localparam logic [15:0] RELEASE_AT    = 16'h0018;
  localparam logic [15:0] FIRST_DATA_AT = 16'h001C;

  localparam int DEFAULT_RELEASE_COUNT = 2545;
  localparam int FIRST_DATA_OFFSET     = 2657;
  localparam int DEFAULT_SYNC_POINT    = 32'h014C_0001;
  localparam int DEFAULT_SYNC_COUNT    = 997;
  localparam int DEFAULT_ILAS_BOUNDARY = 1328;
  localparam int GUARD_CYCLES          = 1536;
  localparam int CGS_MARGIN            = 1500;

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL %0t fs: %s", $time, text);
  endtask

  // clocks
  logic core_clk = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;

  logic   lane_clk_each [4];
  bit     lane_run [4];
  longint skew [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      lane_clk_each[lane] = 1'b0;
      forever begin
        wait (lane_run[lane]);
        lane_clk_each[lane] = 1'b1;
        #(LANE_HALF);
        lane_clk_each[lane] = 1'b0;
        #(LANE_HALF);
      end
    end
  end

  // resets, synchronized as the top does
  logic       core_rst_n = 1'b0;
  logic       core_rst_sync_n;
  logic [3:0] lane_rst_raw_n = 4'd0;
  logic [3:0] lane_rst_sync_n;
  logic [3:0] lane_rst_seen_n;
  logic [3:0] lane_clk;

  assign lane_clk = {lane_clk_each[3], lane_clk_each[2], lane_clk_each[1], lane_clk_each[0]};

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    reset_sync u_lane_reset (
      .clk       (lane_clk[lane]),
      .rst_in_n  (lane_rst_raw_n[lane]),
      .test_mode (1'b0),
      .rst_out_n (lane_rst_sync_n[lane])
    );
  end

  sync_bit #(.WIDTH(4)) u_lane_reset_seen (
    .clk      (core_clk),
    .async_in (lane_rst_raw_n),
    .sync_out (lane_rst_seen_n)
  );

  // device under test
  logic [39:0]  lane_data [4];
  logic         sysref = 1'b0;
  logic         sync_n;
  logic         creq_valid = 1'b0;
  logic         creq_write = 1'b0;
  logic [15:0]  creq_addr = 16'd0;
  logic [31:0]  creq_wdata = 32'd0;
  logic         resp_valid;
  logic [31:0]  resp_rdata;
  logic         resp_error;
  logic         hist_wr_en;
  logic [7:0]   hist_wr_addr;
  logic [127:0] hist_wr_data_0;
  logic [127:0] hist_wr_data_1;
  logic         sample_tick;
  logic         data_start;
  logic         link_running;

  link dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (1'b0),
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_sync_n),
    .lane_rst_seen_n (lane_rst_seen_n),
    .lane_data_0     (lane_data[0]),
    .lane_data_1     (lane_data[1]),
    .lane_data_2     (lane_data[2]),
    .lane_data_3     (lane_data[3]),
    .sysref          (sysref),
    .sync_n          (sync_n),
    .creq_valid      (creq_valid),
    .creq_write      (creq_write),
    .creq_addr       (creq_addr),
    .creq_wdata      (creq_wdata),
    .resp_valid      (resp_valid),
    .resp_rdata      (resp_rdata),
    .resp_error      (resp_error),
    .hist_wr_en      (hist_wr_en),
    .hist_wr_addr    (hist_wr_addr),
    .hist_wr_data_0  (hist_wr_data_0),
    .hist_wr_data_1  (hist_wr_data_1),
    .sample_tick     (sample_tick),
    .data_start      (data_start),
    .link_running    (link_running)
  );

  // 8b/10b encoder, sub-blocks written a and f leftmost
  function automatic logic [5:0] six_code(input logic [4:0] value);
    case (value)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_code(input logic [2:0] value);
    case (value)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic logic disparity_after(input int ones, input int width, input logic forced_plus, input logic forced_minus, input logic disparity);
    if (2 * ones > width || forced_plus) begin
      return 1'b1;
    end
    if (2 * ones < width || forced_minus) begin
      return 1'b0;
    end
    return disparity;
  endfunction

  function automatic void encode(input logic [7:0] octet, input logic control, input logic disparity, output logic [9:0] code, output logic disparity_out);
    logic [4:0] low;
    logic [2:0] high;
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    logic       alternate;
    low  = octet[4:0];
    high = octet[7:5];
    if (control && low == 5'd28) begin
      six = disparity ? 6'b110000 : 6'b001111;
    end else begin
      six = six_code(low);
      if (disparity && ($countones(six) != 3 || low == 5'd7)) begin
        six = ~six;
      end
    end
    middle    = disparity_after($countones(six), 6, six == 6'b000111, six == 6'b111000, disparity);
    alternate = (!middle && (low == 5'd17 || low == 5'd18 || low == 5'd20)) || (middle && (low == 5'd11 || low == 5'd13 || low == 5'd14));
    if (high == 3'd7 && (control || alternate)) begin
      four = middle ? 4'b1000 : 4'b0111;
    end else begin
      four = four_code(high);
      if (middle && ($countones(four) != 2 || high == 3'd3)) begin
        four = ~four;
      end
      if (control && disparity && (high == 3'd1 || high == 3'd2 || high == 3'd5 || high == 3'd6)) begin
        four = ~four;
      end
    end
    disparity_out = disparity_after($countones(four), 4, four == 4'b0011, four == 4'b1100, middle);
    code = {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // exhaustive decoder check against the encoder
  logic [9:0] check_code;
  logic       check_disparity;
  logic [7:0] check_octet;
  logic       check_control;
  logic       check_disparity_out;
  logic       check_code_error;
  logic       check_disparity_error;

  decoder_8b10b u_check_decoder (
    .code_group      (check_code),
    .disparity_in    (check_disparity),
    .octet           (check_octet),
    .control         (check_control),
    .disparity_out   (check_disparity_out),
    .code_error      (check_code_error),
    .disparity_error (check_disparity_error)
  );

  int characters_checked = 0;
  int codes_flagged = 0;

  task automatic check_decoder();
    bit   legal [2][1024];
    logic [9:0] code;
    logic after;
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int index = 0; index < 268; index++) begin
        logic [7:0] octet;
        logic       control;
        control = index >= 256;
        if (index < 256) begin
          octet = 8'(index);
        end else if (index < 264) begin
          octet = {3'(index - 256), 5'd28};
        end else begin
          octet = {3'd7, (index == 264) ? 5'd23 : (index == 265) ? 5'd27 : (index == 266) ? 5'd29 : 5'd30};
        end
        encode(octet, control, 1'(disparity), code, after);
        legal[disparity][code] = 1'b1;
        check_code      = code;
        check_disparity = 1'(disparity);
        #1;
        if (check_octet != octet || check_control != control || check_disparity_out != after || check_code_error || check_disparity_error) begin
          fail($sformatf("decoder: %h with disparity %0d", code, disparity));
        end
        characters_checked++;
      end
    end
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int value = 0; value < 1024; value++) begin
        if (!legal[disparity][value]) begin
          check_code      = 10'(value);
          check_disparity = 1'(disparity);
          #1;
          if (!check_code_error && !check_disparity_error) begin
            fail($sformatf("decoder: %h with disparity %0d not flagged", value, disparity));
          end
          codes_flagged++;
        end
      end
    end
    $display("decoder checked on %0d legal and %0d illegal code groups", characters_checked, codes_flagged);
  endtask

  // test samples, the low octet repeats so that character replacement occurs
  function automatic logic [15:0] sample_value(input int converter, input int index);
    logic [31:0] high_hash;
    logic [31:0] low_hash;
    high_hash = (32'(index) * 32'h9E3779B1) ^ (32'(converter) * 32'h85EBCA6B);
    low_hash  = (32'(index / 3) * 32'hC2B2AE35) ^ (32'(converter) * 32'h27D4EB2F);
    return {high_hash[31:24], low_hash[31:24]};
  endfunction

  // transmitter: CGS while SYNC~ is low, ILAS from the next multiframe boundary, then data
  typedef enum {TX_CGS, TX_ILAS, TX_DATA} tx_state_t;

  // SYNC~ at the transmitter, sampled three octets late unless a delay in fs is set
  longint tx_sync_delay = -1;
  longint sync_change_time [$];
  logic   sync_change_value [$];

  always @(sync_n) begin
    sync_change_time.push_back($time);
    sync_change_value.push_back(sync_n);
  end

  function automatic logic sync_n_before(input longint delay);
    longint seen_at;
    seen_at = longint'($time) - delay;
    for (int index = sync_change_time.size() - 1; index >= 0; index--) begin
      if (sync_change_time[index] <= seen_at) begin
        return sync_change_value[index];
      end
    end
    return 1'b0;
  endfunction

  tx_state_t  tx_state = TX_CGS;
  logic [9:0] code_groups [4][OCTETS];
  logic       tx_disparity [4];
  int         tx_octet = 0;
  int         tx_position = 0;
  logic [SYNC_DELAY-1:0] tx_sync_history = '0;
  longint     tx_ilas_time = 0;
  longint     tx_cgs_time = 0;

  function automatic void tx_character(input int lane, output logic [7:0] octet, output logic control);
    int multiframe;
    int position;
    int frame;
    control = 1'b0;
    if (tx_state == TX_CGS) begin
      octet   = 8'hBC;
      control = 1'b1;
    end else if (tx_state == TX_ILAS) begin
      multiframe = tx_position / 64;
      position   = tx_position % 64;
      octet      = 8'(position);
      if (position == 0) begin
        octet   = 8'h1C;
        control = 1'b1;
      end else if (position == 63) begin
        octet   = 8'h7C;
        control = 1'b1;
      end else if (multiframe == 1 && position == 1) begin
        octet   = 8'h9C;
        control = 1'b1;
      end
    end else begin
      frame = tx_position / 2;
      if (tx_position % 2 == 0) begin
        octet = sample_value(lane, frame) >> 8;
      end else begin
        octet = 8'(sample_value(lane, frame));
        if (frame > 0 && octet == 8'(sample_value(lane, frame - 1))) begin
          control = 1'b1;
          octet   = (frame % 32 == 31) ? 8'h7C : 8'hFC;
        end
      end
    end
  endfunction

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      tx_disparity[lane] = 1'b0;
    end
    #(TX_START);
    forever begin
      logic       synced;
      logic [7:0] octet;
      logic       control;
      logic [9:0] code;
      logic       after;
      synced          = (tx_sync_delay < 0) ? tx_sync_history[SYNC_DELAY-1] : sync_n_before(tx_sync_delay);
      tx_sync_history = {tx_sync_history[SYNC_DELAY-2:0], sync_n};
      if (!synced) begin
        if (tx_state != TX_CGS) begin
          tx_cgs_time = $time;
        end
        tx_state = TX_CGS;
      end else if (tx_state == TX_CGS && tx_octet % 64 == 0) begin
        tx_state     = TX_ILAS;
        tx_position  = 0;
        tx_ilas_time = $time;
      end else if (tx_state == TX_ILAS && tx_position == 256) begin
        tx_state    = TX_DATA;
        tx_position = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        tx_character(lane, octet, control);
        encode(octet, control, tx_disparity[lane], code, after);
        tx_disparity[lane]           = after;
        code_groups[lane][tx_octet] = code;
      end
      tx_position++;
      tx_octet++;
      #(OCTET_PERIOD);
    end
  end

  // deserializers, each word holding the last 40 serial bits that arrived
  for (genvar lane = 0; lane < 4; lane++) begin : g_deserializer
    always @(posedge lane_clk_each[lane]) begin
      longint     elapsed;
      longint     arrived;
      longint     index;
      logic [39:0] word;
      elapsed = longint'($time) - TX_START - PHY_LATENCY - skew[lane];
      arrived = (elapsed >= 0) ? (elapsed * 2) / (OCTET_PERIOD / 5) : 0;
      for (int bit_index = 0; bit_index < 40; bit_index++) begin
        index           = arrived - 40 + bit_index;
        word[bit_index] = (index >= 0) ? code_groups[lane][index / 10][index % 10] : 1'b0;
      end
      lane_data[lane] <= word;
    end
  end

  // cycle count, SYSREF edges and SYNC~ rises at the ports
  longint core_cycle = 0;
  longint sysref_edge_cycle = -1;
  longint sysref_edge_time = 0;
  longint sync_rise_cycle = -1;
  longint request_cycle = 0;
  logic   sysref_before_edge = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (sysref && !sysref_before_edge) begin
      sysref_edge_cycle = core_cycle;
      sysref_edge_time  = $time;
    end
    sysref_before_edge = sysref;
  end

  always @(posedge sync_n) begin
    sync_rise_cycle = core_cycle;
  end

  // register requests
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge core_clk);
    request_cycle = core_cycle + 1;
    creq_valid = 1'b1;
    creq_write = write;
    creq_addr  = address;
    creq_wdata = data;
    @(negedge core_clk);
    creq_valid = 1'b0;
    waited     = 0;
    while (!resp_valid) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20) begin
        fail($sformatf("no response at %h", address));
        break;
      end
    end
    read_data = resp_rdata;
    error     = resp_error;
    @(negedge core_clk);
    if (resp_valid) begin
      fail("second response");
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    register_access(1'b1, address, data, ignored, error);
    if (error) begin
      fail($sformatf("write to %h answered with an error", address));
    end
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    register_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of %h answered with an error", address));
    end
  endtask

  // SYSREF: one pulse, or a pulse every 16 multiframes, each beta before a transmitter boundary
  longint beta = 0;
  bit     sysref_periodic = 1'b0;

  task automatic sysref_pulse_before(input longint boundary);
    #(boundary - beta - longint'($time));
    @(negedge core_clk);
    sysref = 1'b1;
    repeat (4) @(negedge core_clk);
    sysref = 1'b0;
  endtask

  function automatic longint next_boundary(input int multiframes_ahead, input int multiple);
    longint multiframes;
    multiframes = (longint'($time) - TX_START) / MULTIFRAME + multiframes_ahead;
    multiframes = ((multiframes + multiple - 1) / multiple) * multiple;
    return TX_START + multiframes * MULTIFRAME;
  endfunction

  initial begin
    forever begin
      wait (sysref_periodic);
      sysref_pulse_before(next_boundary(2, 16));
    end
  end

  // arming waits for the guard and for CGS on every lane
  task automatic sysref_when_waiting(input int multiframes_ahead = 2);
    logic [31:0] status;
    longint      deadline;
    deadline = core_cycle + GUARD_CYCLES + CGS_MARGIN;
    do begin
      register_read(LINK_STATUS, status);
    end while (!status[4] && core_cycle < deadline);
    if (!status[4]) begin
      fail("link never waited for SYSREF");
    end
    sysref_pulse_before(next_boundary(multiframes_ahead, 1));
  endtask

  // history monitor
  int     data_word = 0;
  int     clear_writes = 0;
  int     words_seen = 0;
  bit     cleared [256];
  logic [63:0] held_pair [2];
  longint release_time;
  longint first_data_time;

  function automatic logic [63:0] expected_pair(input int antenna, input int word);
    logic [31:0] even;
    logic [31:0] odd;
    even = {sample_value(2 * antenna, 2 * word), sample_value(2 * antenna + 1, 2 * word)};
    odd  = {sample_value(2 * antenna, 2 * word + 1), sample_value(2 * antenna + 1, 2 * word + 1)};
    return {odd, even};
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_sync_n && hist_wr_en) begin
      if (sample_tick) begin
        logic [127:0] expected [2];
        if (data_start) begin
          data_word       = 0;
          first_data_time = $time;
          if (clear_writes != 256) begin
            fail($sformatf("data word 0 after %0d clearing writes", clear_writes));
          end
        end
        for (int antenna = 0; antenna < 2; antenna++) begin
          if (data_word % 2 == 0) begin
            expected[antenna] = {64'd0, expected_pair(antenna, data_word)};
          end else begin
            expected[antenna] = {expected_pair(antenna, data_word), expected_pair(antenna, data_word - 1)};
          end
        end
        if (hist_wr_addr != 8'(data_word / 2) || hist_wr_data_0 != expected[0] || hist_wr_data_1 != expected[1]) begin
          fail($sformatf("data word %0d: address %0d, antenna 0 %h, antenna 1 %h", data_word, hist_wr_addr, hist_wr_data_0, hist_wr_data_1));
        end
        data_word++;
        words_seen++;
      end else begin
        if (hist_wr_data_0 != 128'd0 || hist_wr_data_1 != 128'd0 || cleared[hist_wr_addr]) begin
          fail($sformatf("clearing write at %0d", hist_wr_addr));
        end
        cleared[hist_wr_addr] = 1'b1;
        clear_writes++;
      end
    end
  end

  always @(posedge link_running) begin
    clear_writes = 0;
    words_seen   = 0;
    release_time = $time;
    for (int address = 0; address < 256; address++) begin
      cleared[address] = 1'b0;
    end
  end

  // one link start: release, ILAS clearing, data words, and the two counts
  int release_offsets [$];
  int first_data_offsets [$];

  task automatic expect_link(input string name, input int release_count);
    logic [31:0] release_at;
    logic [31:0] first_data_at;
    int          waited;
    waited = 0;
    while (!(link_running && words_seen >= WORDS_CHECKED) && waited < 40000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 40000) begin
      fail($sformatf("%s: link did not deliver data", name));
      return;
    end
    register_read(RELEASE_AT, release_at);
    register_read(FIRST_DATA_AT, first_data_at);
    if (release_at != 32'(release_count) || first_data_at != 32'(release_count + FIRST_DATA_OFFSET)) begin
      fail($sformatf("%s: release at %0d, first data at %0d", name, release_at, first_data_at));
    end
    if ((first_data_time - release_time + CORE_HALF) / CYCLE != longint'(FIRST_DATA_OFFSET - 1)) begin
      fail($sformatf("%s: first data %0d cycles after the release", name, (first_data_time - release_time + CORE_HALF) / CYCLE));
    end
    release_offsets.push_back(int'(release_at) - release_count);
    first_data_offsets.push_back(int'(first_data_at) - release_count);
    $display("%s: release at %0d, first data at %0d, %0d words checked, fills %0d %0d %0d %0d", name, release_at, first_data_at,
             words_seen, dut.g_lane[0].u_eb.read_fill, dut.g_lane[1].u_eb.read_fill, dut.g_lane[2].u_eb.read_fill, dut.g_lane[3].u_eb.read_fill);
  endtask

  task automatic expect_status(input string name, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    register_read(LINK_STATUS, status);
    if ((status & mask) != value) begin
      fail($sformatf("%s: status %h", name, status));
    end
  endtask

  task automatic clear_status();
    register_write(LINK_STATUS, 32'h00FF_FF00);
  endtask

  task automatic set_skews(input longint lane_0, input longint lane_1, input longint lane_2, input longint lane_3);
    skew[0] = lane_0;
    skew[1] = lane_1;
    skew[2] = lane_2;
    skew[3] = lane_3;
  endtask

  function automatic longint random_skew();
    return longint'($urandom_range(0, 1000)) * MULTIFRAME / 1000;
  endfunction

  // lane CGS, starts and stops while a case is watched
  bit         watching = 1'b0;
  int         cgs_drops = 0;
  longint     cgs_drop_time = 0;
  logic [3:0] cgs_drop_lanes = 4'd0;
  int         starts_seen = 0;
  int         stops_seen = 0;

  always @(negedge core_clk) begin
    if (watching && dut.lane_cgs != 4'hF) begin
      if (cgs_drops == 0) begin
        cgs_drop_time = $time;
      end
      cgs_drop_lanes |= ~dut.lane_cgs;
      cgs_drops++;
    end
  end

  always @(posedge link_running) begin
    if (watching) begin
      starts_seen++;
    end
  end

  always @(negedge link_running) begin
    if (watching) begin
      stops_seen++;
    end
  end

  task automatic watch_start();
    cgs_drops      = 0;
    cgs_drop_lanes = 4'd0;
    starts_seen    = 0;
    stops_seen     = 0;
    watching       = 1'b1;
  endtask

  task automatic wait_sync_rise(input longint limit);
    while (sync_rise_cycle < 0 && core_cycle < limit) begin
      @(negedge core_clk);
    end
  endtask

  // SYNC~ rise counted from the bench's own count 0, the first edge that samples SYSREF high
  task automatic sync_point_case(input int multiframe, input int offset);
    string  name;
    int     expected;
    longint restart_cycle;
    name     = $sformatf("sync point N %0d offset %0d", multiframe, offset);
    expected = (multiframe * 10625) / 16 + offset + 1;
    register_write(SYNC_POINT, (32'(offset) << 16) | 32'(multiframe));
    sync_rise_cycle = -1;
    register_write(LINK_CONTROL, 32'd1);
    restart_cycle = request_cycle;
    sysref_when_waiting();
    if (sysref_edge_cycle < restart_cycle) begin
      fail($sformatf("%s: no SYSREF edge after the restart", name));
      return;
    end
    wait_sync_rise(sysref_edge_cycle + expected + 700);
    if (sync_rise_cycle < 0) begin
      fail($sformatf("%s: sync_n still low at count %0d, expected to rise at count %0d", name, core_cycle - sysref_edge_cycle, expected));
    end else if (sync_rise_cycle - sysref_edge_cycle != expected) begin
      fail($sformatf("%s: sync_n rose at count %0d, expected %0d", name, sync_rise_cycle - sysref_edge_cycle, expected));
    end else begin
      $display("%s: sync_n rose at count %0d", name, expected);
    end
  endtask

  // guard from a restart to arming, with a SYSREF edge inside it
  task automatic guard_case();
    logic [31:0] status;
    longint      restart_cycle;
    longint      deadline;
    longint      first_waiting;
    first_waiting = -1;
    register_write(LINK_CONTROL, 32'd1);
    restart_cycle = request_cycle;
    while (core_cycle < restart_cycle + GUARD_CYCLES - 140) begin
      register_read(LINK_STATUS, status);
      if (status[4] && first_waiting < 0) begin
        first_waiting = request_cycle - restart_cycle;
      end
    end
    if (status[3:0] != 4'hF) begin
      fail($sformatf("guard: scenario, lanes %b not in CGS before the SYSREF edge", status[3:0]));
    end

    sync_rise_cycle = -1;
    @(negedge core_clk);
    sysref = 1'b1;
    repeat (4) @(negedge core_clk);
    sysref = 1'b0;

    deadline = sysref_edge_cycle + 1100;
    while (core_cycle < deadline) begin
      register_read(LINK_STATUS, status);
      if (status[4] && first_waiting < 0) begin
        first_waiting = request_cycle - restart_cycle;
      end
    end
    if (first_waiting < GUARD_CYCLES || first_waiting > GUARD_CYCLES + 8) begin
      fail($sformatf("guard: WAIT_SYSREF first read 1 at %0d cycles after the restart", first_waiting));
    end
    if (sync_rise_cycle >= 0) begin
      fail($sformatf("guard: the SYSREF edge %0d cycles after the restart was captured", sysref_edge_cycle - restart_cycle));
    end else begin
      $display("guard: WAIT_SYSREF first read 1 at %0d cycles after the restart, the edge at %0d ignored", first_waiting, sysref_edge_cycle - restart_cycle);
    end
    sysref_when_waiting();
    expect_link("start after the guard", DEFAULT_RELEASE_COUNT);
  endtask

  // a restart while the ILAS of the start before it is still on its way to the lanes
  typedef enum {BY_REGISTER, BY_CORE_RESET} restart_cause_t;

  task automatic stale_ilas_case(input restart_cause_t cause, input bit periodic, input int sync_delay, input int arrival, input int restart_after);
    string  name;
    string  cause_name;
    string  sysref_name;
    longint lane_delay;
    longint rise_cycle;
    longint rise_time;
    longint boundary_time;
    longint restart_cycle;
    longint restart_time;
    longint ilas_time;
    longint abort_time;
    longint arrival_time;
    int     arrival_seen;

    cause_name  = (cause == BY_REGISTER) ? "LINK_CONTROL" : "core reset";
    sysref_name = periodic ? "periodic SYSREF" : "one SYSREF pulse";
    name        = $sformatf("stale ILAS, %s, %s, d %0d, restart %0d after SYNC~, /R/ %0d after boundary 2", cause_name, sysref_name,
                            sync_delay, restart_after, arrival);

    // transmitter and lanes for this case, settled by one start
    beta            = 0;
    tx_sync_delay   = longint'(sync_delay) * CYCLE;
    lane_delay      = longint'(arrival) * CYCLE - PHY_LATENCY;
    sysref_periodic = periodic;
    set_skews(lane_delay, lane_delay, lane_delay, lane_delay);
    register_write(LINK_CONTROL, 32'd1);
    if (!periodic) begin
      sysref_when_waiting();
    end
    expect_link({name, ", settling start"}, DEFAULT_RELEASE_COUNT);
    clear_status();

    // the start that is abandoned
    sync_rise_cycle = -1;
    register_write(LINK_CONTROL, 32'd1);
    if (!periodic) begin
      sysref_when_waiting(1);
    end
    wait_sync_rise(core_cycle + 20000);
    if (sync_rise_cycle < 0) begin
      fail($sformatf("%s: sync_n never rose", name));
      return;
    end
    rise_cycle    = sync_rise_cycle;
    rise_time     = sysref_edge_time + (rise_cycle - sysref_edge_cycle) * CYCLE;
    boundary_time = sysref_edge_time + longint'(DEFAULT_ILAS_BOUNDARY) * CYCLE;
    if (rise_cycle - sysref_edge_cycle != DEFAULT_SYNC_COUNT) begin
      fail($sformatf("%s: sync_n rose at count %0d", name, rise_cycle - sysref_edge_cycle));
    end

    // restart at the chosen cycle after the rise
    watch_start();
    if (cause == BY_REGISTER) begin
      while (core_cycle < rise_cycle + restart_after - 2) begin
        @(negedge core_clk);
      end
      register_write(LINK_CONTROL, 32'd1);
      restart_cycle = request_cycle;
    end else begin
      while (core_cycle < rise_cycle + restart_after - 1) begin
        @(negedge core_clk);
      end
      core_rst_n    = 1'b0;
      restart_cycle = core_cycle + 1;
    end
    restart_time = rise_time + (restart_cycle - rise_cycle) * CYCLE;
    if (cause == BY_CORE_RESET) begin
      #(100_000_000);
      core_rst_n = 1'b1;
      wait (core_rst_sync_n);
    end
    while (core_cycle < restart_cycle + sync_delay + 60) begin
      @(negedge core_clk);
    end

    // an ILAS was sent but had reached no lane at the restart
    ilas_time    = tx_ilas_time;
    abort_time   = tx_cgs_time;
    arrival_time = ilas_time + PHY_LATENCY + lane_delay;
    arrival_seen = int'((arrival_time - boundary_time) / CYCLE);
    $display("%s: SYNC~ rose at count %0d, restart %0d cycles later, %0d ILAS octets sent, /R/ at the lanes %0d cycles after boundary 2 and %0d after the restart",
             name, rise_cycle - sysref_edge_cycle, restart_cycle - rise_cycle, (abort_time - ilas_time) / OCTET_PERIOD, arrival_seen,
             (arrival_time - restart_time) / CYCLE);
    if (restart_cycle - rise_cycle != restart_after || ilas_time < rise_time || abort_time <= ilas_time || abort_time < restart_time ||
        arrival_time <= restart_time || arrival_seen < 600 || arrival_seen > 780) begin
      fail($sformatf("%s: scenario not as intended", name));
    end

    // the next start, on one SYSREF pulse at the next boundary or the periodic SYSREF
    if (!periodic) begin
      sysref_when_waiting(1);
    end
    expect_link(name, DEFAULT_RELEASE_COUNT);
    if (periodic) begin
      #(17 * MULTIFRAME);
    end
    watching = 1'b0;

    if (starts_seen != 1 || stops_seen != 0 || !link_running) begin
      fail($sformatf("%s: %0d starts and %0d stops after the restart, running %b", name, starts_seen, stops_seen, link_running));
    end
    if (cgs_drops != 0) begin
      string lanes;
      lanes = "";
      for (int lane = 0; lane < 4; lane++) begin
        if (cgs_drop_lanes[lane]) begin
          lanes = {lanes, $sformatf(" %0d", lane)};
        end
      end
      fail($sformatf("%s: CGS dropped %0d cycles after the restart, for %0d cycles, on lanes%s", name, (cgs_drop_time - restart_time) / CYCLE,
                     cgs_drops, lanes));
    end
    expect_status(name, 32'h00FF_1F7F, 32'h0000_006F);
  endtask

  // watchdog
  initial begin
    #(64'd2_400_000_000_000);
    fail("watchdog");
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic        error;
    int          spread_release;
    int          spread_first;
    int          sync_points [][2] = '{'{1, 861}, '{0, 1023}, '{2, 1000}, '{14, 700}, '{15, 935}, '{0, 0}, '{0, 665}, '{15, 1023},
                                       '{0, 1}, '{0, 2}, '{0, 663}, '{0, 664}, '{1, 332}};
    int          sync_delays [] = '{15, 75};
    int          restart_points [] = '{330, 455, 580};
    int          arrivals [] = '{603, 779};
    void'($urandom(7));

    check_decoder();

    // start from reset
    set_skews(random_skew(), random_skew(), random_skew(), random_skew());
    for (int lane = 0; lane < 4; lane++) begin
      fork
        automatic int index = lane;
        begin
          #(longint'($urandom_range(0, 39000)) * 1000);
          lane_run[index] = 1'b1;
        end
      join_none
    end
    #(200_000_000);
    lane_rst_raw_n = 4'hF;
    core_rst_n     = 1'b1;

    // a request in the first cycle after the core reset ends
    wait (core_rst_sync_n);
    creq_valid = 1'b1;
    creq_write = 1'b0;
    creq_addr  = SYNC_POINT;
    @(posedge core_clk);
    @(negedge core_clk);
    creq_valid = 1'b0;
    if (!resp_valid || resp_error || resp_rdata != 32'h014C_0001) begin
      fail($sformatf("first request after reset: %b %b %h", resp_valid, resp_error, resp_rdata));
    end

    // registers
    register_access(1'b0, 16'h000C, 32'd0, value, error);
    if (!error) begin
      fail("unmapped address answered without an error");
    end
    register_read(RELEASE_COUNT, value);
    if (value != 32'(DEFAULT_RELEASE_COUNT)) begin
      fail($sformatf("release count default %0d", value));
    end

    sysref_when_waiting();
    expect_link("start after reset", DEFAULT_RELEASE_COUNT);
    expect_status("running", 32'h0000_007F, 32'h0000_006F);

    // restart by register, one lane a full multiframe late
    set_skews(0, 0, 0, MULTIFRAME);
    register_write(LINK_CONTROL, 32'd1);
    sysref_when_waiting();
    expect_link("restart, lane 3 one multiframe late", DEFAULT_RELEASE_COUNT);

    // restart with the transmitter boundary late and early, random skews
    beta = 120 * CYCLE;
    set_skews(random_skew(), random_skew(), random_skew(), random_skew());
    register_write(LINK_CONTROL, 32'd1);
    sysref_when_waiting();
    expect_link("restart, boundary 120 cycles late", DEFAULT_RELEASE_COUNT);

    beta = -120 * CYCLE;
    set_skews(MULTIFRAME, random_skew(), 0, random_skew());
    register_write(LINK_CONTROL, 32'd1);
    sysref_when_waiting();
    expect_link("restart, boundary 120 cycles early", DEFAULT_RELEASE_COUNT);
    beta = 0;

    // periodic SYSREF, then a lane reset alone with its clock stopped
    clear_status();
    sysref_periodic = 1'b1;
    register_write(LINK_CONTROL, 32'd1);
    expect_link("restart, periodic SYSREF", DEFAULT_RELEASE_COUNT);
    expect_status("periodic SYSREF in phase", 32'h0000_0400, 32'h0);

    lane_run[2] = 1'b0;
    #(1_000_000);
    lane_rst_raw_n[2] = 1'b0;
    #(3_000_000_000);
    skew[2]    = random_skew();
    lane_run[2] = 1'b1;
    #(200_000_000);
    lane_rst_raw_n[2] = 1'b1;
    expect_link("lane 2 reset with its clock stopped", DEFAULT_RELEASE_COUNT);
    expect_status("lane reset seen", 32'h0000_1200, 32'h0000_1200);

    // lane 0 reset with its clock running
    clear_status();
    lane_rst_raw_n[0] = 1'b0;
    #(500_000_000);
    lane_rst_raw_n[0] = 1'b1;
    expect_link("lane 0 reset with its clock running", DEFAULT_RELEASE_COUNT);

    // core reset in mid-traffic
    #(2_000_000_000);
    core_rst_n = 1'b0;
    #(100_000_000);
    core_rst_n = 1'b1;
    expect_link("core reset", DEFAULT_RELEASE_COUNT);
    sysref_periodic = 1'b0;

    // release error from a release count that comes too early, then recovery
    clear_status();
    register_write(RELEASE_COUNT, 32'd1500);
    register_write(LINK_CONTROL, 32'd1);
    sysref_when_waiting();
    #(3_000_000_000);
    expect_status("release error", 32'h0000_0140, 32'h0000_0100);
    register_write(RELEASE_COUNT, 32'(DEFAULT_RELEASE_COUNT + 40));
    sysref_when_waiting();
    expect_link("release count 40 cycles later", DEFAULT_RELEASE_COUNT + 40);
    register_write(RELEASE_COUNT, 32'(DEFAULT_RELEASE_COUNT));

    // two more restarts at random phases
    for (int restart = 0; restart < 2; restart++) begin
      beta = longint'($urandom_range(0, 200)) * CYCLE - 100 * CYCLE;
      set_skews(random_skew(), random_skew(), random_skew(), random_skew());
      register_write(LINK_CONTROL, 32'd1);
      sysref_when_waiting();
      expect_link($sformatf("restart at random phase %0d", restart), DEFAULT_RELEASE_COUNT);
    end
    expect_status("no lane errors", 32'h00FF_0800, 32'h0);

    // a SYSREF edge off the multiframe grid is reported and restarts nothing
    beta = 100 * CYCLE;
    sysref_pulse_before(next_boundary(2, 1));
    #(100_000_000);
    expect_status("SYSREF out of phase", 32'h0000_0440, 32'h0000_0440);
    beta = 0;

    // guard from a restart to arming
    guard_case();

    // SYNC~ point for every multiframe and offset, no release wanted
    register_write(RELEASE_COUNT, 32'd62000);
    foreach (sync_points[index]) begin
      sync_point_case(sync_points[index][0], sync_points[index][1]);
    end
    register_write(SYNC_POINT, 32'(DEFAULT_SYNC_POINT));
    register_write(RELEASE_COUNT, 32'(DEFAULT_RELEASE_COUNT));
    register_write(LINK_CONTROL, 32'd1);
    sysref_when_waiting();
    expect_link("start after the sync point cases", DEFAULT_RELEASE_COUNT);

    // restart while an ILAS is on its way, across the window of restart points
    foreach (sync_delays[delay]) begin
      foreach (restart_points[point]) begin
        foreach (arrivals[arrival]) begin
          stale_ilas_case(BY_REGISTER, 1'b0, sync_delays[delay], arrivals[arrival], restart_points[point] + sync_delays[delay]);
        end
      end
    end
    foreach (sync_delays[delay]) begin
      foreach (restart_points[point]) begin
        stale_ilas_case(BY_CORE_RESET, 1'b0, sync_delays[delay], arrivals[(delay + point) % 2], restart_points[point] + sync_delays[delay]);
      end
    end
    foreach (sync_delays[delay]) begin
      foreach (restart_points[point]) begin
        stale_ilas_case(BY_REGISTER, 1'b1, sync_delays[delay], arrivals[(delay + point + 1) % 2], restart_points[point] + sync_delays[delay]);
      end
    end

    spread_release = release_offsets.max()[0] - release_offsets.min()[0];
    spread_first   = first_data_offsets.max()[0] - first_data_offsets.min()[0];
    $display("FIGURE link_restarts %0d", release_offsets.size());
    $display("FIGURE release_spread_cycles %0d", (spread_release > spread_first) ? spread_release : spread_first);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
