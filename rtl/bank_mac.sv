module bank_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               link_running,
  input  logic               start,
  input  logic               start_antenna,
  input  logic [7:0]         start_base,
  input  logic               hist_wr_en,
  output logic [1:0]         hist_rd_en,
  output logic [7:0]         hist_rd_addr,
  input  logic [127:0]       hist_rd_data_0,
  input  logic [127:0]       hist_rd_data_1,
  output logic               coef_rd_en,
  output logic [8:0]         coef_rd_index,
  input  logic signed [16:0] coefficient,
  output logic [1:0]         bank_wr_en,
  output logic [6:0]         bank_wr_addr,
  output logic [63:0]        bank_wr_data,
  output logic               done,
  output logic               done_antenna
);

  // tap counter, branch q = tap[9:2] oldest first, tap t = tap[1:0]
  logic       active;
  logic       antenna;
  logic [7:0] base;
  logic [9:0] tap;
  logic       issue;
  logic [7:0] branch;
  logic [1:0] tap_number;

  assign issue      = active && !hist_wr_en;
  assign branch     = tap[9:2];
  assign tap_number = tap[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      active <= 1'b0;
      tap    <= '0;
    end else if (start) begin
      active <= 1'b1;
      tap    <= '0;
    end else if (issue) begin
      tap <= tap + 10'd1;
      if (tap == 10'd1023)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      antenna <= start_antenna;
      base    <= start_base;
    end
  end

  // history word base + 64t + q/4 holds sample N - 1023 + q + 256t at position q mod 4
  assign hist_rd_en    = {issue && antenna, issue && !antenna};
  assign hist_rd_addr  = base + {tap_number, branch[7:2]};

  // tap q + 256t is coefficient q, 256 + q, 511 - q or 255 - q
  assign coef_rd_en    = issue;
  assign coef_rd_index = {tap_number[0] ^ tap_number[1], tap_number[1] ? ~branch : branch};

  // token pipeline: 1 history read, 2 sample select, 3 coefficient read, 4 operands,
  // 5 carry-save products, 6 accumulated branch, 7 rounded branch
  // tokens leave in issue order, so counters at each stage recover q and t
  logic [7:1] valid;
  logic [3:0] select_count;
  logic [1:0] accumulate_count;
  logic [7:0] output_branch;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running)
      valid <= '0;
    else
      valid <= {valid[6], valid[5] && (accumulate_count == 2'd3), valid[4:1], issue};
  end

  always_ff @(posedge clk) begin
    if (start) begin
      select_count     <= '0;
      accumulate_count <= '0;
      output_branch    <= '0;
    end else begin
      if (valid[1])
        select_count <= select_count + 4'd1;
      if (valid[5])
        accumulate_count <= accumulate_count + 2'd1;
      if (valid[7])
        output_branch <= output_branch + 8'd1;
    end
  end

  // sample select
  logic [127:0] history_word;
  logic [31:0]  sample_2;
  logic [31:0]  sample_3;
  logic [31:0]  sample_4;
  logic signed [16:0] coefficient_4;

  assign history_word = antenna ? hist_rd_data_1 : hist_rd_data_0;

  always_ff @(posedge clk) begin
    sample_2      <= history_word[32 * select_count[3:2] +: 32];
    sample_3      <= sample_2;
    sample_4      <= sample_3;
    coefficient_4 <= coefficient;
  end

  // 17x16 products in carry-save form
  logic [34:0]        product_i_sum;
  logic [34:0]        product_i_carry;
  logic [34:0]        product_q_sum;
  logic [34:0]        product_q_carry;
  logic [34:0]        partial_i_sum;
  logic [34:0]        partial_i_carry;
  logic [34:0]        partial_q_sum;
  logic [34:0]        partial_q_carry;

  bank_multiplier #(.WIDTH(35), .B_SIGNED(1'b1)) u_multiplier_i (
    .a     (coefficient_4),
    .b     (sample_4[31:16]),
    .sum   (product_i_sum),
    .carry (product_i_carry)
  );

  bank_multiplier #(.WIDTH(35), .B_SIGNED(1'b1)) u_multiplier_q (
    .a     (coefficient_4),
    .b     (sample_4[15:0]),
    .sum   (product_q_sum),
    .carry (product_q_carry)
  );

  always_ff @(posedge clk) begin
    partial_i_sum   <= product_i_sum;
    partial_i_carry <= product_i_carry;
    partial_q_sum   <= product_q_sum;
    partial_q_carry <= product_q_carry;
  end

  // accumulate the four taps of a branch, starting from the rounding constant 2^15; the sum is
  // kept in four blocks of 9, 9, 9 and 8 bits (modulo 2^35 like the carry-save pairs), and each
  // block's two carries out wait in registers for the next tap or the rounding stage, so no
  // carry runs further than 9 bits in a cycle
  localparam int Blocks = 4;
  localparam int BlockWidth [Blocks] = '{9, 9, 9, 8};
  localparam int BlockLow [Blocks] = '{0, 9, 18, 27};

  logic              first_tap;
  logic [8:0]        block_i [Blocks];
  logic [8:0]        block_q [Blocks];
  logic [Blocks-1:1] row_carry_i;
  logic [Blocks-1:1] row_carry_q;
  logic [Blocks-1:1] adder_carry_i;
  logic [Blocks-1:1] adder_carry_q;
  logic [10:0]       next_i [Blocks];
  logic [10:0]       next_q [Blocks];

  assign first_tap = accumulate_count == 2'd0;

  always_comb begin
    for (int block = 0; block < Blocks; block++) begin
      next_i[block] = accumulate_block(first_tap, (block == 1) ? 9'd64 : 9'd0, block_i[block],
                                       9'(partial_i_sum >> BlockLow[block]), 9'(partial_i_carry >> BlockLow[block]),
                                       (block == 0) ? 1'b0 : row_carry_i[block], (block == 0) ? 1'b0 : adder_carry_i[block],
                                       BlockWidth[block]);
      next_q[block] = accumulate_block(first_tap, (block == 1) ? 9'd64 : 9'd0, block_q[block],
                                       9'(partial_q_sum >> BlockLow[block]), 9'(partial_q_carry >> BlockLow[block]),
                                       (block == 0) ? 1'b0 : row_carry_q[block], (block == 0) ? 1'b0 : adder_carry_q[block],
                                       BlockWidth[block]);
    end
  end

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      for (int block = 0; block < Blocks; block++) begin
        block_i[block] <= next_i[block][8:0];
        block_q[block] <= next_q[block][8:0];
      end
      for (int block = 1; block < Blocks; block++) begin
        row_carry_i[block]   <= next_i[block - 1][9];
        row_carry_q[block]   <= next_q[block - 1][9];
        adder_carry_i[block] <= next_i[block - 1][10];
        adder_carry_q[block] <= next_q[block - 1][10];
      end
    end
  end

  // the two waiting carries of each block go in, bits 34 to 16 of the sum are the rounded branch
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;
  logic [31:0]        branch_value;
  logic [31:0]        even_value;

  assign rounded_i = resolve(block_i, row_carry_i, adder_carry_i);
  assign rounded_q = resolve(block_q, row_carry_q, adder_carry_q);

  always_ff @(posedge clk) begin
    if (valid[6])
      branch_value <= {saturate(rounded_i), saturate(rounded_q)};
  end

  // pairs of branches fill one bank word, the even branch in the low half
  always_ff @(posedge clk) begin
    if (valid[7] && !output_branch[0])
      even_value <= branch_value;
  end

  assign bank_wr_en   = {valid[7] && output_branch[0] && antenna, valid[7] && output_branch[0] && !antenna};
  assign bank_wr_addr = output_branch[7:1];
  assign bank_wr_data = {branch_value, even_value};

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      done <= 1'b0;
    end else begin
      done <= valid[7] && (output_branch == 8'd255);
    end
  end

  assign done_antenna = antenna;

  // one block: a full adder row takes the held block, the tap's pair and the carry kept from the
  // adder row below, and the block adder takes the carry kept from the block adder below;
  // returns {carry out of the block adder, carry out of the adder row, block value}
  function automatic logic [10:0] accumulate_block(input logic first, input logic [8:0] start_value,
                                                   input logic [8:0] held, input logic [8:0] tap_sum,
                                                   input logic [8:0] tap_carry, input logic row_in,
                                                   input logic adder_in, input int width);
    logic [8:0] mask;
    logic [8:0] base;
    logic [8:0] row_sum;
    logic [8:0] carries;
    logic [9:0] shifted_carry;
    logic [9:0] total;
    mask          = 9'((10'd1 << width) - 10'd1);
    base          = first ? start_value : held;
    row_sum       = (base ^ tap_sum ^ tap_carry) & mask;
    carries       = ((base & tap_sum) | (base & tap_carry) | (tap_sum & tap_carry)) & mask;
    shifted_carry = {carries, row_in && !first} & {1'b0, mask};
    total         = {1'b0, row_sum} + shifted_carry + 10'(adder_in && !first);
    return {total[width], carries[width - 1], total[8:0] & mask};
  endfunction

  // blocks 1 to 3 hold bits 34 to 9; bits 15 to 9 only feed the carry into bit 16
  function automatic logic [18:0] resolve(input logic [8:0] block [Blocks], input logic [Blocks-1:1] row_carry,
                                          input logic [Blocks-1:1] adder_carry);
    logic [9:0] bits_17_9;
    logic [9:0] bits_26_18;
    logic [7:0] bits_34_27;
    bits_17_9  = {1'b0, block[1]} + 10'(row_carry[1]) + 10'(adder_carry[1]);
    bits_26_18 = {1'b0, block[2]} + 10'(row_carry[2]) + 10'(adder_carry[2]) + 10'(bits_17_9[9]);
    bits_34_27 = block[3][7:0] + 8'(row_carry[3]) + 8'(adder_carry[3]) + 8'(bits_26_18[9]);
    return {bits_34_27, bits_26_18[8:0], bits_17_9[8:7]};
  endfunction

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'h7fff;
    else if (value < -19'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // antenna and the stage counters serve the whole pipeline, so a pass starts only after the last token has left
  overlapping_pass : assert property (@(posedge clk) disable iff (!rst_n || !link_running)
    !(start && (active || (valid != '0))));

endmodule
