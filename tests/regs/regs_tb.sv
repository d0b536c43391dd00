module regs_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime HALF = 470.588;
  // the bench drives a little after each edge, because Verilator lets a resumed
  // process's nonblocking update reach the flops clocked by the same edge
  localparam realtime DRIVE = 50.0;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4A444443;

  // core_clk and ctrl_clk, rising edges aligned
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;

  always begin
    #HALF;
    core_clk = 1'b1;
    ctrl_clk = 1'b1;
    #HALF;
    core_clk = 1'b0;
    #HALF;
    core_clk = 1'b1;
    ctrl_clk = 1'b0;
    #HALF;
    core_clk = 1'b0;
  end

  // resets as the top builds them
  logic core_rst_pin_n = 1'b0;
  logic ctrl_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic ctrl_rst_n;
  logic core_rst_seen_n;
  logic ctrl_rst_seen_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ctrl_reset_sync (
    .clk       (ctrl_clk),
    .rst_in_n  (ctrl_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (ctrl_rst_n)
  );

  sync_bit #(.WIDTH(1)) u_core_reset_to_ctrl (
    .clk      (ctrl_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_seen_n)
  );

  sync_bit #(.WIDTH(1)) u_ctrl_reset_to_core (
    .clk      (core_clk),
    .async_in (ctrl_rst_n),
    .sync_out (ctrl_rst_seen_n)
  );

  // register bus
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  // core side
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

  regs dut (
    .ctrl_clk            (ctrl_clk),
    .ctrl_rst_n          (ctrl_rst_n),
    .core_rst_seen_n     (core_rst_seen_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .ctrl_rst_seen_n     (ctrl_rst_seen_n),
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

  // targets, each implementing the lower part of its region
  // least and most cycles from request to response
  int link_delay = 0;
  int bank_delay = 0;
  int frontend_delay = 0;
  int link_delay_min = 0;
  int bank_delay_min = 0;
  logic frontend_hold = 1'b0;
  int link_requests;
  int bank_requests;
  int frontend_requests;
  int link_writes;
  int bank_writes;
  int frontend_writes;

  core_target #(.BASE(16'h0004), .WORDS(31)) u_link (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .creq_valid    (creq_link),
    .creq_write    (creq_write),
    .creq_addr     (creq_addr),
    .creq_wdata    (creq_wdata),
    .hold_writes   (1'b0),
    .delay_min     (link_delay_min),
    .delay_max     (link_delay),
    .resp_valid    (link_resp_valid),
    .resp_rdata    (link_resp_rdata),
    .resp_error    (link_resp_error),
    .request_count (link_requests),
    .write_count   (link_writes)
  );

  core_target #(.BASE(16'h1000), .WORDS(512)) u_bank (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .creq_valid    (creq_bank),
    .creq_write    (creq_write),
    .creq_addr     (creq_addr),
    .creq_wdata    (creq_wdata),
    .hold_writes   (1'b0),
    .delay_min     (bank_delay_min),
    .delay_max     (bank_delay),
    .resp_valid    (bank_resp_valid),
    .resp_rdata    (bank_resp_rdata),
    .resp_error    (bank_resp_error),
    .request_count (bank_requests),
    .write_count   (bank_writes)
  );

  core_target #(.BASE(16'h0100), .WORDS(256)) u_frontend (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .creq_valid    (creq_frontend),
    .creq_write    (creq_write),
    .creq_addr     (creq_addr),
    .creq_wdata    (creq_wdata),
    .hold_writes   (frontend_hold),
    .delay_min     (0),
    .delay_max     (frontend_delay),
    .resp_valid    (frontend_resp_valid),
    .resp_rdata    (frontend_resp_rdata),
    .resp_error    (frontend_resp_error),
    .request_count (frontend_requests),
    .write_count   (frontend_writes)
  );

  int total_requests;

  always_comb begin
    total_requests = link_requests + bank_requests + frontend_requests;
  end

  // expected register contents
  logic [31:0] expected [logic [15:0]];

  function automatic logic [15:0] word_of(input logic [15:0] address);
    return {address[15:2], 2'b00};
  endfunction

  function automatic bit implemented(input logic [15:0] address);
    logic [15:0] word;
    word = word_of(address);
    return address[1:0] == 2'b00 && ((word >= 16'h0004 && word < 16'h0080)
        || (word >= 16'h0100 && word < 16'h0500) || (word >= 16'h1000 && word < 16'h1800));
  endfunction

  function automatic logic [31:0] initial_value(input logic [15:0] address);
    logic [15:0] word;
    logic [15:0] base;
    word = word_of(address);
    base = word >= 16'h1000 ? 16'h1000 : word >= 16'h0100 ? 16'h0100 : 16'h0004;
    return {base, (word - base) >> 2} ^ 32'h5A5A_0000;
  endfunction

  function automatic logic [31:0] expected_value(input logic [15:0] address);
    if (address == 16'h0000) begin
      return ID_VALUE;
    end
    if (!expected.exists(word_of(address))) begin
      expected[word_of(address)] = initial_value(address);
    end
    return expected[word_of(address)];
  endfunction

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // AXI4-Lite master; it shares ctrl_rst_n as its interface reset and drops everything in reset
  int response_delay_max = 0;
  int valid_skew_max = 0;

  int ctrl_resets = 0;

  always @(negedge ctrl_rst_n) begin
    ctrl_resets++;
  end

  task automatic drop_master();
    s_axil_awvalid <= #DRIVE 1'b0;
    s_axil_wvalid <= #DRIVE 1'b0;
    s_axil_arvalid <= #DRIVE 1'b0;
    s_axil_bready <= #DRIVE 1'b0;
    s_axil_rready <= #DRIVE 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    int address_delay;
    int data_delay;
    int resets;
    logic [31:0] scramble;
    resets = ctrl_resets;
    done = 1'b0;
    response = 2'bxx;
    address_delay = $urandom_range(valid_skew_max, 0);
    data_delay = $urandom_range(valid_skew_max, 0);
    fork
      begin
        repeat (address_delay) @(posedge ctrl_clk);
        s_axil_awaddr <= #DRIVE address;
        s_axil_awvalid <= #DRIVE 1'b1;
      end
      begin
        repeat (data_delay) @(posedge ctrl_clk);
        s_axil_wdata <= #DRIVE data;
        s_axil_wstrb <= #DRIVE strobe;
        s_axil_wvalid <= #DRIVE 1'b1;
      end
    join
    do @(posedge ctrl_clk);
    while (!(s_axil_awready && s_axil_awvalid && s_axil_wvalid) && ctrl_resets == resets);
    s_axil_awvalid <= #DRIVE 1'b0;
    s_axil_wvalid <= #DRIVE 1'b0;
    // address and data are free once taken
    scramble = $urandom_range(3, 0) == 0 ? '0 : $urandom();
    s_axil_awaddr <= #DRIVE scramble[15:0];
    s_axil_wdata <= #DRIVE ~scramble;
    s_axil_wstrb <= #DRIVE scramble[19:16];
    if (ctrl_resets != resets) begin
      return;
    end
    repeat ($urandom_range(response_delay_max, 0)) @(posedge ctrl_clk);
    s_axil_bready <= #DRIVE 1'b1;
    do @(posedge ctrl_clk);
    while (!s_axil_bvalid && ctrl_resets == resets);
    s_axil_bready <= #DRIVE 1'b0;
    if (ctrl_resets != resets) begin
      return;
    end
    response = s_axil_bresp;
    done = 1'b1;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    int resets;
    logic [31:0] scramble;
    resets = ctrl_resets;
    done = 1'b0;
    response = 2'bxx;
    data = 'x;
    s_axil_araddr <= #DRIVE address;
    s_axil_arvalid <= #DRIVE 1'b1;
    do @(posedge ctrl_clk);
    while (!s_axil_arready && ctrl_resets == resets);
    s_axil_arvalid <= #DRIVE 1'b0;
    scramble = $urandom_range(3, 0) == 0 ? '0 : $urandom();
    s_axil_araddr <= #DRIVE scramble[15:0];
    if (ctrl_resets != resets) begin
      return;
    end
    repeat ($urandom_range(response_delay_max, 0)) @(posedge ctrl_clk);
    s_axil_rready <= #DRIVE 1'b1;
    do @(posedge ctrl_clk);
    while (!s_axil_rvalid && ctrl_resets == resets);
    s_axil_rready <= #DRIVE 1'b0;
    if (ctrl_resets != resets) begin
      return;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    done = 1'b1;
  endtask

  // accesses checked against the expected contents
  function automatic logic [1:0] expected_response(input logic [15:0] address, input bit write, input logic [3:0] strobe);
    if (write && strobe != 4'b1111) begin
      return SLVERR;
    end
    if (address == 16'h0000) begin
      return OKAY;
    end
    return implemented(address) ? OKAY : SLVERR;
  endfunction

  // a request goes to a target for every address from 0x0004 to 0x1FFF with full strobes
  function automatic int requests_for(input logic [15:0] address, input logic [3:0] strobe);
    return address >= 16'h0004 && address < 16'h2000 && strobe == 4'b1111 ? 1 : 0;
  endfunction

  task automatic checked_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    bit done;
    logic [1:0] wanted;
    int requests_before;
    wanted = expected_response(address, 1'b1, strobe);
    requests_before = total_requests;
    axi_write(address, data, strobe, response, done);
    check(done && response == wanted, $sformatf("write %h: response %b, expected %b", address, response, wanted));
    check(total_requests == requests_before + requests_for(address, strobe),
          $sformatf("write %h: requests to the targets", address));
    if (wanted == OKAY && address != 16'h0000) begin
      expected[word_of(address)] = data;
    end
  endtask

  task automatic checked_read(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    logic [1:0] wanted;
    int requests_before;
    wanted = expected_response(address, 1'b0, 4'b1111);
    requests_before = total_requests;
    axi_read(address, data, response, done);
    check(done && response == wanted, $sformatf("read %h: response %b, expected %b", address, response, wanted));
    check(total_requests == requests_before + requests_for(address, 4'b1111),
          $sformatf("read %h: requests to the targets", address));
    if (wanted == OKAY) begin
      check(data == expected_value(address), $sformatf("read %h: data %h, expected %h", address, data,
            expected_value(address)));
    end
  endtask

  // a read and a write that wait together; the kind not served last goes first
  bit model_write_turn = 1'b0;
  int pairs = 0;
  int pairs_write_first = 0;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      model_write_turn <= 1'b0;
    end else if (s_axil_arvalid && s_axil_arready) begin
      model_write_turn <= 1'b1;
    end else if (s_axil_awvalid && s_axil_awready) begin
      model_write_turn <= 1'b0;
    end
  end

  task automatic checked_pair(input logic [15:0] write_address, input logic [31:0] data,
                              input logic [15:0] read_address);
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_done;
    bit write_done;
    bit write_first;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int saved_skew;
    saved_skew = valid_skew_max;
    valid_skew_max = 0;
    write_first = model_write_turn;
    old_value = expected_value(read_address);
    if (expected_response(write_address, 1'b1, 4'b1111) == OKAY && write_address != 16'h0000) begin
      expected[word_of(write_address)] = data;
    end
    new_value = expected_value(read_address);
    fork
      axi_write(write_address, data, 4'b1111, write_response, write_done);
      axi_read(read_address, read_data, read_response, read_done);
    join
    valid_skew_max = saved_skew;
    check(write_done && write_response == expected_response(write_address, 1'b1, 4'b1111),
          $sformatf("pair write %h: response %b", write_address, write_response));
    check(read_done && read_response == expected_response(read_address, 1'b0, 4'b1111),
          $sformatf("pair read %h: response %b", read_address, read_response));
    if (read_response == OKAY) begin
      check(read_data == (write_first ? new_value : old_value),
            $sformatf("pair read %h: data %h, write %s", read_address, read_data, write_first ? "first" : "second"));
    end
    pairs++;
    if (write_first) begin
      pairs_write_first++;
    end
  endtask

  // protocol and reset monitors
  int reads_open = 0;
  int writes_open = 0;
  bit ctrl_reset_applied;
  logic core_rst_at_ctrl_edge;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  logic [1:0] held_bresp;
  logic rvalid_before;
  logic bvalid_before;

  always @(posedge ctrl_clk) begin
    core_rst_at_ctrl_edge <= core_rst_n;
    ctrl_reset_applied <= !ctrl_rst_n;

    if (ctrl_reset_applied) begin
      check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid,
            "ready or valid high in ctrl reset");
    end
    check(s_axil_awready == s_axil_wready, "awready and wready differ");
    if (s_axil_awready) begin
      check(s_axil_awvalid && s_axil_wvalid, "write accepted without both valids");
    end
    if (s_axil_rvalid && rvalid_before) begin
      check(s_axil_rdata == held_rdata && s_axil_rresp == held_rresp, "read response changed while waiting");
    end
    if (s_axil_bvalid && bvalid_before) begin
      check(s_axil_bresp == held_bresp, "write response changed while waiting");
    end
    rvalid_before <= s_axil_rvalid && !s_axil_rready;
    bvalid_before <= s_axil_bvalid && !s_axil_bready;
    held_rdata <= s_axil_rdata;
    held_rresp <= s_axil_rresp;
    held_bresp <= s_axil_bresp;

    if (!ctrl_rst_n) begin
      reads_open = 0;
      writes_open = 0;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        reads_open++;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        writes_open++;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        check(reads_open > 0, "read response without a read");
        reads_open--;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        check(writes_open > 0, "write response without a write");
        writes_open--;
      end
      check(reads_open + writes_open <= 1, "more than one access in flight");
    end
  end

  int creq_outstanding = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      creq_outstanding = 0;
    end else begin
      if (creq_valid) begin
        check(creq_outstanding == 0, "request while another is at a target");
        check(int'(creq_link) + int'(creq_bank) + int'(creq_frontend) == 1, "request without exactly one select");
        creq_outstanding++;
      end else begin
        check(!creq_link && !creq_bank && !creq_frontend, "select without request");
      end
      if (link_resp_valid || bank_resp_valid || frontend_resp_valid) begin
        creq_outstanding--;
      end
    end
  end

  // resets
  task automatic core_reset_pulse(input int cycles);
    #(HALF / 3);
    core_rst_pin_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(HALF / 3);
    core_rst_pin_n = 1'b1;
  endtask

  task automatic wait_ctrl(input int cycles);
    repeat (cycles) @(posedge ctrl_clk);
  endtask

  // random traffic
  function automatic logic [15:0] random_address();
    logic [15:0] address;
    int pick;
    pick = $urandom_range(9, 0);
    case (pick)
      0: address = 16'h0000;
      1: address = 16'h0004 + 16'(4 * $urandom_range(30, 0));
      2: address = 16'h0080 + 16'(4 * $urandom_range(31, 0));
      3, 4: address = 16'h0100 + 16'(4 * $urandom_range(255, 0));
      5: address = 16'h0500 + 16'(4 * $urandom_range(767, 0));
      6, 7: address = 16'h1000 + 16'(4 * $urandom_range(511, 0));
      8: address = 16'h1800 + 16'(4 * $urandom_range(511, 0));
      default: address = 16'h2000 + 16'(4 * $urandom_range(14335, 0));
    endcase
    if ($urandom_range(7, 0) == 0) begin
      address = address | 16'($urandom_range(3, 1));
    end
    return address;
  endfunction

  task automatic random_traffic(input int accesses);
    for (int i = 0; i < accesses; i++) begin
      case ($urandom_range(5, 0))
        0, 1: checked_read(random_address());
        2, 3: checked_write(random_address(), $urandom(), $urandom_range(7, 0) == 0 ? 4'($urandom()) : 4'b1111);
        default: checked_pair(random_address(), $urandom(), random_address());
      endcase
    end
  endtask

  // scenarios
  task automatic directed_accesses();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int requests_before;

    checked_read(16'h0000);
    checked_write(16'h0000, 32'h1234_5678, 4'b1111);
    checked_read(16'h0003);
    checked_write(16'h0001, 32'h1234_5678, 4'b1111);

    checked_write(16'h0010, 32'h1111_0010, 4'b1111);
    checked_write(16'h0200, 32'h2222_0200, 4'b1111);
    checked_write(16'h1000, 32'h3333_1000, 4'b1111);
    checked_read(16'h0010);
    checked_read(16'h0200);
    checked_read(16'h1000);
    checked_read(16'h0202);
    checked_read(16'h1001);
    checked_write(16'h0013, 32'hBAD0_0013, 4'b1111);
    checked_read(16'h0010);

    // SLVERR with no request
    requests_before = total_requests;
    checked_write(16'h0010, 32'hBAD0_0010, 4'b0111);
    checked_write(16'h1004, 32'hBAD0_1004, 4'b0000);
    checked_write(16'h0000, 32'hBAD0_0000, 4'b1110);
    checked_write(16'h2000, 32'hBAD0_2000, 4'b1111);
    checked_write(16'hFFFC, 32'hBAD0_FFFC, 4'b1111);
    checked_read(16'h2000);
    checked_read(16'h8003);
    checked_read(16'hFFFC);
    check(total_requests == requests_before, "an access answered in the ctrl domain reached a target");

    // SLVERR from the targets
    checked_read(16'h00F0);
    checked_write(16'h0F00, 32'hBAD0_0F00, 4'b1111);
    checked_read(16'h1FFC);
    checked_read(16'h0010);

    // order of a read and a write that wait together
    checked_read(16'h0020);
    check(model_write_turn, "turn model after a read");
    checked_pair(16'h0020, 32'hAAAA_0001, 16'h0020);
    checked_write(16'h0024, 32'hAAAA_0002, 4'b1111);
    check(!model_write_turn, "turn model after a write");
    checked_pair(16'h0024, 32'hAAAA_0003, 16'h0024);
    check(pairs == 2 && pairs_write_first == 1, "directed pairs did not take both orders");

    // fastest targets, reads and writes back to back
    axi_read(16'h1000, data, response, done);
    check(done && response == OKAY && data == 32'h3333_1000, "fast read");
  endtask

  task automatic held_off_write();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit write_done;
    bit read_done;
    int stalled;

    frontend_hold = 1'b1;
    stalled = 0;
    fork
      axi_write(16'h0300, 32'h4444_0300, 4'b1111, write_response, write_done);
      begin
        wait_ctrl(3);
        axi_read(16'h0010, read_data, read_response, read_done);
      end
      begin
        repeat (60) begin
          @(posedge ctrl_clk);
          check(!s_axil_wready && !s_axil_awready && !s_axil_arready, "held-off write accepted or read taken");
          stalled++;
        end
        #DRIVE;
        frontend_hold = 1'b0;
      end
    join
    expected[16'h0300] = 32'h4444_0300;
    check(stalled == 60 && write_done && write_response == OKAY, "held-off write");
    check(read_done && read_response == OKAY && read_data == expected_value(16'h0010), "read behind the held-off write");
    checked_read(16'h0300);
  endtask

  task automatic core_reset_in_flight();
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    int writes_before;

    // a write at a slow target
    bank_delay = 40;
    bank_delay_min = 40;
    writes_before = bank_writes;
    fork
      axi_write(16'h1100, 32'h5555_1100, 4'b1111, response, done);
      begin
        wait_ctrl(8);
        core_reset_pulse(6);
      end
    join
    check(done && response == SLVERR, "write in flight at core reset");
    check(bank_writes == writes_before, "write discarded by the core reset took effect");
    bank_delay = 0;
    bank_delay_min = 0;

    // a read at a held-off target, the write lost with it
    frontend_hold = 1'b1;
    fork
      axi_write(16'h0304, 32'h5555_0304, 4'b1111, response, done);
      begin
        wait_ctrl(20);
        core_reset_pulse(3);
        frontend_hold = 1'b0;
      end
    join
    check(done && response == SLVERR, "held-off write at core reset");

    // a reset shorter than a core cycle while a read waits
    link_delay = 30;
    link_delay_min = 30;
    fork
      axi_read(16'h0014, data, response, done);
      begin
        wait_ctrl(6);
        #(HALF / 2);
        core_rst_pin_n = 1'b0;
        #(HALF / 2);
        core_rst_pin_n = 1'b1;
      end
    join
    check(done && response == SLVERR, "read in flight at a short core reset");
    link_delay = 0;
    link_delay_min = 0;

    // accesses during the reset: ctrl answers, core registers refuse
    #DRIVE;
    core_rst_pin_n = 1'b0;
    wait_ctrl(4);
    writes_before = link_writes;
    checked_read(16'h0000);
    axi_write(16'h0018, 32'h5555_0018, 4'b1111, response, done);
    check(done && response == SLVERR, "write during core reset");
    axi_read(16'h1000, data, response, done);
    check(done && response == SLVERR, "read during core reset");
    check(link_writes == writes_before, "write during core reset took effect");
    @(posedge core_clk);
    #DRIVE;
    core_rst_pin_n = 1'b1;
    wait_ctrl(4);
    checked_read(16'h0018);
    checked_read(16'h1100);
    checked_read(16'h0304);
  endtask

  int boundary_trials = 0;
  int boundary_before = 0;
  int boundary_after = 0;

  // release the core reset at ten points around the edge that takes an access
  task automatic core_reset_boundary();
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    bit sampled;
    bit after_release;
    int requests_before;
    logic [15:0] address;

    for (int release_delay = 0; release_delay < 10; release_delay++) begin
      for (int write = 0; write < 2; write++) begin
        address = 16'h0040 + 16'(4 * release_delay);
        #DRIVE;
        core_rst_pin_n = 1'b0;
        wait_ctrl(3);
        requests_before = total_requests;
        // the access is taken on the fourth ctrl edge, eight core edges on; the
        // synchronizer releases the reset after core edge release_delay + 2
        after_release = release_delay + 2 < 8;
        fork
          begin
            wait_ctrl(3);
            if (write == 1) begin
              axi_write(address, 32'h6666_0000 | 32'(address), 4'b1111, response, done);
            end else begin
              axi_read(address, data, response, done);
            end
          end
          begin
            wait_ctrl(5);
            sampled = core_rst_at_ctrl_edge;
          end
          begin
            repeat (release_delay) @(posedge core_clk);
            #(HALF / 3);
            core_rst_pin_n = 1'b1;
          end
        join
        boundary_trials++;
        check(sampled == after_release, $sformatf("bench timing at release delay %0d", release_delay));
        if (after_release) begin
          boundary_after++;
          check(done && response == OKAY && total_requests == requests_before + 1,
                $sformatf("access on an edge after core reset (release delay %0d)", release_delay));
          if (write == 1) begin
            expected[address] = 32'h6666_0000 | 32'(address);
          end else begin
            check(data == expected_value(address), "read on an edge after core reset");
          end
        end else begin
          boundary_before++;
          check(done && response == SLVERR && total_requests == requests_before,
                $sformatf("access on an edge in core reset (release delay %0d)", release_delay));
        end
        wait_ctrl(2);
        checked_read(address);
      end
    end
  endtask

  task automatic ctrl_reset_in_flight();
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    int reads_before;
    int writes_before;

    // a read abandoned at a slow target; the first read after the reset must get its own data
    bank_delay = 30;
    bank_delay_min = 30;
    reads_before = bank_requests;
    fork
      axi_read(16'h1200, data, response, done);
      begin
        wait_ctrl(5);
        #(HALF / 3);
        ctrl_rst_pin_n = 1'b0;
        drop_master();
        wait_ctrl(2);
        #(HALF / 3);
        ctrl_rst_pin_n = 1'b1;
      end
    join
    check(!done, "read survived the ctrl reset");
    @(posedge ctrl_rst_n);
    checked_read(16'h0210);
    check(bank_requests == reads_before + 1, "abandoned read never reached the target");

    // same, with the new read to the same target while the old one is still there
    bank_delay = 25;
    bank_delay_min = 25;
    fork
      axi_read(16'h1204, data, response, done);
      begin
        wait_ctrl(4);
        #DRIVE;
        ctrl_rst_pin_n = 1'b0;
        drop_master();
        #(HALF / 5);
        ctrl_rst_pin_n = 1'b1;
      end
    join
    @(posedge ctrl_rst_n);
    checked_read(16'h1208);
    bank_delay = 0;
    bank_delay_min = 0;

    // a write abandoned at a held-off target completes there; accesses wait for it
    frontend_hold = 1'b1;
    writes_before = frontend_writes;
    fork
      axi_write(16'h0308, 32'h7777_0308, 4'b1111, response, done);
      begin
        wait_ctrl(10);
        #DRIVE;
        ctrl_rst_pin_n = 1'b0;
        drop_master();
        wait_ctrl(3);
        #DRIVE;
        ctrl_rst_pin_n = 1'b1;
      end
    join
    check(!done, "write survived the ctrl reset");
    @(posedge ctrl_rst_n);
    fork
      checked_write(16'h0014, 32'h7777_0014, 4'b1111);
      begin
        wait_ctrl(40);
        check(s_axil_rvalid == 1'b0, "read overtook the abandoned write");
        #DRIVE;
        frontend_hold = 1'b0;
      end
    join
    check(frontend_writes == writes_before + 1, "abandoned write lost at its target");
    expected[16'h0308] = 32'h7777_0308;
    checked_read(16'h0308);

    // an access presented during the reset is taken on the first edge after it
    #DRIVE;
    ctrl_rst_pin_n = 1'b0;
    drop_master();
    wait_ctrl(3);
    fork
      begin
        @(posedge ctrl_clk);
        #DRIVE;
        ctrl_rst_pin_n = 1'b1;
      end
      checked_read(16'h0000);
    join
    #DRIVE;
    ctrl_rst_pin_n = 1'b0;
    wait_ctrl(3);
    fork
      begin
        @(posedge ctrl_clk);
        #DRIVE;
        ctrl_rst_pin_n = 1'b1;
      end
      checked_write(16'h1210, 32'h7777_1210, 4'b1111);
    join
    checked_read(16'h1210);
  endtask

  // run
  initial begin
    #(400_000_000);
    $fatal(1, "watchdog: bench did not finish");
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (4) @(posedge ctrl_clk);
    #DRIVE;
    core_rst_pin_n = 1'b1;
    ctrl_rst_pin_n = 1'b1;
    @(posedge ctrl_rst_n);
    wait_ctrl(3);

    $display("%t %s", $realtime, "directed_accesses");
    directed_accesses();
    $display("%t %s", $realtime, "held_off_write");
    held_off_write();

    link_delay = 6;
    bank_delay = 12;
    frontend_delay = 3;
    response_delay_max = 3;
    valid_skew_max = 2;
    random_traffic(400);
    link_delay = 0;
    bank_delay = 0;
    frontend_delay = 0;
    response_delay_max = 0;
    valid_skew_max = 0;
    random_traffic(200);

    $display("%t %s", $realtime, "core_reset_in_flight");
    core_reset_in_flight();
    $display("%t %s", $realtime, "core_reset_boundary");
    core_reset_boundary();
    $display("%t %s", $realtime, "ctrl_reset_in_flight");
    ctrl_reset_in_flight();
    random_traffic(100);

    $display("pairs %0d, write first %0d", pairs, pairs_write_first);
    $display("core reset boundary: %0d accesses, %0d in reset, %0d after", boundary_trials, boundary_before,
             boundary_after);
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
