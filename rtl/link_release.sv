module link_release (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_rst_seen_n,
  input  logic [3:0]      lane_cgs,
  input  logic            sysref,
  output logic            sync_n,
  input  logic [3:0]      sync_multiframe,
  input  logic [9:0]      sync_offset,
  input  logic [15:0]     release_count,
  input  logic            restart_request,
  input  logic [3:0]      head_first,
  input  logic [3:0][5:0] buffer_fill,
  input  logic            first_data_write,
  output logic            read_restart,
  output logic            read_prefetch,
  output logic            read_advance,
  output logic            read_capture,
  output logic            read_cadence,
  output logic            read_window,
  output logic            link_running,
  output logic [3:0]      lanes_in_cgs,
  output logic            waiting_for_sysref,
  output logic [15:0]     release_at,
  output logic [15:0]     first_data_at,
  output logic            release_error,
  output logic            cgs_lost,
  output logic            sysref_phase_error,
  output logic            lane_reset,
  output logic [3:0]      fill_error
);

  // restart to arming, long enough for every word that the transmitter sent before it saw SYNC~
  // low to reach the lanes, so that no ILAS of an abandoned start meets a released SYNC~
  localparam logic [10:0] GUARD_LAST      = 11'd1535;
  localparam logic [9:0]  MULTIFRAME_LAST = 10'd663;
  localparam logic [3:0]  FILL_READY_LOW  = 4'd3;
  localparam logic [5:0]  FILL_READY_HIGH = 6'd28;
  localparam logic [3:0]  FILL_LOW        = 4'd2;
  localparam logic [5:0]  FILL_HIGH       = 6'd29;

  // 10625/256 core cycles a lane word
  localparam logic [5:0]  WORD_CYCLES_LESS_ONE = 6'd40;
  localparam logic [7:0]  WORD_FRACTION        = 8'd129;
  localparam logic [5:0]  FIRST_INTERVAL_LOAD  = 6'd38;

  typedef enum logic [1:0] {
    RESTART,
    ARMED,
    CAPTURED,
    RUNNING
  } state_t;

  state_t state;
  state_t state_next;

  // lane status
  logic [3:0] cgs_sync;
  logic [3:0] lane_ok;
  logic       all_ok;

  sync_bit #(.WIDTH(4)) u_cgs_sync (
    .clk      (clk),
    .async_in (lane_cgs),
    .sync_out (cgs_sync)
  );

  assign lane_ok      = cgs_sync & lane_rst_seen_n;
  assign all_ok       = &lane_ok;
  assign lanes_in_cgs = lane_ok;

  // sysref port register and edge
  logic sysref_sample;
  logic sysref_before;
  logic sysref_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sysref_sample <= 1'b0;
      sysref_before <= 1'b0;
    end else begin
      sysref_sample <= sysref;
      sysref_before <= sysref_sample;
    end
  end

  assign sysref_rise = sysref_sample && !sysref_before;

  // restart causes
  logic active;
  logic release_fail;
  logic restart;
  logic capture;

  assign active  = (state == CAPTURED) || (state == RUNNING);
  assign restart = restart_request || !(&lane_rst_seen_n) || release_fail || (active && !all_ok);
  assign capture = (state == ARMED) && all_ok && sysref_rise;

  // link state
  logic [10:0] guard;
  logic       release_done;

  always_comb begin
    state_next = state;
    if (restart) begin
      state_next = RESTART;
    end else begin
      case (state)
        RESTART: begin
          if (guard == GUARD_LAST) begin
            state_next = ARMED;
          end
        end
        ARMED: begin
          if (capture) begin
            state_next = CAPTURED;
          end
        end
        CAPTURED: begin
          if (release_done) begin
            state_next = RUNNING;
          end
        end
        default: begin
          state_next = RUNNING;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESTART;
      guard <= 11'd0;
    end else begin
      state <= state_next;
      if (state_next == RESTART) begin
        guard <= ((state == RESTART) && !restart) ? guard + 11'd1 : 11'd0;
      end
    end
  end

  // count from the captured edge, which is count 0
  logic [15:0] count;
  logic [15:0] count_next;
  logic [15:0] release_target;

  assign count_next = (count == 16'hFFFF) ? count : count + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (capture) begin
      count <= 16'd1;
    end else if (active) begin
      count <= count_next;
    end
  end

  // local multiframe count, 664 cycles and one of 665 in every 16
  logic [9:0] multiframe_cycle;
  logic [3:0] multiframe_phase;
  logic       multiframe_end;

  assign multiframe_end = (multiframe_cycle == MULTIFRAME_LAST + 10'(multiframe_phase == 4'd15));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiframe_cycle <= 10'd0;
      multiframe_phase <= 4'd0;
    end else if (capture) begin
      multiframe_cycle <= 10'd1;
      multiframe_phase <= 4'd0;
    end else if (active) begin
      if (multiframe_end) begin
        multiframe_cycle <= 10'd0;
        multiframe_phase <= multiframe_phase + 4'd1;
      end else begin
        multiframe_cycle <= multiframe_cycle + 10'd1;
      end
    end
  end

  // SYNC~ point, floor(N x 10625/16) + OFFSET, which is 664 N + OFFSET for N below 16
  logic [13:0] sync_point;
  logic [13:0] sync_target;

  assign sync_point = 14'(sync_multiframe) * 14'd664 + 14'(sync_offset);

  // settings in force from the captured edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_target    <= 14'd0;
      release_target <= 16'd0;
    end else if (capture) begin
      sync_target    <= sync_point;
      release_target <= release_count - 16'd2;
    end
  end

  // SYNC~, high from count sync_point + 1; a point of zero rises with the capture itself
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      sync_n <= 1'b0;
    end else if (capture) begin
      sync_n <= (sync_point == 14'd0);
    end else if (!active) begin
      sync_n <= 1'b0;
    end else if (count >= 16'(sync_target)) begin
      sync_n <= 1'b1;
    end
  end

  // later SYSREF edges are only checked against the multiframe count
  logic phase_near;

  assign phase_near = (multiframe_cycle <= 10'd1) || multiframe_end;

  // readiness, from registers only
  logic [3:0] ready;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        ready[lane] <= 1'b0;
      end else begin
        ready[lane] <= lane_ok[lane] && (buffer_fill[lane] >= 6'(FILL_READY_LOW)) && (buffer_fill[lane] <= FILL_READY_HIGH);
      end
    end
  end

  // release decision, kept to one AND of registered flags and read-port markers
  logic at_release;
  logic release_decision;
  logic tick;

  assign release_decision = at_release && (&ready) && (&head_first);
  assign read_advance     = release_decision || tick;
  assign read_capture     = at_release || tick;
  assign read_cadence     = tick;

  // every cycle in which the buffers may be read, from registers only: the release decision can
  // assert the read only in the at_release cycle, so the buffers' clock gate never waits for it
  assign read_window      = read_prefetch || at_release || tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_release    <= 1'b0;
      read_prefetch <= 1'b0;
      release_done  <= 1'b0;
      release_fail  <= 1'b0;
      read_restart  <= 1'b1;
    end else begin
      at_release    <= !restart && (state == CAPTURED) && (count == release_target);
      read_prefetch <= !restart && (state_next == CAPTURED) && (count < release_target);
      release_done  <= release_decision;
      release_fail  <= at_release && !release_decision;
      read_restart  <= (state_next != CAPTURED) && (state_next != RUNNING);
    end
  end

  // read cadence after the release
  logic [5:0] cadence_count;
  logic [7:0] cadence_fraction;
  logic [8:0] fraction_sum;

  assign fraction_sum = {1'b0, cadence_fraction} + {1'b0, WORD_FRACTION};

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      tick             <= 1'b0;
      cadence_count    <= 6'd0;
      cadence_fraction <= 8'd0;
    end else if (release_done) begin
      tick             <= 1'b0;
      cadence_count    <= FIRST_INTERVAL_LOAD;
      cadence_fraction <= WORD_FRACTION;
    end else if ((state == RUNNING) && (cadence_count == 6'd0)) begin
      tick             <= 1'b1;
      cadence_count    <= WORD_CYCLES_LESS_ONE + 6'(fraction_sum[8]);
      cadence_fraction <= fraction_sum[7:0];
    end else begin
      tick <= 1'b0;
      if (state == RUNNING) begin
        cadence_count <= cadence_count - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_running <= 1'b0;
    end else begin
      link_running <= (state_next == RUNNING);
    end
  end

  // measured counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_at    <= 16'd0;
      first_data_at <= 16'd0;
    end else begin
      if (release_done) begin
        release_at <= count;
      end
      if (first_data_write) begin
        first_data_at <= count_next;
      end
    end
  end

  // status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_for_sysref <= 1'b0;
      release_error      <= 1'b0;
      cgs_lost           <= 1'b0;
      sysref_phase_error <= 1'b0;
      lane_reset         <= 1'b0;
      fill_error         <= 4'd0;
    end else begin
      waiting_for_sysref <= (state == ARMED) && all_ok;
      release_error      <= release_fail;
      cgs_lost           <= active && !all_ok;
      sysref_phase_error <= active && sysref_rise && !phase_near;
      lane_reset         <= !(&lane_rst_seen_n);
      for (int lane = 0; lane < 4; lane++) begin
        fill_error[lane] <= tick && ((buffer_fill[lane] < 6'(FILL_LOW)) || (buffer_fill[lane] > FILL_HIGH));
      end
    end
  end

endmodule
