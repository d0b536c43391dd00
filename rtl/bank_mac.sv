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
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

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

  // accumulate the four taps of a branch; the sums wrap modulo 2^35 like the carry-save pairs
  always_ff @(posedge clk) begin
    if (valid[5]) begin
      if (accumulate_count == 2'd0) begin
        sum_i <= partial_i_sum + partial_i_carry;
        sum_q <= partial_q_sum + partial_q_carry;
      end else begin
        sum_i <= sum_i + partial_i_sum + partial_i_carry;
        sum_q <= sum_q + partial_q_sum + partial_q_carry;
      end
    end
  end

  // round half up at bit 16, saturate to 16 bits
  logic signed [34:0] rounded_i;
  logic signed [34:0] rounded_q;
  logic [31:0]        branch_value;
  logic [31:0]        even_value;

  assign rounded_i = (sum_i + 35'sd32768) >>> 16;
  assign rounded_q = (sum_q + 35'sd32768) >>> 16;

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

  function automatic logic [15:0] saturate(input logic signed [34:0] value);
    if (value > 35'sd32767)
      return 16'h7fff;
    else if (value < -35'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // antenna and the stage counters serve the whole pipeline, so a pass starts only after the last token has left
  overlapping_pass : assert property (@(posedge clk) disable iff (!rst_n || !link_running)
    !(start && (active || (valid != '0))));

endmodule
