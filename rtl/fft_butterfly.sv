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

  // stage 1: low byte of a + b + 1 for the halved sum, difference turned by -j for exponents 64 to 127,
  // twiddle look-up; the high byte of the sum follows in stage 2, so no carry runs through 17 bits here
  logic [8:0]         low_sum_i;
  logic [8:0]         low_sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [16:0] difference_negative_i;
  logic [6:0]         low_half_i;
  logic [6:0]         low_half_q;
  logic               low_carry_i;
  logic               low_carry_q;
  logic [7:0]         a_high_i;
  logic [7:0]         a_high_q;
  logic [7:0]         b_high_i;
  logic [7:0]         b_high_q;
  logic signed [16:0] turned_r;
  logic signed [16:0] turned_i;
  logic [15:0]        cosine;
  logic [15:0]        sine;
  logic [15:0]        cosine_1;
  logic [15:0]        sine_1;

  assign low_sum_i             = {1'b0, a_i[7:0]} + {1'b0, b_i[7:0]} + 9'd1;
  assign low_sum_q             = {1'b0, a_q[7:0]} + {1'b0, b_q[7:0]} + 9'd1;
  assign difference_i          = 17'(a_i) - 17'(b_i);
  assign difference_q          = 17'(a_q) - 17'(b_q);
  assign difference_negative_i = 17'(b_i) - 17'(a_i);

  twiddle_rom u_twiddle (
    .exponent (exponent_0[5:0]),
    .cosine   (cosine),
    .sine     (sine)
  );

  always_ff @(posedge clk) begin
    low_half_i  <= low_sum_i[7:1];
    low_half_q  <= low_sum_q[7:1];
    low_carry_i <= low_sum_i[8];
    low_carry_q <= low_sum_q[8];
    a_high_i    <= a_i[15:8];
    a_high_q    <= a_q[15:8];
    b_high_i    <= b_i[15:8];
    b_high_q    <= b_q[15:8];
    turned_r    <= exponent_0[6] ? difference_q : difference_i;
    turned_i    <= exponent_0[6] ? difference_negative_i : difference_q;
    cosine_1    <= cosine;
    sine_1      <= sine;
  end

  // stage 2: high byte of the halved sum, the four products in carry-save form; the cosine products
  // also add the rounding constant 2^15, and the imaginary one the 2 that completes - r sin in stage 3
  logic [8:0]  high_sum_i;
  logic [8:0]  high_sum_q;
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

  assign high_sum_i = 9'($signed(a_high_i)) + 9'($signed(b_high_i)) + 9'(low_carry_i);
  assign high_sum_q = 9'($signed(a_high_q)) + 9'($signed(b_high_q)) + 9'(low_carry_q);

  bank_multiplier #(.WIDTH(36), .ADDEND(64'd32768)) u_r_cosine (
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

  bank_multiplier #(.WIDTH(36), .ADDEND(64'd32770)) u_i_cosine (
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
    top_2          <= {high_sum_i, low_half_i, high_sum_q, low_half_q};
    r_cosine_sum   <= product_sum[0];
    r_cosine_carry <= product_carry[0];
    r_sine_sum     <= product_sum[1];
    r_sine_carry   <= product_carry[1];
    i_cosine_sum   <= product_sum[2];
    i_cosine_carry <= product_carry[2];
    i_sine_sum     <= product_sum[3];
    i_sine_carry   <= product_carry[3];
  end

  // stage 3: (r + j i)(cos - j sin) + 2^15 modulo 2^36 as two sums of four, each compressed to a
  // carry-save pair; the pair is added in four 9-bit blocks with the block carries kept apart, so
  // no carry runs further than 9 bits in this stage
  logic [31:0] top_3;
  logic [35:0] real_sum;
  logic [35:0] real_carry;
  logic [35:0] imag_sum;
  logic [35:0] imag_carry;
  logic [9:0]  real_block [4];
  logic [9:0]  imag_block [4];
  logic        real_carry_9;
  logic        imag_carry_9;
  logic [9:0]  real_middle_1;
  logic [9:0]  imag_middle_1;
  logic [9:0]  real_middle_2;
  logic [9:0]  imag_middle_2;
  logic [8:0]  real_high;
  logic [8:0]  imag_high;

  // - r sin is ~sum + ~carry + 2 modulo 2^36
  always_comb begin
    {real_carry, real_sum} = compress_4(r_cosine_sum, r_cosine_carry, i_sine_sum, i_sine_carry);
    {imag_carry, imag_sum} = compress_4(i_cosine_sum, i_cosine_carry, ~r_sine_sum, ~r_sine_carry);
    for (int block = 0; block < 4; block++) begin
      real_block[block] = {1'b0, real_sum[9 * block +: 9]} + {1'b0, real_carry[9 * block +: 9]};
      imag_block[block] = {1'b0, imag_sum[9 * block +: 9]} + {1'b0, imag_carry[9 * block +: 9]};
    end
  end

  always_ff @(posedge clk) begin
    top_3         <= top_2;
    real_carry_9  <= real_block[0][9];
    imag_carry_9  <= imag_block[0][9];
    real_middle_1 <= real_block[1];
    imag_middle_1 <= imag_block[1];
    real_middle_2 <= real_block[2];
    imag_middle_2 <= imag_block[2];
    real_high     <= real_block[3][8:0];
    imag_high     <= imag_block[3][8:0];
  end

  // stage 4: block carries, bits 35 to 16 of the sum, saturate
  logic [19:0] product_r;
  logic [19:0] product_i;

  assign product_r = resolve(real_carry_9, real_middle_1, real_middle_2, real_high);
  assign product_i = resolve(imag_carry_9, imag_middle_1, imag_middle_2, imag_high);

  always_ff @(posedge clk) begin
    top    <= top_3;
    bottom <= {saturate(product_r), saturate(product_i)};
  end

  // two levels of full adders on whole words
  function automatic logic [71:0] compress_4(input logic [35:0] w, input logic [35:0] x,
                                             input logic [35:0] y, input logic [35:0] z);
    logic [35:0] sum_1;
    logic [35:0] carry_1;
    logic [35:0] sum_2;
    logic [35:0] carry_2;
    sum_1   = w ^ x ^ y;
    carry_1 = ((w & x) | (w & y) | (x & y)) << 1;
    sum_2   = sum_1 ^ carry_1 ^ z;
    carry_2 = ((sum_1 & carry_1) | (sum_1 & z) | (carry_1 & z)) << 1;
    return {carry_2, sum_2};
  endfunction

  // block 0 (bits 8 to 0) gives only its carry, blocks 1 and 2 hold their own carry in bit 9
  function automatic logic [19:0] resolve(input logic carry_9, input logic [9:0] middle_1,
                                          input logic [9:0] middle_2, input logic [8:0] high);
    logic [9:0] bits_17_9;
    logic [9:0] bits_26_18;
    logic [8:0] bits_35_27;
    bits_17_9  = {1'b0, middle_1[8:0]} + 10'(carry_9);
    bits_26_18 = {1'b0, middle_2[8:0]} + 10'(middle_1[9]) + 10'(bits_17_9[9]);
    bits_35_27 = high + 9'(middle_2[9]) + 9'(bits_26_18[9]);
    return {bits_35_27, bits_26_18[8:0], bits_17_9[8:7]};
  endfunction

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7fff;
    else if (value < -20'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
