module history (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  // sample writes win the single port; the MAC only reads in cycles without one
  mem_history u_memory (
    .clk          (clk),
    .enable       (write_enable || read_enable),
    .write_enable (write_enable),
    .address      (write_enable ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
