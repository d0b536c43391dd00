module farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               prepare,
  input  logic               start,
  input  logic signed [15:0] history_real [3],
  input  logic signed [15:0] history_imag [3],
  input  logic signed [15:0] newest_real,
  input  logic signed [15:0] newest_imag,
  input  logic signed [15:0] held_real,
  input  logic signed [15:0] held_imag,
  input  logic        [14:0] mu_first,
  input  logic        [14:0] mu_second,
  output logic signed [16:0] out_value
);

  // Four chains (first real, first imaginary, second real, second imaginary) share one
  // multiplier. Each Horner step takes four cycles around the ring, so the chains enter on
  // the four cycles after start and their results follow 13 to 16 cycles after it.
  // a, b and c of both parts (history) are valid from the cycle before start to start.
  // d of the real part (newest_real) is valid at start, d of the imaginary part a cycle
  // later, and b (held) until 11 cycles after start.

  // chain entry and ring tags
  logic [10:0] sequence_step;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      sequence_step <= '0;
    else
      sequence_step <= {sequence_step[9:0], start};
  end

  // cubic Lagrange sums, scaled by six. One adder set forms the parts without d, of the
  // real part before start and of the imaginary part at start, and a second one adds d on
  // the cycle after each. 6b + 4 follows just before its first use.
  logic signed [19:0] a;
  logic signed [19:0] b;
  logic signed [19:0] c;
  logic signed [19:0] d;
  logic signed [19:0] w3_part;
  logic signed [19:0] w2_part;
  logic signed [19:0] w1_part;
  logic signed [19:0] w3_held;
  logic signed [19:0] w1_held;
  logic signed [19:0] w3_whole;
  logic signed [19:0] w1_whole;
  logic signed [19:0] w3_real;
  logic signed [19:0] w2_real;
  logic signed [19:0] w1_real;
  logic signed [19:0] w0_real;
  logic signed [19:0] w3_imag;
  logic signed [19:0] w2_imag;
  logic signed [19:0] w1_imag;
  logic signed [19:0] w0_imag;
  logic        [14:0] mu [2];
  logic               real_clk;
  logic               real_part_clk;
  logic               imag_clk;
  logic               imag_part_clk;
  logic               w0_clk;

  clock_gate u_real_gate (
    .clk         (clk),
    .enable      (prepare || start),
    .test_enable (scan_en),
    .gated_clk   (real_clk)
  );

  clock_gate u_real_part_gate (
    .clk         (clk),
    .enable      (prepare),
    .test_enable (scan_en),
    .gated_clk   (real_part_clk)
  );

  clock_gate u_imag_gate (
    .clk         (clk),
    .enable      (start || sequence_step[0]),
    .test_enable (scan_en),
    .gated_clk   (imag_clk)
  );

  clock_gate u_imag_part_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (imag_part_clk)
  );

  clock_gate u_w0_gate (
    .clk         (clk),
    .enable      (sequence_step[10]),
    .test_enable (scan_en),
    .gated_clk   (w0_clk)
  );

  assign a = start ? 20'(history_imag[0]) : 20'(history_real[0]);
  assign b = start ? 20'(history_imag[1]) : 20'(history_real[1]);
  assign c = start ? 20'(history_imag[2]) : 20'(history_real[2]);

  assign w3_part = 3 * (b - c) - a;
  assign w2_part = 3 * (a + c) - 6 * b;
  assign w1_part = 6 * c - 2 * a - 3 * b;

  assign d = sequence_step[0] ? 20'(newest_imag) : 20'(newest_real);
  assign w3_held = sequence_step[0] ? w3_imag : w3_real;
  assign w1_held = sequence_step[0] ? w1_imag : w1_real;
  assign w3_whole = w3_held + d;
  assign w1_whole = w1_held - d;

  always_ff @(posedge real_clk) begin
    w3_real <= prepare ? w3_part : w3_whole;
    w1_real <= prepare ? w1_part : w1_whole;
  end

  always_ff @(posedge real_part_clk) begin
    w2_real <= w2_part;
    mu[0] <= mu_first;
    mu[1] <= mu_second;
  end

  always_ff @(posedge imag_clk) begin
    w3_imag <= start ? w3_part : w3_whole;
    w1_imag <= start ? w1_part : w1_whole;
  end

  always_ff @(posedge imag_part_clk) begin
    w2_imag <= w2_part;
  end

  // the output rounding constant rides on w0, which only the last Horner step adds
  always_ff @(posedge w0_clk) begin
    w0_real <= 6 * 20'(held_real) + 20'sd4;
    w0_imag <= 6 * 20'(held_imag) + 20'sd4;
  end

  // ring entry: the operand register loads w3 of chain n on the n-th cycle from start,
  // the first two straight from the d adder
  logic               entering;
  logic signed [21:0] entry_value;
  logic [1:0]         entry_chain;
  logic signed [21:0] ring_sum;
  logic [1:0]         ring_chain;
  logic [1:0]         ring_round;
  logic [1:0]         next_chain;

  logic signed [21:0] operand;
  logic        [14:0] operand_mu;
  logic [1:0]         operand_chain;
  logic [1:0]         operand_round;

  assign entering = start || |sequence_step[2:0];
  assign entry_value = start || sequence_step[0] ? 22'(w3_whole) : sequence_step[1] ? 22'(w3_real) : 22'(w3_imag);
  assign entry_chain = {sequence_step[1] || sequence_step[2], sequence_step[0] || sequence_step[2]};
  assign next_chain = entering ? entry_chain : ring_chain;

  always_ff @(posedge clk) begin
    operand <= entering ? entry_value : ring_sum;
    operand_mu <= mu[next_chain[1]];
    operand_chain <= next_chain;
    operand_round <= entering ? 2'd0 : ring_round + 2'd1;
  end

  // multiply stage 1: four partial products of mu
  logic signed [26:0] product_part [4];
  logic [1:0]         stage1_chain;
  logic [1:0]         stage1_round;

  always_ff @(posedge clk) begin
    product_part[0] <= operand * $signed({1'b0, operand_mu[3:0]});
    product_part[1] <= operand * $signed({1'b0, operand_mu[7:4]});
    product_part[2] <= operand * $signed({1'b0, operand_mu[11:8]});
    product_part[3] <= operand * $signed({1'b0, operand_mu[14:12]});
    stage1_chain <= operand_chain;
    stage1_round <= operand_round;
  end

  // multiply stage 2: pairs
  logic signed [30:0] product_low;
  logic signed [30:0] product_high;
  logic [1:0]         stage2_chain;
  logic [1:0]         stage2_round;

  always_ff @(posedge clk) begin
    product_low <= 31'(product_part[0]) + (31'(product_part[1]) <<< 4);
    product_high <= 31'(product_part[2]) + (31'(product_part[3]) <<< 4);
    stage2_chain <= stage1_chain;
    stage2_round <= stage1_round;
  end

  // multiply stage 3: full product with the Horner rounding constant
  logic signed [36:0] product;

  always_ff @(posedge clk) begin
    product <= 37'(product_low) + (37'(product_high) <<< 8) + 37'sd16384;
    ring_chain <= stage2_chain;
    ring_round <= stage2_round;
  end

  // Horner add
  logic signed [19:0] addend;

  always_comb begin
    case ({ring_chain[0], ring_round})
      3'b000:  addend = w2_real;
      3'b001:  addend = w1_real;
      3'b100:  addend = w2_imag;
      3'b101:  addend = w1_imag;
      default: addend = ring_chain[0] ? w0_imag : w0_real;
    endcase
  end

  assign ring_sum = 22'(addend) + 22'(product >>> 15);

  // the last Horner step of a chain gives the output, and the operand register is
  // usually taken by the next step's entry in the same cycle
  always_ff @(posedge clk) begin
    out_value <= 17'(ring_sum >>> 3);
  end

endmodule
