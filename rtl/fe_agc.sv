module fe_agc (
  input  logic               clk,
  input  logic signed [16:0] in_value,
  input  logic        [11:0] gain,
  output logic signed [15:0] out_value
);

  // gain is (1 + gain[7:0] / 256) x 2^(gain[11:8] - 4); the result follows five cycles
  // after the input
  logic [8:0] mantissa;

  assign mantissa = {1'b1, gain[7:0]};

  // split multiply
  logic signed [19:0] part [3];

  always_ff @(posedge clk) begin
    part[0] <= in_value * $signed({1'b0, mantissa[2:0]});
    part[1] <= in_value * $signed({1'b0, mantissa[5:3]});
    part[2] <= in_value * $signed({1'b0, mantissa[8:6]});
  end

  logic signed [25:0] product;

  always_ff @(posedge clk) begin
    product <= 26'(part[0]) + (26'(part[1]) <<< 3) + (26'(part[2]) <<< 6);
  end

  // exponent shift, round, then saturate
  logic signed [40:0] shifted;
  logic signed [29:0] rounded;

  always_ff @(posedge clk) begin
    shifted <= 41'(product) <<< gain[11:8];
  end

  always_ff @(posedge clk) begin
    rounded <= 30'((shifted + 41'sd2048) >>> 12);
  end

  always_ff @(posedge clk) begin
    if (rounded > 30'sd32767)
      out_value <= 16'sd32767;
    else if (rounded < -30'sd32768)
      out_value <= -16'sd32768;
    else
      out_value <= rounded[15:0];
  end

endmodule
