module filter_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register requests
  input  logic         creq_valid,
  input  logic         creq_write,
  input  logic [15:0]  creq_addr,
  input  logic [31:0]  creq_wdata,
  output logic         resp_valid,
  output logic [31:0]  resp_rdata,
  output logic         resp_error,

  // samples from the link
  input  logic         hist_wr_en,
  input  logic [7:0]   hist_wr_addr,
  input  logic [127:0] hist_wr_data_0,
  input  logic [127:0] hist_wr_data_1,
  input  logic         sample_tick,
  input  logic         data_start,
  input  logic         link_running,

  // bins to the frontend
  output logic [1:0]   window_open,
  output logic [1:0]   window_start,
  input  logic         bin_rd_valid,
  input  logic         bin_rd_antenna,
  input  logic [7:0]   bin_rd_bin,
  output logic [31:0]  bin_rd_data
);

  // the bridge has decoded the region already
  logic [18:0] unused_inputs;

  assign unused_inputs = {creq_addr[15:12], creq_wdata[31:17]};

  // hop schedule and windows
  logic       hop_start;
  logic       hop_antenna;
  logic [7:0] hop_base;
  logic [1:0] hop_parity;
  logic       fft_done;
  logic       fft_done_antenna;

  bank_schedule u_schedule (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_running     (link_running),
    .sample_tick      (sample_tick),
    .data_start       (data_start),
    .hist_wr_addr     (hist_wr_addr),
    .fft_done         (fft_done),
    .fft_done_antenna (fft_done_antenna),
    .hop_start        (hop_start),
    .hop_antenna      (hop_antenna),
    .hop_base         (hop_base),
    .hop_parity       (hop_parity),
    .window_open      (window_open),
    .window_start     (window_start)
  );

  // sample histories
  logic [1:0]   hist_rd_en;
  logic [7:0]   hist_rd_addr;
  logic [127:0] hist_rd_data_0;
  logic [127:0] hist_rd_data_1;

  history u_history_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (hist_wr_en),
    .write_address (hist_wr_addr),
    .write_data    (hist_wr_data_0),
    .read_enable   (hist_rd_en[0]),
    .read_address  (hist_rd_addr),
    .read_data     (hist_rd_data_0)
  );

  history u_history_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (hist_wr_en),
    .write_address (hist_wr_addr),
    .write_data    (hist_wr_data_1),
    .read_enable   (hist_rd_en[1]),
    .read_address  (hist_rd_addr),
    .read_data     (hist_rd_data_1)
  );

  // coefficients
  logic               coef_rd_en;
  logic [8:0]         coef_rd_index;
  logic signed [16:0] coefficient;

  coef_store u_coef_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .mac_read    (coef_rd_en),
    .mac_index   (coef_rd_index),
    .coefficient (coefficient),
    .creq_valid  (creq_valid),
    .creq_write  (creq_write),
    .creq_addr   (creq_addr[11:0]),
    .creq_wdata  (creq_wdata[16:0]),
    .resp_valid  (resp_valid),
    .resp_rdata  (resp_rdata),
    .resp_error  (resp_error)
  );

  // polyphase branches
  logic [1:0]  fill_wr_en;
  logic [6:0]  fill_wr_addr;
  logic [63:0] fill_wr_data;
  logic        mac_done;
  logic        mac_done_antenna;

  bank_mac u_mac (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_running   (link_running),
    .start          (hop_start),
    .start_antenna  (hop_antenna),
    .start_base     (hop_base),
    .hist_wr_en     (hist_wr_en),
    .hist_rd_en     (hist_rd_en),
    .hist_rd_addr   (hist_rd_addr),
    .hist_rd_data_0 (hist_rd_data_0),
    .hist_rd_data_1 (hist_rd_data_1),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_index  (coef_rd_index),
    .coefficient    (coefficient),
    .bank_wr_en     (fill_wr_en),
    .bank_wr_addr   (fill_wr_addr),
    .bank_wr_data   (fill_wr_data),
    .done           (mac_done),
    .done_antenna   (mac_done_antenna)
  );

  // transform
  logic [1:0]  fft_rd_en;
  logic [6:0]  fft_rd_addr;
  logic [1:0]  fft_wr_en;
  logic [6:0]  fft_wr_addr;
  logic [63:0] fft_wr_data;
  logic [63:0] bank_rd_data_0;
  logic [63:0] bank_rd_data_1;

  fft u_fft (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_running  (link_running),
    .start         (mac_done),
    .start_antenna (mac_done_antenna),
    .rd_en         (fft_rd_en),
    .rd_addr       (fft_rd_addr),
    .rd_data_0     (bank_rd_data_0),
    .rd_data_1     (bank_rd_data_1),
    .wr_en         (fft_wr_en),
    .wr_addr       (fft_wr_addr),
    .wr_data       (fft_wr_data),
    .done          (fft_done),
    .done_antenna  (fft_done_antenna)
  );

  // bin reads
  logic [1:0] bin_bank_rd_en;
  logic [6:0] bin_bank_rd_addr;

  bank_readout u_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .bin_rd_valid   (bin_rd_valid),
    .bin_rd_antenna (bin_rd_antenna),
    .bin_rd_bin     (bin_rd_bin),
    .hop_parity     (hop_parity),
    .rd_en          (bin_bank_rd_en),
    .rd_addr        (bin_bank_rd_addr),
    .rd_data_0      (bank_rd_data_0),
    .rd_data_1      (bank_rd_data_1),
    .bin_rd_data    (bin_rd_data)
  );

  // FFT banks
  fft_bank u_bank_0 (
    .clk          (clk),
    .fill_wr_en   (fill_wr_en[0]),
    .fill_wr_addr (fill_wr_addr),
    .fill_wr_data (fill_wr_data),
    .fft_wr_en    (fft_wr_en[0]),
    .fft_wr_addr  (fft_wr_addr),
    .fft_wr_data  (fft_wr_data),
    .fft_rd_en    (fft_rd_en[0]),
    .fft_rd_addr  (fft_rd_addr),
    .bin_rd_en    (bin_bank_rd_en[0]),
    .bin_rd_addr  (bin_bank_rd_addr),
    .rd_data      (bank_rd_data_0)
  );

  fft_bank u_bank_1 (
    .clk          (clk),
    .fill_wr_en   (fill_wr_en[1]),
    .fill_wr_addr (fill_wr_addr),
    .fill_wr_data (fill_wr_data),
    .fft_wr_en    (fft_wr_en[1]),
    .fft_wr_addr  (fft_wr_addr),
    .fft_wr_data  (fft_wr_data),
    .fft_rd_en    (fft_rd_en[1]),
    .fft_rd_addr  (fft_rd_addr),
    .bin_rd_en    (bin_bank_rd_en[1]),
    .bin_rd_addr  (bin_bank_rd_addr),
    .rd_data      (bank_rd_data_1)
  );

  // the frontend reads only inside a window
  read_in_window : assert property (@(posedge clk) disable iff (!rst_n)
    !bin_rd_valid || window_open[bin_rd_antenna]);

endmodule
