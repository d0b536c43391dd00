module eb (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_restart,
  input  logic        write_valid,
  input  logic [45:0] write_word,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_restart,
  input  logic        read_prefetch,
  input  logic        read_advance,
  input  logic        read_window,
  input  logic        scan_en,
  output logic [45:0] read_word,
  output logic [5:0]  read_fill
);

  localparam int ERROR_BIT = 39;

  function automatic logic [5:0] to_gray(input logic [5:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] count;
    count[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      count[bit_index] = count[bit_index+1] ^ gray[bit_index];
    end
    return count;
  endfunction

  // write side
  logic [5:0]  write_count;
  logic [5:0]  write_gray;
  logic [5:0]  read_gray;
  logic [5:0]  read_gray_lane;
  logic [5:0]  read_count_lane;
  logic [5:0]  write_space_used;
  logic        full;
  logic        dropped;
  logic        write_enable;
  logic [45:0] write_data;

  sync_bit #(.WIDTH(6)) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_lane)
  );

  assign read_count_lane  = from_gray(read_gray_lane);
  assign write_space_used = write_count - read_count_lane;
  assign full             = (write_space_used >= 6'd32);
  assign write_enable     = write_valid && !write_restart && !full;

  // a word lost to a full buffer marks the next word written
  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_restart) begin
      write_count <= 6'd0;
      write_gray  <= 6'd0;
      dropped     <= 1'b0;
    end else if (write_valid) begin
      if (full) begin
        dropped <= 1'b1;
      end else begin
        write_count <= write_count + 6'd1;
        write_gray  <= to_gray(write_count + 6'd1);
        dropped     <= 1'b0;
      end
    end
  end

  always_comb begin
    write_data            = write_word;
    write_data[ERROR_BIT] = write_word[ERROR_BIT] || dropped;
  end

  // read side
  logic [5:0] write_gray_core;
  logic [5:0] write_count_core;
  logic [5:0] read_count;
  logic [5:0] next_count;
  logic [5:0] next_gray;
  logic [4:0] read_address;
  logic       read_enable;

  sync_bit #(.WIDTH(6)) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  assign write_count_core = from_gray(write_gray_core);

  // the head word waits on the read port, so an advance only loads the next one
  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_restart) begin
      read_count <= 6'd0;
      read_gray  <= 6'd0;
      next_count <= 6'd1;
      next_gray  <= 6'd1;
    end else if (read_advance) begin
      read_count <= next_count;
      read_gray  <= next_gray;
      next_count <= next_count + 6'd1;
      next_gray  <= to_gray(next_count + 6'd1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_fill <= 6'd0;
    end else begin
      read_fill <= write_count_core - read_count;
    end
  end

  assign read_address = read_prefetch ? read_count[4:0] : next_count[4:0];
  assign read_enable  = read_prefetch || read_advance;

  // The read port's clock runs only in the cycles of the read window, a registered superset of the
  // read enable that the release unit gives without the release decision. The memory charges its
  // clock pin on every edge whatever the enable, so the gate saves that power on the cycles between
  // lane words; the release decision stays on the enable pin alone.
  logic read_memory_clk;

  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_window),
    .test_enable (scan_en),
    .gated_clk   (read_memory_clk)
  );

  // the window covers every read; a read outside it would be lost
  assert property (@(posedge read_clk) !read_enable || read_window);

  mem_eb u_buffer (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_count[4:0]),
    .write_data    (write_data),
    .read_clk      (read_memory_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word)
  );

endmodule
