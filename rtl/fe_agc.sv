module fe_agc (
  input  logic               clk,
  input  logic signed [16:0] in_value,
  input  logic        [11:0] gain,
  output logic signed [15:0] out_value
);

  // gain is (1 + gain[7:0] / 256) x 2^(gain[11:8] - 4); the result follows four cycles
  // after the input
  logic [8:0] mantissa;

  assign mantissa = {1'b1, gain[7:0]};

  // split multiply
  logic signed [22:0] part_low;
  logic signed [21:0] part_high;

  always_ff @(posedge clk) begin
    part_low <= in_value * $signed({1'b0, mantissa[4:0]});
    part_high <= in_value * $signed({1'b0, mantissa[8:5]});
  end

  logic signed [25:0] product;

  always_ff @(posedge clk) begin
    product <= 26'(part_low) + (26'(part_high) <<< 5);
  end

  // exponent shift, then round and saturate
  logic signed [40:0] shifted;
  logic signed [29:0] rounded;

  always_ff @(posedge clk) begin
    shifted <= 41'(product) <<< gain[11:8];
  end

  assign rounded = 30'((shifted + 41'sd2048) >>> 12);

  always_ff @(posedge clk) begin
    if (rounded > 30'sd32767)
      out_value <= 16'sd32767;
    else if (rounded < -30'sd32768)
      out_value <= -16'sd32768;
    else
      out_value <= rounded[15:0];
  end

endmodule
