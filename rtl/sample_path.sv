module sample_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             active,
  input  logic             capture,
  input  logic             take,
  input  logic             cadence,
  input  logic [3:0][39:0] read_word,
  output logic             hist_wr_en,
  output logic [7:0]       hist_wr_addr,
  output logic [127:0]     hist_wr_data_0,
  output logic [127:0]     hist_wr_data_1,
  output logic             sample_tick,
  output logic             data_start,
  output logic             align_error,
  output logic [3:0]       code_error
);

  localparam int BIT_MULTIFRAME_START = 36;
  localparam int BIT_ILAS             = 37;
  localparam int BIT_FIRST            = 38;
  localparam int BIT_ERROR            = 39;
  localparam logic [6:0] ILAS_WORDS   = 7'd64;

  // marker bits of the word on the read port, held on every edge that may take it
  logic [3:0] held_first;
  logic [3:0] held_multiframe_start;
  logic [3:0] held_ilas;
  logic [3:0] held_error;
  logic       take_held;

  for (genvar lane = 0; lane < 4; lane++) begin : g_held
    always_ff @(posedge clk) begin
      if (capture) begin
        held_first[lane]            <= read_word[lane][BIT_FIRST];
        held_multiframe_start[lane] <= read_word[lane][BIT_MULTIFRAME_START];
        held_ilas[lane]             <= read_word[lane][BIT_ILAS];
        held_error[lane]            <= read_word[lane][BIT_ERROR];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_held <= 1'b0;
    end else begin
      take_held <= take && active;
    end
  end

  // word position since the release
  logic [6:0] ilas_count;
  logic [3:0] multiframe_word;
  logic [8:0] data_index;
  logic       data_started;
  logic       data_phase;

  assign data_phase = (ilas_count == ILAS_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      ilas_count      <= 7'd0;
      multiframe_word <= 4'd0;
      data_index      <= 9'd0;
      data_started    <= 1'b0;
    end else if (take_held) begin
      multiframe_word <= multiframe_word + 4'd1;
      if (data_phase) begin
        data_index   <= data_index + 9'd1;
        data_started <= 1'b1;
      end else begin
        ilas_count <= ilas_count + 7'd1;
      end
    end
  end

  // marker check against the word position
  logic [3:0] marker_wrong;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      marker_wrong[lane] = (held_first[lane] != (ilas_count == 7'd0))
                        || (held_multiframe_start[lane] != (multiframe_word == 4'd0))
                        || (held_ilas[lane] != !data_phase);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_error <= 1'b0;
      code_error  <= 4'd0;
    end else begin
      align_error <= take_held && (|marker_wrong);
      code_error  <= take_held ? held_error : 4'd0;
    end
  end

  // history clearing during the ILAS
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      clearing      <= 1'b0;
      clear_address <= 8'd0;
    end else if (take_held && (ilas_count == 7'd0)) begin
      clearing      <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // sample pairs, octet 0 is the high octet of the even sample
  logic [63:0] pair_0;
  logic [63:0] pair_1;
  logic [63:0] held_pair_0;
  logic [63:0] held_pair_1;

  assign pair_0 = {read_word[0][23:16], read_word[0][31:24], read_word[1][23:16], read_word[1][31:24],
                   read_word[0][7:0],   read_word[0][15:8],  read_word[1][7:0],   read_word[1][15:8]};
  assign pair_1 = {read_word[2][23:16], read_word[2][31:24], read_word[3][23:16], read_word[3][31:24],
                   read_word[2][7:0],   read_word[2][15:8],  read_word[3][7:0],   read_word[3][15:8]};

  // history writes; data words are only read by the cadence, never by the release decision
  logic write_data_word;

  assign write_data_word = cadence && active && data_phase;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      hist_wr_en  <= 1'b0;
      sample_tick <= 1'b0;
      data_start  <= 1'b0;
    end else begin
      hist_wr_en  <= write_data_word || clearing;
      sample_tick <= write_data_word;
      data_start  <= write_data_word && !data_started;
    end
  end

  always_ff @(posedge clk) begin
    if (write_data_word) begin
      hist_wr_addr <= data_index[8:1];
      if (data_index[0]) begin
        hist_wr_data_0 <= {pair_0, held_pair_0};
        hist_wr_data_1 <= {pair_1, held_pair_1};
      end else begin
        hist_wr_data_0 <= {64'd0, pair_0};
        hist_wr_data_1 <= {64'd0, pair_1};
        held_pair_0    <= pair_0;
        held_pair_1    <= pair_1;
      end
    end else if (clearing) begin
      hist_wr_addr   <= clear_address;
      hist_wr_data_0 <= 128'd0;
      hist_wr_data_1 <= 128'd0;
    end
  end

  // every data word is presented to the history one edge after its read
  assert property (@(posedge clk) disable iff (!rst_n || !active) sample_tick == $past(take && data_phase));

  // the clearing ends long before data word 0, so the two never meet
  assert property (@(posedge clk) disable iff (!rst_n) !(clearing && write_data_word));

endmodule
