module farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               start,
  input  logic signed [15:0] history_real [3],
  input  logic signed [15:0] newest_real,
  input  logic signed [15:0] oldest_imag,
  input  logic signed [15:0] shifted_real [3],
  input  logic signed [15:0] shifted_imag [3],
  input  logic        [14:0] mu_first,
  input  logic        [14:0] mu_second,
  output logic signed [16:0] out_value
);

  // Four chains (first real, first imaginary, second real, second imaginary) share one
  // multiplier. Each Horner step takes four cycles around the ring, so the chains enter on
  // the four cycles after start and their results follow 14 to 17 cycles after it.
  // The samples a, b, c and d of the real part are valid at start. From the cycle after
  // start, shifted_real and shifted_imag hold b, c and d of both parts, and a is gone.

  // chain entry and ring tags
  logic [10:0] sequence_step;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      sequence_step <= '0;
    else
      sequence_step <= {sequence_step[9:0], start};
  end

  // cubic Lagrange sums, scaled by six: one adder set takes the real part at start and the
  // imaginary part a cycle later, and 6b follows just before its first use
  logic signed [19:0] w3_sum;
  logic signed [19:0] w2_sum;
  logic signed [19:0] w1_sum;
  logic signed [19:0] w3_real;
  logic signed [19:0] w2_real;
  logic signed [19:0] w1_real;
  logic signed [19:0] w0_real;
  logic signed [19:0] w3_imag;
  logic signed [19:0] w2_imag;
  logic signed [19:0] w1_imag;
  logic signed [19:0] w0_imag;
  logic signed [15:0] oldest_imag_held;
  logic        [14:0] mu [2];
  logic signed [19:0] a;
  logic signed [19:0] b;
  logic signed [19:0] c;
  logic signed [19:0] d;
  logic               start_clk;
  logic               imag_clk;
  logic               w0_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  clock_gate u_imag_gate (
    .clk         (clk),
    .enable      (sequence_step[0]),
    .test_enable (scan_en),
    .gated_clk   (imag_clk)
  );

  clock_gate u_w0_gate (
    .clk         (clk),
    .enable      (sequence_step[10]),
    .test_enable (scan_en),
    .gated_clk   (w0_clk)
  );

  assign a = sequence_step[0] ? 20'(oldest_imag_held) : 20'(history_real[0]);
  assign b = sequence_step[0] ? 20'(shifted_imag[0]) : 20'(history_real[1]);
  assign c = sequence_step[0] ? 20'(shifted_imag[1]) : 20'(history_real[2]);
  assign d = sequence_step[0] ? 20'(shifted_imag[2]) : 20'(newest_real);

  assign w3_sum = d - a + 3 * (b - c);
  assign w2_sum = 3 * (a + c) - 6 * b;
  assign w1_sum = 6 * c - 2 * a - 3 * b - d;

  always_ff @(posedge start_clk) begin
    w3_real <= w3_sum;
    w2_real <= w2_sum;
    w1_real <= w1_sum;
    oldest_imag_held <= oldest_imag;
    mu[0] <= mu_first;
    mu[1] <= mu_second;
  end

  always_ff @(posedge imag_clk) begin
    w3_imag <= w3_sum;
    w2_imag <= w2_sum;
    w1_imag <= w1_sum;
  end

  always_ff @(posedge w0_clk) begin
    w0_real <= 6 * 20'(shifted_real[0]);
    w0_imag <= 6 * 20'(shifted_imag[0]);
  end

  logic               enter;
  logic [1:0]         enter_chain;
  logic signed [21:0] operand;
  logic        [14:0] operand_mu;
  logic [1:0]         operand_chain;
  logic [1:0]         operand_round;

  logic signed [21:0] ring_value;
  logic [1:0]         ring_chain;
  logic [1:0]         ring_round;

  assign enter = |sequence_step[3:0];
  assign enter_chain = sequence_step[1] ? 2'd1 : sequence_step[2] ? 2'd2 : sequence_step[3] ? 2'd3 : 2'd0;
  assign operand = !enter ? ring_value : enter_chain[0] ? 22'(w3_imag) : 22'(w3_real);
  assign operand_chain = enter ? enter_chain : ring_chain;
  assign operand_round = enter ? 2'd0 : ring_round;
  assign operand_mu = mu[operand_chain[1]];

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

  // multiply stage 3: full product
  logic signed [36:0] product;
  logic [1:0]         stage3_chain;
  logic [1:0]         stage3_round;

  always_ff @(posedge clk) begin
    product <= 37'(product_low) + (37'(product_high) <<< 8);
    stage3_chain <= stage2_chain;
    stage3_round <= stage2_round;
  end

  // Horner add
  logic signed [19:0] addend;
  logic signed [21:0] scaled;

  always_comb begin
    case ({stage3_chain[0], stage3_round})
      3'b000:  addend = w2_real;
      3'b001:  addend = w1_real;
      3'b100:  addend = w2_imag;
      3'b101:  addend = w1_imag;
      default: addend = stage3_chain[0] ? w0_imag : w0_real;
    endcase
  end

  assign scaled = 22'((product + 37'sd16384) >>> 15);

  always_ff @(posedge clk) begin
    ring_value <= 22'(addend) + scaled;
    ring_chain <= stage3_chain;
    ring_round <= stage3_round + 2'd1;
  end

  always_ff @(posedge clk) begin
    out_value <= 17'((ring_value + 22'sd4) >>> 3);
  end

endmodule
