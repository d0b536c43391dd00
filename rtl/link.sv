module link (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   lane_clk,
  input  logic [3:0]   lane_rst_n,
  input  logic [3:0]   lane_rst_seen_n,
  input  logic [39:0]  lane_data_0,
  input  logic [39:0]  lane_data_1,
  input  logic [39:0]  lane_data_2,
  input  logic [39:0]  lane_data_3,
  input  logic         sysref,
  output logic         sync_n,
  input  logic         creq_valid,
  input  logic         creq_write,
  input  logic [15:0]  creq_addr,
  input  logic [31:0]  creq_wdata,
  output logic         resp_valid,
  output logic [31:0]  resp_rdata,
  output logic         resp_error,
  output logic         hist_wr_en,
  output logic [7:0]   hist_wr_addr,
  output logic [127:0] hist_wr_data_0,
  output logic [127:0] hist_wr_data_1,
  output logic         sample_tick,
  output logic         data_start,
  output logic         link_running
);

  localparam int BIT_FIRST = 38;

  logic [3:0][39:0] lane_data;

  assign lane_data = {lane_data_3, lane_data_2, lane_data_1, lane_data_0};

  // lanes and elastic buffers
  logic [3:0]       lane_cgs;
  logic [3:0]       write_restart;
  logic [3:0]       write_valid;
  logic [3:0][45:0] write_word;
  logic [3:0][45:0] read_word;
  logic [3:0][39:0] read_used;
  logic [3:0][5:0]  buffer_fill;
  logic [3:0]       head_first;
  logic             read_restart;
  logic             read_prefetch;
  logic             read_advance;
  logic             read_capture;
  logic             read_cadence;
  logic             read_window;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_rx u_lane_rx (
      .clk           (lane_clk[lane]),
      .rst_n         (lane_rst_n[lane]),
      .lane_data     (lane_data[lane]),
      .sync_n        (sync_n),
      .cgs           (lane_cgs[lane]),
      .write_restart (write_restart[lane]),
      .write_valid   (write_valid[lane]),
      .write_word    (write_word[lane])
    );

    eb u_eb (
      .write_clk     (lane_clk[lane]),
      .write_rst_n   (lane_rst_n[lane]),
      .write_restart (write_restart[lane]),
      .write_valid   (write_valid[lane]),
      .write_word    (write_word[lane]),
      .read_clk      (core_clk),
      .read_rst_n    (core_rst_n),
      .read_restart  (read_restart),
      .read_prefetch (read_prefetch),
      .read_advance  (read_advance),
      .read_window   (read_window),
      .scan_en       (scan_en),
      .read_word     (read_word[lane]),
      .read_fill     (buffer_fill[lane])
    );

    assign head_first[lane] = read_word[lane][BIT_FIRST];
    assign read_used[lane]  = read_word[lane][39:0];
  end

  // release
  logic        restart_request;
  logic [3:0]  sync_multiframe;
  logic [9:0]  sync_offset;
  logic [15:0] release_count;
  logic [3:0]  lanes_in_cgs;
  logic        waiting_for_sysref;
  logic [15:0] release_at;
  logic [15:0] first_data_at;
  logic        release_error;
  logic        cgs_lost;
  logic        sysref_phase_error;
  logic        lane_reset;
  logic [3:0]  fill_error;

  link_release u_release (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .lane_rst_seen_n    (lane_rst_seen_n),
    .lane_cgs           (lane_cgs),
    .sysref             (sysref),
    .sync_n             (sync_n),
    .sync_multiframe    (sync_multiframe),
    .sync_offset        (sync_offset),
    .release_count      (release_count),
    .restart_request    (restart_request),
    .head_first         (head_first),
    .buffer_fill        (buffer_fill),
    .first_data_write   (data_start),
    .read_restart       (read_restart),
    .read_prefetch      (read_prefetch),
    .read_advance       (read_advance),
    .read_capture       (read_capture),
    .read_cadence       (read_cadence),
    .read_window        (read_window),
    .link_running       (link_running),
    .lanes_in_cgs       (lanes_in_cgs),
    .waiting_for_sysref (waiting_for_sysref),
    .release_at         (release_at),
    .first_data_at      (first_data_at),
    .release_error      (release_error),
    .cgs_lost           (cgs_lost),
    .sysref_phase_error (sysref_phase_error),
    .lane_reset         (lane_reset),
    .fill_error         (fill_error)
  );

  // samples into history
  logic       align_error;
  logic [3:0] code_error;

  sample_path u_sample_path (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .active         (!read_restart),
    .capture        (read_capture),
    .take           (read_advance),
    .cadence        (read_cadence),
    .read_word      (read_used),
    .hist_wr_en     (hist_wr_en),
    .hist_wr_addr   (hist_wr_addr),
    .hist_wr_data_0 (hist_wr_data_0),
    .hist_wr_data_1 (hist_wr_data_1),
    .sample_tick    (sample_tick),
    .data_start     (data_start),
    .align_error    (align_error),
    .code_error     (code_error)
  );

  // registers
  link_registers u_registers (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .creq_valid         (creq_valid),
    .creq_write         (creq_write),
    .creq_addr          (creq_addr),
    .creq_wdata         (creq_wdata),
    .resp_valid         (resp_valid),
    .resp_rdata         (resp_rdata),
    .resp_error         (resp_error),
    .restart_request    (restart_request),
    .sync_multiframe    (sync_multiframe),
    .sync_offset        (sync_offset),
    .release_count      (release_count),
    .lanes_in_cgs       (lanes_in_cgs),
    .waiting_for_sysref (waiting_for_sysref),
    .sync_released      (sync_n),
    .link_running       (link_running),
    .release_at         (release_at),
    .first_data_at      (first_data_at),
    .release_error      (release_error),
    .cgs_lost           (cgs_lost),
    .sysref_phase_error (sysref_phase_error),
    .align_error        (align_error),
    .lane_reset         (lane_reset),
    .code_error         (code_error),
    .fill_error         (fill_error)
  );

endmodule
