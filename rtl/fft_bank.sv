module fft_bank (
  input  logic        clk,
  input  logic        fill_wr_en,
  input  logic [6:0]  fill_wr_addr,
  input  logic [63:0] fill_wr_data,
  input  logic        fft_wr_en,
  input  logic [6:0]  fft_wr_addr,
  input  logic [63:0] fft_wr_data,
  input  logic        fft_rd_en,
  input  logic [6:0]  fft_rd_addr,
  input  logic        bin_rd_en,
  input  logic [6:0]  bin_rd_addr,
  output logic [63:0] rd_data
);

  // fill, transform and read-out never overlap on one bank
  mem_fft u_memory (
    .clk           (clk),
    .write_enable  (fill_wr_en || fft_wr_en),
    .write_address (fft_wr_en ? fft_wr_addr : fill_wr_addr),
    .write_data    (fft_wr_en ? fft_wr_data : fill_wr_data),
    .read_enable   (fft_rd_en || bin_rd_en),
    .read_address  (bin_rd_en ? bin_rd_addr : fft_rd_addr),
    .read_data     (rd_data)
  );

  one_writer : assert property (@(posedge clk) !(fill_wr_en && fft_wr_en));
  one_reader : assert property (@(posedge clk) !(fft_rd_en && bin_rd_en));

endmodule
