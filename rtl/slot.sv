module slot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               link_running,
  input  logic               data_start,
  input  logic [1:0]         window_start,
  input  logic [1:0]         window_open,
  input  logic               holdoff,
  input  logic [15:0]        slot_length,
  input  logic               adjust_valid,
  input  logic signed [20:0] adjust_amount,
  output logic               strobe,
  output logic [14:0]        swap_base [2]
);

  // Positions are in thirteenths of an input sample. remaining[a] is the next boundary
  // less the time of antenna a's last bin sample whose window has opened, so the next
  // window of that antenna holds the switch bin once it is at most one bin (1664).
  // swap_base is 5 x (3328 - d) for the switch distance d of each antenna.

  localparam logic signed [25:0] BIN_LENGTH = 26'sd1664;
  localparam logic signed [25:0] HALF_BIN = 26'sd832;

  logic signed [25:0] remaining [2];
  logic signed [25:0] slot_span;
  logic               started;
  logic               fire;

  assign slot_span = 26'({slot_length, 7'd0});

  assign fire = started && !data_start && !strobe && !holdoff &&
                window_open == 2'b00 && window_start == 2'b00 &&
                remaining[0] <= BIN_LENGTH && remaining[1] <= BIN_LENGTH;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_running) begin
      started <= 1'b0;
      strobe <= 1'b0;
    end else begin
      strobe <= fire;
      if (data_start)
        started <= 1'b1;
    end
  end

  // both sums are formed while fire settles, which then only selects
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic signed [25:0] adjust_added;
    logic signed [25:0] window_taken;
    logic signed [25:0] remaining_kept;
    logic signed [25:0] remaining_spanned;
    logic        [11:0] switch_offset;

    assign adjust_added = adjust_valid ? 26'(adjust_amount) : 26'sd0;
    assign window_taken = window_start[antenna] ? BIN_LENGTH : 26'sd0;
    assign remaining_kept = remaining[antenna] + adjust_added - window_taken;
    assign remaining_spanned = remaining[antenna] + slot_span + adjust_added - window_taken;

    always_ff @(posedge clk) begin
      if (data_start)
        remaining[antenna] <= antenna == 0 ? slot_span : slot_span - HALF_BIN;
      else if (fire)
        remaining[antenna] <= remaining_spanned;
      else
        remaining[antenna] <= remaining_kept;
    end

    // 3328 - d: a boundary already passed swaps at the next window, its first output
    // d = 1663 before that bin
    assign switch_offset = remaining[antenna] > 26'sd0 ? 12'(BIN_LENGTH + remaining[antenna]) : 12'd1665;

    always_ff @(posedge clk) begin
      if (fire)
        swap_base[antenna] <= 15'(switch_offset) + 15'({switch_offset, 2'd0});
    end
  end

endmodule
