module fe_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  // step start, two cycles after the context read
  input  logic         start,
  input  logic         start_antenna,
  input  logic [4:0]   start_carrier,
  input  logic         start_swap,
  input  logic [194:0] context_word,
  input  logic [7:0]   swap_bin,
  input  logic [11:0]  swap_frequency,
  input  logic [7:0]   swap_gain,
  input  logic [14:0]  swap_counter,

  // bin fetch
  output logic         bin_rd_valid,
  output logic         bin_rd_antenna,
  output logic [7:0]   bin_rd_bin,
  input  logic [31:0]  bin_rd_data,

  // context write-back
  output logic         write_valid,
  output logic [5:0]   write_address,
  output logic [194:0] write_data,

  // output samples
  output logic         out_valid,
  output logic [5:0]   out_tuser,
  output logic [31:0]  out_tdata
);

  // Cycle numbers below count from start. A new step may start every 12 cycles, so each
  // field is copied from stage to stage every 12 cycles until its last use.

  localparam int CYCLE_SAMPLE = 4;
  localparam int CYCLE_ROTATE = 6;
  localparam int CYCLE_STAGE1 = 10;
  localparam int CYCLE_INTERPOLATE = 22;
  localparam int CYCLE_STAGE3 = 34;
  localparam int CYCLE_FIRST_REAL = 40;
  localparam int CYCLE_FIRST_IMAG = 41;
  localparam int CYCLE_SECOND_REAL = 42;
  localparam int CYCLE_SECOND_IMAG = 43;
  localparam int CYCLE_FIRST_OUT = 42;
  localparam int CYCLE_SECOND_OUT = 44;
  localparam int CYCLE_UPDATE = 44;
  localparam int CYCLE_STAGE4 = 46;
  localparam int CYCLE_WRITE = 49;

  localparam logic [14:0] BIN_UNITS = 15'd8320;
  localparam logic [14:0] OUTPUT_STEP = 15'd6144;

  logic [CYCLE_WRITE:1] step_at;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      step_at <= '0;
    else
      step_at <= {step_at[CYCLE_WRITE-1:1], start};
  end

  // one sample at a time in the cordic ring
  assert property (@(posedge clk) disable iff (!rst_n)
    !(step_at[CYCLE_ROTATE] && (step_at[CYCLE_ROTATE+5] || step_at[CYCLE_ROTATE+10])));

  // context fields
  typedef struct packed {
    logic [15:0] real_part;
    logic [15:0] imag_part;
  } sample_t;

  typedef struct packed {
    logic               antenna;
    logic [4:0]         carrier;
    logic [7:0]         bin;
    logic [19:0]        phase;
    logic signed [19:0] integral;
    logic [11:0]        gain;
    logic [11:0]        previous_real;
    logic [11:0]        previous_imag;
    sample_t [2:0]      history;
  } context_t;

  context_t    fetched;
  context_t    stage_a;
  logic [14:0] fetched_counter;
  logic [14:0] stage_a_counter;

  always_comb begin
    fetched.antenna = start_antenna;
    fetched.carrier = start_carrier;
    if (start_swap) begin
      fetched.bin = swap_bin;
      fetched.phase = '0;
      fetched.integral = {{4{swap_frequency[11]}}, swap_frequency, 4'd0};
      fetched_counter = swap_counter;
      fetched.gain = {swap_gain, 4'd0};
      fetched.previous_real = '0;
      fetched.previous_imag = '0;
      fetched.history = '0;
    end else begin
      fetched.bin = context_word[7:0];
      fetched.phase = context_word[27:8];
      fetched.integral = context_word[47:28];
      fetched_counter = context_word[62:48];
      fetched.gain = context_word[74:63];
      fetched.previous_real = context_word[86:75];
      fetched.previous_imag = context_word[98:87];
      fetched.history = context_word[194:99];
    end
  end

  // stage registers load once a step, each group behind its own clock gate
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    stage_a <= fetched;
    stage_a_counter <= fetched_counter;
    bin_rd_antenna <= fetched.antenna;
    bin_rd_bin <= fetched.bin;
  end

  // bin request
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      bin_rd_valid <= 1'b0;
    else
      bin_rd_valid <= start;
  end

  // derotation: the angle, like the second output's position below, follows a stage A field
  // and needs no enable
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic [15:0]        angle;
  logic [19:0]        phase_negated;
  logic signed [15:0] derotated_real;
  logic signed [15:0] derotated_imag;
  logic               sample_clk;

  assign phase_negated = -stage_a.phase;

  always_ff @(posedge clk) begin
    angle <= 16'(phase_negated >> 4);
  end

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (step_at[CYCLE_SAMPLE]),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_real <= bin_rd_data[31:16];
    sample_imag <= bin_rd_data[15:0];
  end

  cordic u_cordic (
    .clk          (clk),
    .iteration_at (step_at[CYCLE_ROTATE+14:CYCLE_ROTATE]),
    .in_real      (sample_real),
    .in_imag      (sample_imag),
    .angle        (angle),
    .out_real     (derotated_real),
    .out_imag     (derotated_imag)
  );

  // modulo-1 counter in 1/8320 of a bin sample, and the interval of each output as a 15-bit
  // fraction (position x 16132 / 4096), all computed into stage 1
  logic [14:0] position_second;

  always_ff @(posedge clk) begin
    position_second <= stage_a_counter + OUTPUT_STEP;
  end

  function automatic logic [14:0] mu_of(input logic [14:0] position);
    logic [26:0] scaled;
    scaled = (27'(position) << 14) - (27'(position) << 8) + (27'(position) << 2);
    return 15'(scaled >> 12);
  endfunction

  // stage 1
  context_t    stage_1;
  logic [1:0]  count_1;
  logic [14:0] counter_next_1;
  logic [14:0] mu_first_1;
  logic [14:0] mu_second_1;
  logic        stage_1_clk;

  clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (step_at[CYCLE_STAGE1]),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    stage_1 <= stage_a;
    mu_first_1 <= mu_of(stage_a_counter);
    mu_second_1 <= mu_of(position_second);
    if (stage_a_counter >= BIN_UNITS) begin
      count_1 <= 2'd0;
      counter_next_1 <= stage_a_counter - BIN_UNITS;
    end else if (stage_a_counter < BIN_UNITS - OUTPUT_STEP) begin
      count_1 <= 2'd2;
      counter_next_1 <= stage_a_counter + 2 * OUTPUT_STEP - BIN_UNITS;
    end else begin
      count_1 <= 2'd1;
      counter_next_1 <= stage_a_counter + OUTPUT_STEP - BIN_UNITS;
    end
  end

  // stage 2 takes the shifted history
  context_t    stage_2;
  logic [1:0]  count_2;
  logic [14:0] counter_next_2;
  logic        stage_2_clk;

  clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (step_at[CYCLE_INTERPOLATE]),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    stage_2 <= stage_1;
    stage_2.history <= {derotated_real, derotated_imag, stage_1.history[2:1]};
    count_2 <= count_1;
    counter_next_2 <= counter_next_1;
  end

  // interpolation
  logic signed [15:0] history_real [3];
  logic signed [15:0] history_imag [3];
  logic signed [16:0] interpolated;

  for (genvar tap = 0; tap < 3; tap++) begin : g_history
    assign history_real[tap] = stage_1.history[tap].real_part;
    assign history_imag[tap] = stage_1.history[tap].imag_part;
  end

  farrow u_farrow (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .prepare      (step_at[CYCLE_INTERPOLATE - 1]),
    .start        (step_at[CYCLE_INTERPOLATE]),
    .history_real (history_real),
    .history_imag (history_imag),
    .newest_real  (derotated_real),
    .newest_imag  (stage_2.history[2].imag_part),
    .held_real    (stage_2.history[0].real_part),
    .held_imag    (stage_2.history[0].imag_part),
    .mu_first     (mu_first_1),
    .mu_second    (mu_second_1),
    .out_value    (interpolated)
  );

  // stage 3
  context_t    stage_3;
  logic [1:0]  count_3;
  logic [14:0] counter_next_3;
  logic        stage_3_clk;

  clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (step_at[CYCLE_STAGE3]),
    .test_enable (scan_en),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    stage_3 <= stage_2;
    count_3 <= count_2;
    counter_next_3 <= counter_next_2;
  end

  // gain
  logic signed [15:0] scaled;

  fe_agc u_agc (
    .clk       (clk),
    .in_value  (interpolated),
    .gain      (stage_3.gain),
    .out_value (scaled)
  );

  // collect the outputs as the step's last sample and the one before it, so that the loop
  // takes its inputs straight from registers; with one output the one before is the
  // previous step's
  logic        two_outputs;
  logic [15:0] last_real;
  logic [15:0] last_imag;
  logic [15:0] before_real;
  logic [15:0] before_imag;
  sample_t     last_sample;
  sample_t     before_sample;
  logic        last_real_clk;
  logic        last_imag_clk;
  logic        before_real_clk;
  logic        before_imag_clk;

  assign two_outputs = count_3 == 2'd2;

  clock_gate u_last_real_gate (
    .clk         (clk),
    .enable      (two_outputs ? step_at[CYCLE_SECOND_REAL] : step_at[CYCLE_FIRST_REAL]),
    .test_enable (scan_en),
    .gated_clk   (last_real_clk)
  );

  clock_gate u_last_imag_gate (
    .clk         (clk),
    .enable      (two_outputs ? step_at[CYCLE_SECOND_IMAG] : step_at[CYCLE_FIRST_IMAG]),
    .test_enable (scan_en),
    .gated_clk   (last_imag_clk)
  );

  clock_gate u_before_real_gate (
    .clk         (clk),
    .enable      (step_at[CYCLE_FIRST_REAL]),
    .test_enable (scan_en),
    .gated_clk   (before_real_clk)
  );

  clock_gate u_before_imag_gate (
    .clk         (clk),
    .enable      (step_at[CYCLE_FIRST_IMAG]),
    .test_enable (scan_en),
    .gated_clk   (before_imag_clk)
  );

  always_ff @(posedge last_real_clk) begin
    last_real <= scaled;
  end

  always_ff @(posedge last_imag_clk) begin
    last_imag <= scaled;
  end

  always_ff @(posedge before_real_clk) begin
    before_real <= two_outputs ? scaled : {stage_3.previous_real, 4'd0};
  end

  always_ff @(posedge before_imag_clk) begin
    before_imag <= two_outputs ? scaled : {stage_3.previous_imag, 4'd0};
  end

  assign last_sample = {last_real, last_imag};
  assign before_sample = {before_real, before_imag};

  // output ports straight from the collected samples
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      out_valid <= 1'b0;
    else
      out_valid <= (step_at[CYCLE_FIRST_OUT - 1] && count_3 != 2'd0) ||
                   (step_at[CYCLE_SECOND_OUT - 1] && count_3 == 2'd2);
  end

  assign out_tuser = {stage_3.antenna, stage_3.carrier};
  assign out_tdata = step_at[CYCLE_FIRST_OUT] && two_outputs ? before_sample : last_sample;

  // loop filter and gain update
  logic [11:0]        gain_next;
  logic signed [19:0] integral_next;
  logic [19:0]        phase_next;
  logic [11:0]        previous_real_next;
  logic [11:0]        previous_imag_next;
  logic               update_clk;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (step_at[CYCLE_UPDATE]),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    previous_real_next <= count_3 == 2'd0 ? stage_3.previous_real : last_sample.real_part[15:4];
    previous_imag_next <= count_3 == 2'd0 ? stage_3.previous_imag : last_sample.imag_part[15:4];
  end

  fe_loop u_loop (
    .clk           (clk),
    .scan_en       (scan_en),
    .start         (step_at[CYCLE_UPDATE]),
    .count         (count_3),
    .last_real     (last_sample.real_part),
    .last_imag     (last_sample.imag_part),
    .before_real   (before_real[15:4]),
    .before_imag   (before_imag[15:4]),
    .gain          (stage_3.gain),
    .integral      (stage_3.integral),
    .phase         (stage_3.phase),
    .gain_next     (gain_next),
    .integral_next (integral_next),
    .phase_next    (phase_next)
  );

  // stage 4 and write-back
  logic               antenna_4;
  logic [4:0]         carrier_4;
  logic [7:0]         bin_4;
  logic [14:0]        counter_next_4;
  sample_t [2:0]      history_4;
  logic               stage_4_clk;

  clock_gate u_stage_4_gate (
    .clk         (clk),
    .enable      (step_at[CYCLE_STAGE4]),
    .test_enable (scan_en),
    .gated_clk   (stage_4_clk)
  );

  always_ff @(posedge stage_4_clk) begin
    antenna_4 <= stage_3.antenna;
    carrier_4 <= stage_3.carrier;
    bin_4 <= stage_3.bin;
    counter_next_4 <= counter_next_3;
    history_4 <= stage_3.history;
  end

  assign write_valid = step_at[CYCLE_WRITE];
  assign write_address = {antenna_4, carrier_4};
  assign write_data = {history_4, previous_imag_next, previous_real_next, gain_next,
                       counter_next_4, integral_next, phase_next, bin_4};

endmodule
