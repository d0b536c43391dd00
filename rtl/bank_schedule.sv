module bank_schedule (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_running,
  input  logic       sample_tick,
  input  logic       data_start,
  input  logic [7:0] hist_wr_addr,
  input  logic       fft_done,
  input  logic       fft_done_antenna,
  output logic       hop_start,
  output logic       hop_antenna,
  output logic [7:0] hop_base,
  output logic [1:0] hop_parity,
  output logic [1:0] window_open,
  output logic [1:0] window_start
);

  logic       running;
  logic       first_hop_seen;
  logic [6:0] next_word;
  logic [6:0] word;
  logic       word_valid;
  logic       boundary_0;
  logic       boundary_1;

  // data word count from data_start, modulo two hops
  assign word_valid = sample_tick && link_running && (running || data_start);
  assign word       = data_start ? 7'd0 : next_word;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      running        <= 1'b0;
      first_hop_seen <= 1'b0;
      next_word      <= '0;
    end else if (word_valid) begin
      running   <= 1'b1;
      next_word <= word + 7'd1;
      if (data_start)
        first_hop_seen <= 1'b0;
      else if (boundary_0)
        first_hop_seen <= 1'b1;
    end
  end

  // antenna 0 ends a hop with word 64m - 1, antenna 1 with word 64m + 31 from m = 1
  assign boundary_0 = word_valid && (word[5:0] == 6'd63);
  assign boundary_1 = word_valid && (word[5:0] == 6'd31) && first_hop_seen;

  assign hop_start   = boundary_0 || boundary_1;
  assign hop_antenna = boundary_1;
  assign hop_base    = hist_wr_addr + 8'd1;

  // hop parity for the oversampling sign
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_parity <= '0;
    end else begin
      if (boundary_0)
        hop_parity[0] <= !word[6];
      if (boundary_1)
        hop_parity[1] <= word[6];
    end
  end

  // read-out windows
  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      window_open  <= '0;
      window_start <= '0;
    end else begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        window_start[antenna] <= fft_done && (fft_done_antenna == antenna[0]);
        if (fft_done && (fft_done_antenna == antenna[0]))
          window_open[antenna] <= 1'b1;
        else if (hop_start && (hop_antenna == antenna[0]))
          window_open[antenna] <= 1'b0;
      end
    end
  end

  // a hop must never start while its own transform is unfinished
  hop_after_window : assert property (@(posedge clk) disable iff (!rst_n || !link_running)
    !(fft_done && hop_start && (fft_done_antenna == hop_antenna)));

endmodule
