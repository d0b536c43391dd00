module frontend #(
  parameter int FE_ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register requests
  input  logic        creq_valid,
  input  logic        creq_write,
  input  logic [15:0] creq_addr,
  input  logic [31:0] creq_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        resp_error,

  // link
  input  logic        sample_tick,
  input  logic        data_start,
  input  logic        link_running,

  // bins
  input  logic [1:0]  window_open,
  input  logic [1:0]  window_start,
  output logic        bin_rd_valid,
  output logic        bin_rd_antenna,
  output logic [7:0]  bin_rd_bin,
  input  logic [31:0] bin_rd_data,

  // output stream
  output logic [31:0] m_axis_tdata,
  output logic [5:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        slot_strobe
);

  // window_start carries each bin sample's time, so sample_tick is not needed here
  logic unused;

  assign unused = sample_tick;

  localparam int FRAMES = (32 + FE_ENGINES - 1) / FE_ENGINES;
  localparam int FRAME_CYCLES = 12;

  // dispatch: engine e takes cycle 4e of every 12-cycle frame
  logic       dispatching;
  logic       dispatch_antenna;
  logic [3:0] frame_cycle;
  logic [4:0] frame;
  logic       window_started;
  logic       window_antenna;

  // the counters' next state, formed once: the counters load it, and the dispatch slot and the swap
  // read's decoded context below are registered from it
  logic       dispatching_next;
  logic [3:0] frame_cycle_next;
  logic [4:0] frame_next;
  logic       antenna_next;
  logic       frame_last;

  assign frame_last = frame_cycle == 4'(FRAME_CYCLES - 1) && frame == 5'(FRAMES - 1);
  assign dispatching_next = rst_n && link_running && (window_started || (dispatching && !frame_last));
  assign frame_cycle_next = window_started ? 4'd0 :
                            !dispatching ? frame_cycle :
                            frame_cycle == 4'(FRAME_CYCLES - 1) ? 4'd0 : frame_cycle + 4'd1;
  assign frame_next = window_started ? 5'd0 :
                      dispatching && frame_cycle == 4'(FRAME_CYCLES - 1) ? frame + 5'd1 : frame;
  assign antenna_next = window_started ? window_antenna : dispatch_antenna;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      window_started <= 1'b0;
    end else begin
      window_started <= window_start != 2'b00;
    end
    dispatching <= dispatching_next;
  end

  always_ff @(posedge clk) begin
    window_antenna <= window_start[1];
    dispatch_antenna <= antenna_next;
    frame_cycle <= frame_cycle_next;
    frame <= frame_next;
  end

  logic       dispatch_slot;
  logic [1:0] dispatch_engine;
  logic [5:0] dispatch_carrier;
  logic [5:0] dispatch_context;
  logic       dispatch_valid;
  logic       dispatch_swap;
  logic [63:0] pending;
  logic [63:0] active;

  assign dispatch_engine = frame_cycle[3:2];
  assign dispatch_carrier = 6'(frame * 5'(FE_ENGINES)) + 6'(dispatch_engine);
  assign dispatch_context = {dispatch_antenna, dispatch_carrier[4:0]};
  assign dispatch_valid = dispatch_slot && !dispatch_carrier[5] &&
                          (active[dispatch_context] || pending[dispatch_context]);
  assign dispatch_swap = pending[dispatch_context];

  // the dispatch slot and the swap read's decoded context are registered from the counters' next state,
  // so that the correction table's read select starts at registers: decoded from the counters in the
  // read cycle, the select took 509 ps of the 925 ps path from dispatching into read_data (run 031)
  logic [4:0] carrier_next;
  logic       slot_next;
  logic [63:0] swap_select;

  assign carrier_next = 5'(frame_next * 5'(FE_ENGINES)) + 5'(frame_cycle_next[3:2]);
  assign slot_next = dispatching_next && frame_cycle_next[1:0] == 2'd0 && 32'(frame_cycle_next[3:2]) < FE_ENGINES;

  always_ff @(posedge clk) begin
    dispatch_slot <= slot_next;
    if (!rst_n)
      swap_select <= '0;
    else if (slot_next)
      swap_select <= 64'd1 << {antenna_next, carrier_next};
  end

  // the registers equal the slot and the decoded context as the counters give them
  assert property (@(posedge clk) disable iff (!rst_n)
    dispatch_slot == (dispatching && frame_cycle[1:0] == 2'd0 && 32'(dispatch_engine) < FE_ENGINES));
  assert property (@(posedge clk) disable iff (!rst_n)
    !dispatch_slot || swap_select == 64'd1 << dispatch_context);

  // swap state
  logic       strobe;
  logic       holdoff;
  logic [14:0] swap_base [2];

  assign holdoff = slot_strobe || pending != 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      pending <= '0;
      active <= '0;
    end else if (strobe) begin
      pending <= '1;
    end else if (dispatch_valid) begin
      pending[dispatch_context] <= 1'b0;
      active[dispatch_context] <= 1'b1;
    end
  end

  assign slot_strobe = strobe;

  // hop table and corrections
  logic        table_write_hop;
  logic        table_write_correction;
  logic [7:0]  hop_data;
  logic [31:0] correction_data;
  logic [5:0]  request_index;

  swap_registers u_swap_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hop_write        (table_write_hop),
    .correction_write (table_write_correction),
    .request_index    (request_index),
    .write_data       (creq_wdata),
    .swap_read        (dispatch_slot),
    .swap_select      (swap_select),
    .hop_data         (hop_data),
    .correction_data  (correction_data)
  );

  // step start pipeline: context read, then fan-out register, then engine
  logic        read_step;
  logic [1:0]  read_engine;
  logic [5:0]  read_context;
  logic        read_swap;
  logic [7:0]  swap_bin;
  logic [31:0] swap_correction;
  logic        start_step;
  logic [1:0]  start_engine;
  logic [5:0]  start_context;
  logic        start_swap;
  logic [14:0] swap_counter;
  logic signed [11:0] swap_timing;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      read_step <= 1'b0;
      start_step <= 1'b0;
    end else begin
      read_step <= dispatch_valid;
      start_step <= read_step;
    end
  end

  logic dispatch_clk;

  clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_valid),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    read_engine <= dispatch_engine;
    read_context <= dispatch_context;
    read_swap <= dispatch_swap;
    swap_bin <= hop_data;
    swap_correction <= correction_data;
  end

  always_ff @(posedge clk) begin
    start_engine <= read_engine;
    start_context <= read_context;
    start_swap <= read_swap;
  end

  // first output at the boundary plus the timing correction, counted from two bins
  // before the switch bin in 1/65 of a sample; timing below -1664 would fall outside
  logic [14:0] timing_scaled;

  assign swap_timing = $signed(swap_correction[23:12]) < -12'sd1664 ? -12'sd1664 : $signed(swap_correction[23:12]);
  assign timing_scaled = 15'(swap_timing) + (15'(swap_timing) << 2);

  always_ff @(posedge clk) begin
    swap_counter <= swap_base[read_context[5]] + timing_scaled;
  end

  logic [194:0] context_read;
  logic         write_valid [FE_ENGINES];
  logic [5:0]   write_address [FE_ENGINES];
  logic [194:0] write_data [FE_ENGINES];

  context_store #(.ENGINES(FE_ENGINES)) u_context_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_valid    (dispatch_valid),
    .read_address  (dispatch_context),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (context_read)
  );

  // engines
  logic        engine_bin_valid [FE_ENGINES];
  logic        engine_bin_antenna [FE_ENGINES];
  logic [7:0]  engine_bin [FE_ENGINES];
  logic        engine_out_valid [FE_ENGINES];
  logic [5:0]  engine_out_tuser [FE_ENGINES];
  logic [31:0] engine_out_tdata [FE_ENGINES];

  for (genvar engine = 0; engine < FE_ENGINES; engine++) begin : g_engine
    fe_engine u_engine (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .flush           (!link_running),
      .start           (start_step && start_engine == 2'(engine)),
      .start_antenna   (start_context[5]),
      .start_carrier   (start_context[4:0]),
      .start_swap      (start_swap),
      .context_word    (context_read),
      .swap_bin        (swap_bin),
      .swap_frequency  (swap_correction[11:0]),
      .swap_gain       (swap_correction[31:24]),
      .swap_counter    (swap_counter),
      .bin_rd_valid    (engine_bin_valid[engine]),
      .bin_rd_antenna  (engine_bin_antenna[engine]),
      .bin_rd_bin      (engine_bin[engine]),
      .bin_rd_data     (bin_rd_data),
      .write_valid     (write_valid[engine]),
      .write_address   (write_address[engine]),
      .write_data      (write_data[engine]),
      .out_valid       (engine_out_valid[engine]),
      .out_tuser       (engine_out_tuser[engine]),
      .out_tdata       (engine_out_tdata[engine])
    );
  end

  // engines use fixed, distinct cycles of the frame, so at most one drives each merge
  logic        push_valid;
  logic [5:0]  push_tuser;
  logic [31:0] push_tdata;

  always_comb begin
    bin_rd_valid = 1'b0;
    bin_rd_antenna = 1'b0;
    bin_rd_bin = '0;
    push_valid = 1'b0;
    push_tuser = '0;
    push_tdata = '0;
    for (int engine = 0; engine < FE_ENGINES; engine++) begin
      if (engine_bin_valid[engine]) begin
        bin_rd_valid = 1'b1;
        bin_rd_antenna = engine_bin_antenna[engine];
        bin_rd_bin = engine_bin[engine];
      end
      if (engine_out_valid[engine]) begin
        push_valid = 1'b1;
        push_tuser = engine_out_tuser[engine];
        push_tdata = engine_out_tdata[engine];
      end
    end
  end

  // output
  logic        clear_stream_status;
  logic [15:0] dropped;
  logic        overflow;
  logic [6:0]  high_water;

  stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_tuser    (push_tuser),
    .push_tdata    (push_tdata),
    .clear_status  (clear_stream_status),
    .dropped       (dropped),
    .overflow      (overflow),
    .high_water    (high_water),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // slot unit
  logic [15:0]        slot_length;
  logic               adjust_valid;
  logic signed [20:0] adjust_amount;

  slot u_slot (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_running  (link_running),
    .data_start    (data_start),
    .window_start  (window_start),
    .window_open   (window_open),
    .holdoff       (holdoff),
    .slot_length   (slot_length),
    .adjust_valid  (adjust_valid),
    .adjust_amount (adjust_amount),
    .strobe        (strobe),
    .swap_base     (swap_base)
  );

  // swap status
  logic [7:0]  boundary_count;
  logic [15:0] swap_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      boundary_count <= '0;
      swap_cycles <= '0;
    end else if (strobe) begin
      boundary_count <= boundary_count + 8'd1;
      swap_cycles <= '0;
    end else if (pending != 64'd0 && swap_cycles != 16'hFFFF) begin
      swap_cycles <= swap_cycles + 16'd1;
    end
  end

  // register requests
  logic request_busy;
  logic is_slot_length;
  logic is_slot_adjust;
  logic is_stream_status;
  logic is_swap_status;
  logic is_hop;
  logic is_correction;
  logic request_error;
  logic request_ready;
  logic request_done;
  logic [31:0] request_rdata;
  logic [31:0] read_data;
  logic        read_high_water;

  assign is_slot_length = creq_addr == 16'h0100;
  assign is_slot_adjust = creq_addr == 16'h0104;
  assign is_stream_status = creq_addr == 16'h0108;
  assign is_swap_status = creq_addr == 16'h010C;
  assign is_hop = creq_addr[15:7] == 9'h004 && creq_addr[1:0] == 2'd0;
  assign is_correction = creq_addr[15:8] == 8'h04 && creq_addr[1:0] == 2'd0;
  assign request_index = is_hop ? {1'b0, creq_addr[6:2]} : creq_addr[7:2];

  always_comb begin
    request_error = 1'b0;
    if (!(is_slot_length || is_slot_adjust || is_stream_status || is_swap_status || is_hop || is_correction))
      request_error = 1'b1;
    else if (creq_write && is_swap_status)
      request_error = 1'b1;
    else if (creq_write && is_slot_length && creq_wdata[15:0] < 16'd40)
      request_error = 1'b1;
    else if (creq_write && is_slot_adjust && creq_wdata[3:0] > 4'd12)
      request_error = 1'b1;
  end

  // table writes wait for the end of the hold-off, table reads for a cycle without a swap read
  always_comb begin
    request_ready = 1'b1;
    if ((is_hop || is_correction) && !request_error)
      request_ready = creq_write ? !holdoff : !dispatch_slot;
  end

  assign request_done = request_busy && request_ready;

  always_comb begin
    request_rdata = '0;
    if (is_slot_length)
      request_rdata = {16'd0, slot_length};
    else if (is_stream_status)
      request_rdata = {15'd0, overflow, dropped};
    else if (is_swap_status)
      request_rdata = {swap_cycles, boundary_count, 6'd0, active != 64'd0, holdoff};
    else if (is_hop)
      request_rdata = {24'd0, hop_data};
    else if (is_correction)
      request_rdata = correction_data;
  end

  assign table_write_hop = request_done && creq_write && is_hop && !request_error;
  assign table_write_correction = request_done && creq_write && is_correction && !request_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_busy <= 1'b0;
      resp_valid <= 1'b0;
      slot_length <= 16'd3000;
      adjust_valid <= 1'b0;
      clear_stream_status <= 1'b0;
    end else begin
      resp_valid <= request_done;
      adjust_valid <= request_done && creq_write && is_slot_adjust && !request_error;
      clear_stream_status <= request_done && creq_write && is_stream_status && creq_wdata[16];
      if (creq_valid)
        request_busy <= 1'b1;
      else if (request_done)
        request_busy <= 1'b0;
      if (request_done && creq_write && is_slot_length && !request_error)
        slot_length <= creq_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (request_done) begin
      resp_error <= request_error;
      read_data <= creq_write || request_error ? 32'd0 : request_rdata;
      read_high_water <= !creq_write && is_stream_status;
    end
    adjust_amount <= 21'($signed(creq_wdata[23:8])) * 21'sd13 + 21'(creq_wdata[3:0]);
  end

  // HIGH_WATER is read as it is after the answering edge, one edge later than the other fields, so it
  // joins the answer behind the read data register, selected by a register of its own
  assign resp_rdata = read_data | {8'd0, read_high_water ? high_water : 7'd0, 17'd0};

  // a window must not open while the other antenna's window is still being dispatched
  assert property (@(posedge clk) disable iff (!rst_n) !(window_start != 2'b00 && dispatching));

endmodule
