module fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_running,
  input  logic        start,
  input  logic        start_antenna,
  output logic [1:0]  rd_en,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data_0,
  input  logic [63:0] rd_data_1,
  output logic [1:0]  wr_en,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        done,
  output logic        done_antenna
);

  // value n of the transform sits at word n / 2, half n mod 2, in every stage; stages 0 to 6 pair
  // word A with word B = A + 2^(6 - s), run the butterfly on the low halves and then on the high
  // halves, and write A with both tops and B with both bottoms; stage 7 pairs the halves of a word

  // sequencer
  logic       active;
  logic       antenna;
  logic [2:0] stage;
  logic [6:0] step;
  logic [6:0] read_address;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      active <= 1'b0;
      stage  <= '0;
      step   <= '0;
    end else if (start) begin
      active <= 1'b1;
      stage  <= '0;
      step   <= '0;
    end else if (active) begin
      step <= step + 7'd1;
      if (step == 7'd127) begin
        stage <= stage + 3'd1;
        if (stage == 3'd7)
          active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      antenna <= start_antenna;
  end

  // step = {pair, B}; the B bit goes in at word bit 6 - s
  always_comb begin
    case (stage)
      3'd0:    read_address = {step[0], step[6:1]};
      3'd1:    read_address = {step[6], step[0], step[5:1]};
      3'd2:    read_address = {step[6:5], step[0], step[4:1]};
      3'd3:    read_address = {step[6:4], step[0], step[3:1]};
      3'd4:    read_address = {step[6:3], step[0], step[2:1]};
      3'd5:    read_address = {step[6:2], step[0], step[1]};
      default: read_address = step;
    endcase
  end

  assign rd_en   = {active && antenna, active && !antenna};
  assign rd_addr = read_address;

  // read tokens
  localparam logic [1:0] KindA      = 2'd0;
  localparam logic [1:0] KindB      = 2'd1;
  localparam logic [1:0] KindSingle = 2'd2;

  logic       read_valid_1;
  logic [1:0] read_kind_1;
  logic [6:0] read_address_1;
  logic [2:0] read_stage_1;
  logic       read_last_1;
  logic       read_valid_2;
  logic [1:0] read_kind_2;
  logic [6:0] read_address_2;
  logic [2:0] read_stage_2;
  logic       read_last_2;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= active;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_kind_1    <= (stage == 3'd7) ? KindSingle : (step[0] ? KindB : KindA);
    read_address_1 <= read_address;
    read_stage_1   <= stage;
    read_last_1    <= (stage == 3'd7) && (step == 7'd127);
    read_kind_2    <= read_kind_1;
    read_address_2 <= read_address_1;
    read_stage_2   <= read_stage_1;
    read_last_2    <= read_last_1;
  end

  // read words: the A word waits for B, and A's high half waits one more cycle
  logic [63:0] read_data;
  logic [63:0] word_1;
  logic [31:0] high_a;

  assign read_data = antenna ? rd_data_1 : rd_data_0;

  always_ff @(posedge clk) begin
    if (read_valid_1) begin
      word_1 <= read_data;
      high_a <= word_1[63:32];
    end
  end

  // butterfly operands; a word read in cycle x enters the butterfly at edge x + 3
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_high;
  logic [6:0]  exponent;
  logic [7:0]  value_index;

  always_comb begin
    case (read_kind_2)
      KindA: begin
        operand_a    = word_1[31:0];
        operand_b    = read_data[31:0];
        operand_high = 1'b0;
      end
      KindB: begin
        operand_a    = high_a;
        operand_b    = word_1[63:32];
        operand_high = 1'b1;
      end
      default: begin
        operand_a    = word_1[31:0];
        operand_b    = word_1[63:32];
        operand_high = 1'b0;
      end
    endcase
  end

  // twiddle exponent (n << s) mod 128 of the butterfly's upper value n
  assign value_index = {read_address_2, operand_high};
  assign exponent    = 7'(value_index << read_stage_2);

  logic [31:0] top;
  logic [31:0] bottom;

  fft_butterfly u_butterfly (
    .clk      (clk),
    .a        (operand_a),
    .b        (operand_b),
    .exponent (exponent),
    .top      (top),
    .bottom   (bottom)
  );

  // butterfly tokens, five stages to match the butterfly
  logic [5:1] token_valid;
  logic [1:0] token_kind    [5:1];
  logic [6:0] token_address [5:1];
  logic [5:1] token_last;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running)
      token_valid <= '0;
    else
      token_valid <= {token_valid[4:1], read_valid_2};
  end

  always_ff @(posedge clk) begin
    token_kind[1]    <= read_kind_2;
    token_address[1] <= read_address_2;
    token_last[1]    <= read_last_2;
    for (int index = 2; index <= 5; index++) begin
      token_kind[index]    <= token_kind[index - 1];
      token_address[index] <= token_address[index - 1];
      token_last[index]    <= token_last[index - 1];
    end
  end

  // write-back: A with both tops as the high half finishes, then B or a stage 7 word a cycle later
  logic [31:0] low_top;
  logic [31:0] low_bottom;
  logic [6:0]  low_address;
  logic        pending_valid;
  logic        pending_last;
  logic [6:0]  pending_address;
  logic [63:0] pending_data;
  logic        write_a;

  assign write_a = token_valid[5] && (token_kind[5] == KindB);

  always_ff @(posedge clk) begin
    if (token_valid[5] && (token_kind[5] == KindA)) begin
      low_top     <= top;
      low_bottom  <= bottom;
      low_address <= token_address[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      pending_valid <= 1'b0;
      pending_last  <= 1'b0;
    end else begin
      pending_valid <= token_valid[5] && (token_kind[5] != KindA);
      pending_last  <= token_valid[5] && token_last[5];
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[5] && (token_kind[5] != KindA)) begin
      pending_address <= token_address[5];
      pending_data    <= (token_kind[5] == KindB) ? {bottom, low_bottom} : {bottom, top};
    end
  end

  assign wr_en   = {(write_a || pending_valid) && antenna, (write_a || pending_valid) && !antenna};
  assign wr_addr = write_a ? low_address : pending_address;
  assign wr_data = write_a ? {top, low_top} : pending_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running)
      done <= 1'b0;
    else
      done <= pending_valid && pending_last;
  end

  assign done_antenna = antenna;

  one_write_port : assert property (@(posedge clk) disable iff (!rst_n || !link_running)
    !(write_a && pending_valid));

  // antenna serves the whole pipeline, so a transform starts only after the last write
  overlapping_transform : assert property (@(posedge clk) disable iff (!rst_n || !link_running)
    !(start && (active || read_valid_1 || read_valid_2 || (token_valid != '0) || pending_valid)));

endmodule
