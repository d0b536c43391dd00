module cordic (
  input  logic               clk,
  input  logic        [14:0] iteration_at,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic        [15:0] angle,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  // Five stages in a ring, three laps: stage k runs rotations k, k + 5 and k + 10.
  // iteration_at[i] is high in the cycle in which rotation i is computed, so a sample
  // entering the ring blocks the ring for 15 cycles and a new sample may enter every 12.

  localparam int STAGES = 5;
  localparam int WIDTH = 20;

  // atan(2^-i) in units of pi / 32768
  function automatic logic [15:0] angle_step(input int i);
    case (i)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  // fold the angle into -pi/2 to pi/2 by a half turn
  logic                    half_turn;
  logic signed [16:0]      real_wide;
  logic signed [16:0]      imag_wide;
  logic signed [WIDTH-1:0] x_entry;
  logic signed [WIDTH-1:0] y_entry;
  logic signed [15:0]      z_entry;

  assign half_turn = angle[15] ^ angle[14];
  assign real_wide = half_turn ? -17'(in_real) : 17'(in_real);
  assign imag_wide = half_turn ? -17'(in_imag) : 17'(in_imag);

  always_ff @(posedge clk) begin
    x_entry <= WIDTH'(real_wide) <<< 2;
    y_entry <= WIDTH'(imag_wide) <<< 2;
    z_entry <= {angle[15] ^ half_turn, angle[14:0]};
  end

  // ring
  logic signed [WIDTH-1:0] x_stage [STAGES];
  logic signed [WIDTH-1:0] y_stage [STAGES];
  logic signed [15:0]      z_stage [STAGES];

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic signed [WIDTH-1:0] x_in;
    logic signed [WIDTH-1:0] y_in;
    logic signed [15:0]      z_in;
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_shifted;
    logic [15:0]             step;

    if (k == 0) begin : g_first
      assign x_in = iteration_at[0] ? x_entry : x_stage[STAGES-1];
      assign y_in = iteration_at[0] ? y_entry : y_stage[STAGES-1];
      assign z_in = iteration_at[0] ? z_entry : z_stage[STAGES-1];
    end else begin : g_next
      assign x_in = x_stage[k-1];
      assign y_in = y_stage[k-1];
      assign z_in = z_stage[k-1];
    end

    // lap 0 is the default, also while the stage idles
    always_comb begin
      if (iteration_at[k + 2 * STAGES]) begin
        x_shifted = x_in >>> (k + 2 * STAGES);
        y_shifted = y_in >>> (k + 2 * STAGES);
        step = angle_step(k + 2 * STAGES);
      end else if (iteration_at[k + STAGES]) begin
        x_shifted = x_in >>> (k + STAGES);
        y_shifted = y_in >>> (k + STAGES);
        step = angle_step(k + STAGES);
      end else begin
        x_shifted = x_in >>> k;
        y_shifted = y_in >>> k;
        step = angle_step(k);
      end
    end

    always_ff @(posedge clk) begin
      if (!z_in[15]) begin
        x_stage[k] <= x_in - y_shifted;
        y_stage[k] <= y_in + x_shifted;
        z_stage[k] <= z_in - step;
      end else begin
        x_stage[k] <= x_in + y_shifted;
        y_stage[k] <= y_in - x_shifted;
        z_stage[k] <= z_in + step;
      end
    end
  end

  // round away the guard bits and half the gain, then saturate; valid for one cycle only
  logic signed [WIDTH-3:0] real_rounded;
  logic signed [WIDTH-3:0] imag_rounded;

  assign real_rounded = (WIDTH-2)'((x_stage[STAGES-1] + WIDTH'(4)) >>> 3);
  assign imag_rounded = (WIDTH-2)'((y_stage[STAGES-1] + WIDTH'(4)) >>> 3);

  always_ff @(posedge clk) begin
    out_real <= saturate16(real_rounded);
    out_imag <= saturate16(imag_rounded);
  end

  function automatic logic signed [15:0] saturate16(input logic signed [WIDTH-3:0] value);
    if (value > 32767)
      return 16'sd32767;
    else if (value < -32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

endmodule
