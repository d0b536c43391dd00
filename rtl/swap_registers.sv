module swap_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hop_write,
  input  logic        correction_write,
  input  logic [5:0]  request_index,
  input  logic [31:0] write_data,
  input  logic        swap_read,
  input  logic [63:0] swap_select,
  output logic [7:0]  hop_data,
  output logic [31:0] correction_data
);

  // reset writes zero into every entry through the shared write data and the gate enables
  logic [31:0] entry_data;

  assign entry_data = rst_n ? write_data : 32'd0;

  // hop table by carrier
  logic [7:0] hop_table [32];

  for (genvar index = 0; index < 32; index++) begin : g_hop
    logic       hop_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (hop_write && request_index[4:0] == 5'(index))),
      .test_enable (scan_en),
      .gated_clk   (hop_clk)
    );

    always_ff @(posedge hop_clk) begin
      value <= entry_data[7:0];
    end

    assign hop_table[index] = value;
  end

  // corrections by antenna and carrier
  logic [31:0] correction [64];

  for (genvar index = 0; index < 64; index++) begin : g_correction
    logic        correction_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (correction_write && request_index == 6'(index))),
      .test_enable (scan_en),
      .gated_clk   (correction_clk)
    );

    always_ff @(posedge correction_clk) begin
      value <= entry_data;
    end

    assign correction[index] = value;
  end

  // read as an and-or tree on a decoded index; the swap read's select comes decoded from registers
  logic [63:0] request_select;
  logic [63:0] read_select;

  assign request_select = 64'd1 << request_index;
  assign read_select = swap_read ? swap_select : request_select;

  always_comb begin
    hop_data = '0;
    correction_data = '0;
    for (int index = 0; index < 32; index++) begin
      hop_data = hop_data | (hop_table[index] & {8{read_select[index] || read_select[index + 32]}});
    end
    for (int index = 0; index < 64; index++) begin
      correction_data = correction_data | (correction[index] & {32{read_select[index]}});
    end
  end

endmodule
