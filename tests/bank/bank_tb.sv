`timescale 1ns/1ps

module bank_tb;

  localparam real Period  = 0.941176;
  localparam int  Samples = 1200;
  localparam int  Cases   = 3;
  localparam int  MinimumWindow = 390;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         creq_valid;
  logic         creq_write;
  logic [15:0]  creq_addr;
  logic [31:0]  creq_wdata;
  logic         resp_valid;
  logic [31:0]  resp_rdata;
  logic         resp_error;
  logic         hist_wr_en;
  logic [7:0]   hist_wr_addr;
  logic [127:0] hist_wr_data_0;
  logic [127:0] hist_wr_data_1;
  logic         sample_tick;
  logic         data_start;
  logic         link_running;
  logic [1:0]   window_open;
  logic [1:0]   window_start;
  logic         bin_rd_valid;
  logic         bin_rd_antenna;
  logic [7:0]   bin_rd_bin;
  logic [31:0]  bin_rd_data;

  always #(Period / 2.0) clk = !clk;

  filter_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .creq_valid     (creq_valid),
    .creq_write     (creq_write),
    .creq_addr      (creq_addr),
    .creq_wdata     (creq_wdata),
    .resp_valid     (resp_valid),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error),
    .hist_wr_en     (hist_wr_en),
    .hist_wr_addr   (hist_wr_addr),
    .hist_wr_data_0 (hist_wr_data_0),
    .hist_wr_data_1 (hist_wr_data_1),
    .sample_tick    (sample_tick),
    .data_start     (data_start),
    .link_running   (link_running),
    .window_open    (window_open),
    .window_start   (window_start),
    .bin_rd_valid   (bin_rd_valid),
    .bin_rd_antenna (bin_rd_antenna),
    .bin_rd_bin     (bin_rd_bin),
    .bin_rd_data    (bin_rd_data)
  );

  // vectors of the current case
  string       cases;
  int          hops [Cases] = '{4, 3, 2};
  int          abort_delay [Cases] = '{300, 100, 1500};
  logic [16:0] coefficients [512];
  logic [31:0] samples_0 [Samples];
  logic [31:0] samples_1 [Samples];
  logic [31:0] expected [8 * 512];
  int          current_case;
  int          errors;
  int          cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic load_case(input int number);
    $readmemh($sformatf("%s/coefficients_%0d.hex", cases, number), coefficients);
    $readmemh($sformatf("%s/samples_%0d_0.hex", cases, number), samples_0);
    $readmemh($sformatf("%s/samples_%0d_1.hex", cases, number), samples_1);
    $readmemh($sformatf("%s/bins_%0d.hex", cases, number), expected);
    current_case = number;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at cycle %0d: %s", cycle, text);
  endtask

  // register requests, held until the response; the bench's own threads drive on the falling edge
  int request_latency_max;

  task automatic request(input logic write, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge clk);
    creq_valid = 1'b1;
    creq_write = write;
    creq_addr  = address;
    creq_wdata = data;
    @(negedge clk);
    creq_valid = 1'b0;
    waited = 1;
    while (!resp_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 2656)
        $fatal(1, "no response to a request at 0x%04x", address);
    end
    read_data = resp_rdata;
    error     = resp_error;
    if (waited > request_latency_max)
      request_latency_max = waited;
    @(negedge clk);
    if (resp_valid)
      fail("response longer than one cycle");
  endtask

  task automatic write_coefficient(input int index, input logic [16:0] value, input logic expect_error);
    logic [31:0] unused_data;
    logic        error;
    request(1'b1, 16'h1000 + 16'(4 * index), {15'd0, value}, unused_data, error);
    if (error !== expect_error)
      fail($sformatf("write of coefficient %0d: error %b", index, error));
  endtask

  task automatic check_coefficient(input int index, input logic [16:0] value);
    logic [31:0] data;
    logic        error;
    request(1'b0, 16'h1000 + 16'(4 * index), 32'd0, data, error);
    if (error || (data !== {15'd0, value}))
      fail($sformatf("coefficient %0d reads %h error %b, expected %h", index, data, error, value));
  endtask

  task automatic expect_slave_error(input logic write, input logic [15:0] address);
    logic [31:0] data;
    logic        error;
    request(write, address, 32'h0001_2345, data, error);
    if (!error || (data !== 32'd0))
      fail($sformatf("access to 0x%04x gave error %b data %h", address, error, data));
  endtask

  task automatic load_coefficients;
    for (int pair = 0; pair < 256; pair++) begin
      write_coefficient(2 * pair, coefficients[2 * pair], 1'b0);
      write_coefficient(2 * pair + 1, coefficients[2 * pair + 1], 1'b0);
    end
  endtask

  // register map checks before the first case
  task automatic check_registers;
    expect_slave_error(1'b0, 16'h1800);
    expect_slave_error(1'b1, 16'h1ffc);
    expect_slave_error(1'b0, 16'h1002);
    expect_slave_error(1'b1, 16'h1005);
    write_coefficient(20, 17'h0abcd, 1'b0);
    write_coefficient(21, 17'h1f00f, 1'b0);
    check_coefficient(20, 17'h0abcd);
    check_coefficient(21, 17'h1f00f);
    // an even write alone leaves the RAM as it was
    write_coefficient(30, 17'h00000, 1'b0);
    write_coefficient(31, 17'h00000, 1'b0);
    write_coefficient(30, 17'h12345, 1'b0);
    check_coefficient(30, 17'h00000);
    // an odd write takes the last even value, whatever its index
    write_coefficient(41, 17'h00777, 1'b0);
    check_coefficient(40, 17'h12345);
    check_coefficient(41, 17'h00777);
  endtask

  // sample source: ILAS clearing, then data words at the 10625/256 cadence
  logic streaming;
  logic clearing;
  int   stream_cycle;
  int   word;
  int   clear_address;
  logic [63:0] held_0;
  logic [63:0] held_1;

  function automatic int word_cycle(input int index);
    return (index * 10625) / 256 + 3;
  endfunction

  always @(posedge clk) begin
    hist_wr_en  <= 1'b0;
    sample_tick <= 1'b0;
    data_start  <= 1'b0;
    if (clearing) begin
      hist_wr_en     <= 1'b1;
      hist_wr_addr   <= 8'(clear_address);
      hist_wr_data_0 <= '0;
      hist_wr_data_1 <= '0;
      clear_address  <= clear_address + 1;
    end else if (streaming) begin
      stream_cycle <= stream_cycle + 1;
      if ((stream_cycle == word_cycle(word)) && (2 * word + 1 < Samples)) begin
        hist_wr_en   <= 1'b1;
        sample_tick  <= 1'b1;
        data_start   <= (word == 0);
        hist_wr_addr <= 8'(word / 2);
        if (word % 2 == 0) begin
          hist_wr_data_0 <= {64'd0, samples_0[2 * word + 1], samples_0[2 * word]};
          hist_wr_data_1 <= {64'd0, samples_1[2 * word + 1], samples_1[2 * word]};
          held_0         <= {samples_0[2 * word + 1], samples_0[2 * word]};
          held_1         <= {samples_1[2 * word + 1], samples_1[2 * word]};
        end else begin
          hist_wr_data_0 <= {samples_0[2 * word + 1], samples_0[2 * word], held_0};
          hist_wr_data_1 <= {samples_1[2 * word + 1], samples_1[2 * word], held_1};
        end
        word <= word + 1;
      end
    end
  end

  // frontend: read every bin of each window in a scrambled order with gaps
  int   windows_seen;
  int   window_index [2];
  int   reads_left;
  int   read_step;
  logic reading;
  logic read_antenna;
  int   read_window;
  logic [2:0]  pending_valid;
  logic [31:0] pending_expected [3];
  int          pending_bin [3];
  int          bins_checked;

  always @(posedge clk) begin
    bin_rd_valid <= 1'b0;
    for (int antenna = 0; antenna < 2; antenna++) begin
      if (window_start[antenna] && rst_n) begin
        if (reading)
          fail("window opened during another read-out");
        if (window_index[antenna] < hops[current_case]) begin
          reading      <= 1'b1;
          read_antenna <= antenna[0];
          read_window  <= 2 * window_index[antenna] + antenna;
          reads_left   <= 256;
          read_step    <= 0;
        end
        if (windows_seen % 2 != antenna)
          fail($sformatf("window of antenna %0d out of order", antenna));
        window_index[antenna] <= window_index[antenna] + 1;
        windows_seen          <= windows_seen + 1;
      end
    end
    if (reading && (reads_left > 0)) begin
      read_step <= read_step + 1;
      if (read_step % 17 != 16) begin
        bin_rd_valid   <= 1'b1;
        bin_rd_antenna <= read_antenna;
        bin_rd_bin     <= 8'((256 - reads_left) * 167 + 13 * read_window);
        reads_left     <= reads_left - 1;
      end
    end else if (reading) begin
      reading <= 1'b0;
    end
  end

  // bin data exactly three cycles after the request
  always @(posedge clk) begin
    pending_valid <= {pending_valid[1:0], bin_rd_valid};
    pending_bin[0]      <= int'(bin_rd_bin) + 256 * read_window;
    pending_expected[0] <= expected[256 * read_window + int'(bin_rd_bin)];
    for (int index = 1; index < 3; index++) begin
      pending_bin[index]      <= pending_bin[index - 1];
      pending_expected[index] <= pending_expected[index - 1];
    end
    if (pending_valid[2]) begin
      bins_checked <= bins_checked + 1;
      if (bin_rd_data !== pending_expected[2])
        fail($sformatf("case %0d window %0d bin %0d reads %h, expected %h", current_case,
                       pending_bin[2] / 256, pending_bin[2] % 256, bin_rd_data, pending_expected[2]));
    end
  end

  // window lengths
  int open_length [2];
  int shortest_window;

  always @(posedge clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      if (window_open[antenna]) begin
        open_length[antenna] <= open_length[antenna] + 1;
        if ((open_length[antenna] == 0) && !window_start[antenna])
          fail("window opened without window_start");
      end else if (open_length[antenna] != 0) begin
        open_length[antenna] <= 0;
        if (link_running && (open_length[antenna] < shortest_window))
          shortest_window <= open_length[antenna];
        if (link_running && (open_length[antenna] < MinimumWindow))
          fail($sformatf("antenna %0d window open for %0d cycles", antenna, open_length[antenna]));
      end
      if (window_start[antenna] && !window_open[antenna])
        fail("window_start outside the window");
    end
  end

  // coefficient reads while the bank runs, to use the MAC's free cycles
  logic background_reads;

  initial begin
    logic [31:0] data;
    logic        error;
    int          index;
    forever begin
      @(negedge clk);
      if (background_reads) begin
        index = $urandom_range(511);
        repeat ($urandom_range(200)) @(negedge clk);
        if (background_reads) begin
          request(1'b0, 16'h1000 + 16'(4 * index), 32'd0, data, error);
          if (error || (data !== {15'd0, coefficients[index]}))
            fail($sformatf("coefficient %0d reads %h while running", index, data));
        end
      end
    end
  end

  task automatic run_case(input int number);
    load_case(number);
    load_coefficients();
    @(negedge clk);
    clear_address = 0;
    clearing      = 1'b1;
    wait (clear_address == 256);
    @(negedge clk);
    clearing = 1'b0;
    @(negedge clk);
    window_index[0]  = 0;
    window_index[1]  = 0;
    windows_seen     = 0;
    stream_cycle     = 0;
    word             = 0;
    link_running     = 1'b1;
    streaming        = 1'b1;
    background_reads = 1'b1;
    wait ((window_index[1] == hops[number]) && !reading);
    repeat (abort_delay[number]) @(negedge clk);
    background_reads = 1'b0;
    wait (!creq_valid && !resp_valid);
    @(negedge clk);
    link_running = 1'b0;
    streaming    = 1'b0;
    @(negedge clk);
    if (window_open != 2'b00)
      fail("window still open after the link stopped");
    repeat (3000) begin
      @(negedge clk);
      if ((window_open != 2'b00) || (window_start != 2'b00))
        fail("window while the link is stopped");
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "build/bank/cases";
    errors              = 0;
    cycle               = 0;
    rst_n               = 1'b0;
    creq_valid          = 1'b0;
    creq_write          = 1'b0;
    creq_addr           = '0;
    creq_wdata          = '0;
    link_running        = 1'b0;
    streaming           = 1'b0;
    clearing            = 1'b0;
    background_reads    = 1'b0;
    reading             = 1'b0;
    pending_valid       = '0;
    bins_checked        = 0;
    open_length         = '{0, 0};
    shortest_window     = 100000;
    request_latency_max = 0;
    current_case        = 0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check_registers();
    for (int number = 0; number < Cases; number++)
      run_case(number);
    if (bins_checked != 256 * 2 * hops.sum())
      fail($sformatf("%0d bins checked", bins_checked));
    $display("bins checked %0d, shortest window %0d cycles, longest register access %0d cycles",
             bins_checked, shortest_window, request_latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(Period * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
