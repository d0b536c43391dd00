module context_store #(
  parameter int ENGINES = 2
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [5:0]   read_address,
  input  logic         write_valid [ENGINES],
  input  logic [5:0]   write_address [ENGINES],
  input  logic [194:0] write_data [ENGINES],
  output logic [194:0] read_data
);

  // Bits 255 to 195 of a context word are not used. The dispatcher and the engines' fixed write cycles never give this port a read and a
  // write, or two writes, in one cycle.

  logic         any_write;
  logic [5:0]   selected_address;
  logic [194:0] selected_data;
  logic [255:0] macro_data;
  logic         read_pending;
  logic [60:0]  unused_macro_bits;

  assign unused_macro_bits = macro_data[255:195];

  always_comb begin
    any_write = 1'b0;
    selected_address = read_address;
    selected_data = write_data[0];
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (write_valid[engine]) begin
        any_write = 1'b1;
        selected_address = write_address[engine];
        selected_data = write_data[engine];
      end
    end
  end

  // The memory charges its clock pin on every edge whatever its enable, so its clock runs only in the
  // cycles of a step's read or write, about 5% of them
  logic memory_enable;
  logic memory_clk;

  assign memory_enable = read_valid || any_write;

  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  mem_context u_memory (
    .clk          (memory_clk),
    .enable       (memory_enable),
    .write_enable (any_write),
    .address      (selected_address),
    .write_data   ({61'd0, selected_data}),
    .read_data    (macro_data)
  );

  // fan-out register for the engines
  logic fan_out_clk;

  always_ff @(posedge clk) begin
    read_pending <= read_valid;
  end

  clock_gate u_fan_out_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (fan_out_clk)
  );

  always_ff @(posedge fan_out_clk) begin
    read_data <= macro_data[194:0];
  end

  assert property (@(posedge clk) !(read_valid && any_write));

endmodule
