module fe_loop (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               start,
  input  logic [1:0]         count,
  input  logic signed [15:0] last_real,
  input  logic signed [15:0] last_imag,
  input  logic signed [11:0] before_real,
  input  logic signed [11:0] before_imag,
  input  logic [11:0]        gain,
  input  logic signed [19:0] integral,
  input  logic [19:0]        phase,
  output logic [11:0]        gain_next,
  output logic signed [19:0] integral_next,
  output logic [19:0]        phase_next
);

  // Runs four cycles after start for gain and integral and five for phase. An empty step
  // (count zero) keeps gain and integral and advances the phase by the integral alone.

  localparam int INTEGRAL_SHIFT = 14;
  localparam int PROPORTIONAL_SHIFT = 10;
  localparam logic [11:0] LOG_REFERENCE = 12'd3328;

  logic               has_output;
  logic [11:0]        gain_held;
  logic signed [19:0] integral_held;
  logic [19:0]        phase_held;
  logic               start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    has_output <= count != 2'd0;
    gain_held <= gain;
    integral_held <= integral;
    phase_held <= phase;
  end

  // magnitude estimate and cross product, stage 1
  logic [15:0]        abs_real;
  logic [15:0]        abs_imag;
  logic signed [11:0] newest_real;
  logic signed [11:0] newest_imag;
  logic signed [18:0] cross_low [2];
  logic signed [17:0] cross_high [2];

  assign newest_real = last_real[15:4];
  assign newest_imag = last_imag[15:4];

  always_ff @(posedge clk) begin
    abs_real <= last_real[15] ? 16'(-last_real) : 16'(last_real);
    abs_imag <= last_imag[15] ? 16'(-last_imag) : 16'(last_imag);
    cross_low[0] <= newest_imag * $signed({1'b0, before_real[5:0]});
    cross_high[0] <= newest_imag * $signed(before_real[11:6]);
    cross_low[1] <= newest_real * $signed({1'b0, before_imag[5:0]});
    cross_high[1] <= newest_real * $signed(before_imag[11:6]);
  end

  // stage 2: both orders are summed while the comparison settles
  logic [15:0]        magnitude;
  logic signed [23:0] cross_product [2];
  logic [15:0]        real_larger;
  logic [15:0]        imag_larger;

  assign real_larger = abs_real + (abs_imag >> 2) + (abs_imag >> 3);
  assign imag_larger = abs_imag + (abs_real >> 2) + (abs_real >> 3);

  always_ff @(posedge clk) begin
    magnitude <= abs_real > abs_imag ? real_larger : imag_larger;
    cross_product[0] <= 24'(cross_low[0]) + (24'(cross_high[0]) <<< 6);
    cross_product[1] <= 24'(cross_low[1]) + (24'(cross_high[1]) <<< 6);
  end

  // stage 3: piecewise-linear log2 and frequency error
  logic [3:0]         leading_one;
  logic [7:0]         fraction;
  logic [11:0]        level;
  logic signed [24:0] error;

  always_comb begin
    leading_one = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (magnitude[bit_index])
        leading_one = 4'(bit_index);
    end
  end

  assign fraction = 8'((magnitude << (4'd15 - leading_one)) >> 7);

  always_ff @(posedge clk) begin
    level <= magnitude == 16'd0 ? 12'd0 : {leading_one, fraction};
    error <= has_output ? 25'(cross_product[0]) - 25'(cross_product[1]) : 25'sd0;
  end

  // stage 4: gain and integral
  logic signed [13:0] gain_sum;
  logic signed [34:0] integral_scaled;
  logic signed [20:0] integral_sum;
  logic signed [14:0] proportional;

  logic signed [13:0] level_error;

  assign level_error = $signed(14'(LOG_REFERENCE) - 14'(level));
  assign gain_sum = $signed(14'(gain_held)) + (level_error >>> 4);

  // the integral joins the rounding add as its upper bits, one carry chain for both
  assign integral_scaled = (35'(integral_held) <<< INTEGRAL_SHIFT) + 35'(error) + 35'sd8192;
  assign integral_sum = 21'(integral_scaled >>> INTEGRAL_SHIFT);

  always_ff @(posedge clk) begin
    if (!has_output)
      gain_next <= gain_held;
    else if (gain_sum < 0)
      gain_next <= 12'd0;
    else if (gain_sum > 14'sd4095)
      gain_next <= 12'd4095;
    else
      gain_next <= gain_sum[11:0];

    if (integral_sum > 21'sd524287)
      integral_next <= 20'sd524287;
    else if (integral_sum < -21'sd524288)
      integral_next <= -20'sd524288;
    else
      integral_next <= integral_sum[19:0];

    proportional <= 15'((error + 25'sd512) >>> PROPORTIONAL_SHIFT);
  end

  // stage 5: phase
  always_ff @(posedge clk) begin
    phase_next <= phase_held + 20'(integral_next) + 20'(proportional);
  end

endmodule
