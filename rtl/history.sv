module history (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  // The memory charges its clock pin on every edge whatever its enable, so its clock runs only in
  // the cycles of an access: the MAC reads in about 40% of the cycles and the sample path writes in 2.4%.
  logic memory_clk;

  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (write_enable || read_enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // sample writes win the single port; the MAC only reads in cycles without one
  mem_history u_memory (
    .clk          (memory_clk),
    .enable       (write_enable || read_enable),
    .write_enable (write_enable),
    .address      (write_enable ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
