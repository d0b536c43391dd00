module fft_butterfly (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [6:0]  exponent,
  output logic [31:0] top,
  output logic [31:0] bottom
);

  // operands {I, Q}; stage 0 registers a, b and the exponent
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic [6:0]         exponent_0;

  always_ff @(posedge clk) begin
    a_i        <= a[31:16];
    a_q        <= a[15:0];
    b_i        <= b[31:16];
    b_q        <= b[15:0];
    exponent_0 <= exponent;
  end

  // stage 1: halved sum, difference turned by -j for exponents 64 to 127, twiddle look-up
  logic signed [15:0] half_sum_i;
  logic signed [15:0] half_sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [16:0] difference_negative_i;
  logic [31:0]        top_1;
  logic signed [16:0] turned_r;
  logic signed [16:0] turned_i;
  logic [15:0]        cosine;
  logic [15:0]        sine;
  logic [15:0]        cosine_1;
  logic [15:0]        sine_1;

  assign half_sum_i            = 16'((17'(a_i) + 17'(b_i) + 17'sd1) >>> 1);
  assign half_sum_q            = 16'((17'(a_q) + 17'(b_q) + 17'sd1) >>> 1);
  assign difference_i          = 17'(a_i) - 17'(b_i);
  assign difference_q          = 17'(a_q) - 17'(b_q);
  assign difference_negative_i = 17'(b_i) - 17'(a_i);

  twiddle_rom u_twiddle (
    .exponent (exponent_0[5:0]),
    .cosine   (cosine),
    .sine     (sine)
  );

  always_ff @(posedge clk) begin
    top_1    <= {half_sum_i, half_sum_q};
    turned_r <= exponent_0[6] ? difference_q : difference_i;
    turned_i <= exponent_0[6] ? difference_negative_i : difference_q;
    cosine_1 <= cosine;
    sine_1   <= sine;
  end

  // stage 2: the four products in carry-save form
  logic [31:0] top_2;
  logic [35:0] r_cosine_sum;
  logic [35:0] r_cosine_carry;
  logic [35:0] r_sine_sum;
  logic [35:0] r_sine_carry;
  logic [35:0] i_cosine_sum;
  logic [35:0] i_cosine_carry;
  logic [35:0] i_sine_sum;
  logic [35:0] i_sine_carry;
  logic [35:0] product_sum [4];
  logic [35:0] product_carry [4];

  bank_multiplier #(.WIDTH(36)) u_r_cosine (
    .a     (turned_r),
    .b     (cosine_1),
    .sum   (product_sum[0]),
    .carry (product_carry[0])
  );

  bank_multiplier #(.WIDTH(36)) u_r_sine (
    .a     (turned_r),
    .b     (sine_1),
    .sum   (product_sum[1]),
    .carry (product_carry[1])
  );

  bank_multiplier #(.WIDTH(36)) u_i_cosine (
    .a     (turned_i),
    .b     (cosine_1),
    .sum   (product_sum[2]),
    .carry (product_carry[2])
  );

  bank_multiplier #(.WIDTH(36)) u_i_sine (
    .a     (turned_i),
    .b     (sine_1),
    .sum   (product_sum[3]),
    .carry (product_carry[3])
  );

  always_ff @(posedge clk) begin
    top_2          <= top_1;
    r_cosine_sum   <= product_sum[0];
    r_cosine_carry <= product_carry[0];
    r_sine_sum     <= product_sum[1];
    r_sine_carry   <= product_carry[1];
    i_cosine_sum   <= product_sum[2];
    i_cosine_carry <= product_carry[2];
    i_sine_sum     <= product_sum[3];
    i_sine_carry   <= product_carry[3];
  end

  // stage 3: (r + j i)(cos - j sin) modulo 2^36, scaled by 2^-16 and rounded half up
  logic [31:0] top_3;
  logic [19:0] product_r;
  logic [19:0] product_i;

  always_ff @(posedge clk) begin
    top_3     <= top_2;
    product_r <= 20'((r_cosine_sum + r_cosine_carry + i_sine_sum + i_sine_carry + 36'd32768) >> 16);
    product_i <= 20'((i_cosine_sum + i_cosine_carry - r_sine_sum - r_sine_carry + 36'd32768) >> 16);
  end

  // stage 4: saturate
  always_ff @(posedge clk) begin
    top    <= top_3;
    bottom <= {saturate(product_r), saturate(product_i)};
  end

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7fff;
    else if (value < -20'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
