module lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] lane_data,
  input  logic        sync_n,
  output logic        cgs,
  output logic        write_restart,
  output logic        write_valid,
  output logic [45:0] write_word
);

  localparam logic [7:0] CHARACTER_K = 8'hBC;
  localparam logic [7:0] CHARACTER_R = 8'h1C;
  localparam logic [7:0] CHARACTER_Q = 8'h9C;
  localparam logic [7:0] CHARACTER_A = 8'h7C;
  localparam logic [7:0] CHARACTER_F = 8'hFC;

  typedef enum logic [1:0] {
    SEARCH,
    SYNCHRONIZED,
    RUN
  } state_t;

  state_t state;

  // SYNC~ into the lane domain
  logic sync_n_lane;

  sync_bit #(.WIDTH(1)) u_sync_n (
    .clk      (clk),
    .async_in (sync_n),
    .sync_out (sync_n_lane)
  );

  // input register and 80-bit window
  logic [39:0] word_now;
  logic [39:0] word_before;
  logic [79:0] window;

  always_ff @(posedge clk) begin
    word_now    <= lane_data;
    word_before <= word_now;
  end

  assign window = {word_now, word_before};

  // comma search over one code group of phases, enough while every group is /K/
  logic [9:0] comma_phase;
  logic       comma_found;
  logic [3:0] comma_first;

  always_comb begin
    for (int phase = 0; phase < 10; phase++) begin
      comma_phase[phase] = (window[phase +: 7] == 7'b1111100) || (window[phase +: 7] == 7'b0000011);
    end
  end

  always_comb begin
    comma_first = 4'd0;
    for (int phase = 9; phase >= 0; phase--) begin
      if (comma_phase[phase]) begin
        comma_first = 4'(phase);
      end
    end
  end

  assign comma_found = |comma_phase;

  // code-group alignment, held once synchronized
  logic [3:0] alignment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alignment <= 4'd0;
    end else if ((state == SEARCH) && comma_found) begin
      alignment <= comma_first;
    end
  end

  // extraction
  logic [39:0] groups;

  assign groups = window[7'(alignment) +: 40];

  // decoding, four code groups with disparity carried in serial order
  logic [4:0]      disparity_link;
  logic [3:0][7:0] group_octet;
  logic [3:0]      group_control;
  logic [3:0]      group_code_error;
  logic [3:0]      group_disparity_error;
  logic            disparity;

  assign disparity_link[0] = disparity;

  for (genvar group = 0; group < 4; group++) begin : g_decoder
    decoder_8b10b u_decoder (
      .code_group      (groups[10*group +: 10]),
      .disparity_in    (disparity_link[group]),
      .octet           (group_octet[group]),
      .control         (group_control[group]),
      .disparity_out   (disparity_link[group+1]),
      .code_error      (group_code_error[group]),
      .disparity_error (group_disparity_error[group])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disparity <= 1'b0;
    end else begin
      disparity <= disparity_link[4];
    end
  end

  // decoded octets as {error, control, octet}
  logic [3:0][9:0] decoded;
  logic [3:0][9:0] decoded_before;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      decoded[group] <= {group_code_error[group] | group_disparity_error[group], group_control[group], group_octet[group]};
    end
    decoded_before <= decoded;
  end

  // word classification
  logic [3:0] is_k;
  logic [3:0] is_r;
  logic [3:0] has_error;
  logic       all_k;
  logic       any_error;
  logic       ilas_start;
  logic [1:0] ilas_position;

  for (genvar group = 0; group < 4; group++) begin : g_classify
    assign has_error[group] = decoded[group][9];
    assign is_k[group]      = !decoded[group][9] && decoded[group][8] && (decoded[group][7:0] == CHARACTER_K);
    assign is_r[group]      = !decoded[group][9] && decoded[group][8] && (decoded[group][7:0] == CHARACTER_R);
  end

  assign all_k     = &is_k;
  assign any_error = |has_error;

  // /R/ with only /K/ ahead of it in the word
  always_comb begin
    ilas_start    = 1'b0;
    ilas_position = 2'd0;
    if (is_r[0]) begin
      ilas_start = 1'b1;
    end else if (is_k[0] && is_r[1]) begin
      ilas_start    = 1'b1;
      ilas_position = 2'd1;
    end else if (is_k[0] && is_k[1] && is_r[2]) begin
      ilas_start    = 1'b1;
      ilas_position = 2'd2;
    end else if (is_k[0] && is_k[1] && is_k[2] && is_r[3]) begin
      ilas_start    = 1'b1;
      ilas_position = 2'd3;
    end
  end

  // code-group synchronization and ILAS start
  logic [2:0] bad_words;
  logic       word_bad;
  logic       sync_lost;
  state_t     state_next;
  logic [1:0] octet_shift;

  // while SYNC~ is low, words of an ILAS sent before a restart can still arrive, so only errors count
  assign word_bad  = ((state == SYNCHRONIZED) && sync_n_lane) ? !all_k : any_error;
  assign sync_lost = word_bad && (bad_words == 3'd3);

  always_comb begin
    state_next = state;
    case (state)
      SEARCH: begin
        if (all_k) begin
          state_next = SYNCHRONIZED;
        end
      end
      SYNCHRONIZED: begin
        if (ilas_start && sync_n_lane) begin
          state_next = RUN;
        end else if (sync_lost) begin
          state_next = SEARCH;
        end
      end
      default: begin
        if (!sync_n_lane || all_k || sync_lost) begin
          state_next = SEARCH;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= SEARCH;
      cgs       <= 1'b0;
      bad_words <= 3'd0;
    end else begin
      state <= state_next;
      cgs   <= (state_next != SEARCH);
      if ((state_next != state) || !word_bad || (state == SEARCH)) begin
        bad_words <= 3'd0;
      end else begin
        bad_words <= bad_words + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      octet_shift <= 2'd0;
    end else if ((state == SYNCHRONIZED) && ilas_start && sync_n_lane) begin
      octet_shift <= ilas_position;
    end
  end

  // octet alignment puts /R/ in octet 0
  logic [7:0][9:0] octet_window;
  logic [3:0][9:0] aligned;

  assign octet_window = {decoded, decoded_before};

  always_comb begin
    for (int octet = 0; octet < 4; octet++) begin
      aligned[octet] = octet_window[octet + 32'(octet_shift)];
    end
  end

  // position within the ILAS and the multiframe
  logic       first_pending;
  logic       in_ilas;
  logic [1:0] ilas_multiframe;
  logic [3:0] multiframe_word;
  logic       last_word;

  assign last_word = (multiframe_word == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n || (state != RUN)) begin
      first_pending   <= 1'b1;
      in_ilas         <= 1'b1;
      ilas_multiframe <= 2'd0;
      multiframe_word <= 4'd0;
    end else begin
      first_pending   <= 1'b0;
      multiframe_word <= multiframe_word + 4'd1;
      if (last_word) begin
        ilas_multiframe <= ilas_multiframe + 2'd1;
        if (ilas_multiframe == 2'd3) begin
          in_ilas <= 1'b0;
        end
      end
    end
  end

  // character replacement undone in data
  logic [3:0][7:0] octets;
  logic [3:0]      controls;
  logic            frame_0_replaced;
  logic            frame_1_replaced;
  logic [7:0]      previous_last;
  logic [7:0]      restored_1;
  logic [7:0]      restored_3;

  for (genvar octet = 0; octet < 4; octet++) begin : g_octet
    assign octets[octet]   = aligned[octet][7:0];
    assign controls[octet] = aligned[octet][8];
  end

  assign frame_0_replaced = !in_ilas && controls[1] && (octets[1] == CHARACTER_F);
  assign frame_1_replaced = !in_ilas && controls[3] && ((octets[3] == CHARACTER_F) || (octets[3] == CHARACTER_A));
  assign restored_1       = frame_0_replaced ? previous_last : octets[1];
  assign restored_3       = frame_1_replaced ? restored_1 : octets[3];

  always_ff @(posedge clk) begin
    previous_last <= restored_3;
  end

  // control character positions, /A/ only at the end of a multiframe
  logic [3:0] allowed;
  logic       align_missing;
  logic       position_error;

  always_comb begin
    if (in_ilas) begin
      allowed[0] = (multiframe_word == 4'd0) && (octets[0] == CHARACTER_R);
      allowed[1] = (multiframe_word == 4'd0) && (ilas_multiframe == 2'd1) && (octets[1] == CHARACTER_Q);
      allowed[2] = 1'b0;
      allowed[3] = last_word && (octets[3] == CHARACTER_A);
    end else begin
      allowed[0] = 1'b0;
      allowed[1] = frame_0_replaced;
      allowed[2] = 1'b0;
      allowed[3] = frame_1_replaced && (last_word == (octets[3] == CHARACTER_A));
    end
  end

  assign align_missing  = in_ilas && last_word && !controls[3];
  assign position_error = |(controls & ~allowed) || align_missing;

  // buffer word
  logic word_error;

  assign word_error = (|{aligned[3][9], aligned[2][9], aligned[1][9], aligned[0][9]}) || position_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (state == RUN);
    end
  end

  always_ff @(posedge clk) begin
    write_word[7:0]   <= octets[0];
    write_word[15:8]  <= restored_1;
    write_word[23:16] <= octets[2];
    write_word[31:24] <= restored_3;
    write_word[32]    <= controls[0];
    write_word[33]    <= controls[1] && !frame_0_replaced;
    write_word[34]    <= controls[2];
    write_word[35]    <= controls[3] && !frame_1_replaced;
    write_word[36]    <= (multiframe_word == 4'd0);
    write_word[37]    <= in_ilas;
    write_word[38]    <= first_pending;
    write_word[39]    <= word_error;
    write_word[45:40] <= 6'd0;
  end

  assign write_restart = (state != RUN);

endmodule
