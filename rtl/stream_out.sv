module stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [5:0]  push_tuser,
  input  logic [31:0] push_tdata,
  input  logic        clear_status,
  output logic [15:0] dropped,
  output logic        overflow,
  output logic [6:0]  high_water,
  output logic [31:0] m_axis_tdata,
  output logic [5:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // tvalid falls with the reset itself, not at the next edge
  logic output_valid;

  assign m_axis_tvalid = output_valid && rst_n;

  localparam int DEPTH = 64;

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  fill;
  logic        full;
  logic        empty;
  logic        accept;
  logic        take;
  logic [6:0]  fill_kept;
  logic [6:0]  fill_taken;

  assign full = fill[6];
  assign empty = fill == 7'd0;
  assign accept = push_valid && !full;

  // the output register loads whenever it is empty or being emptied
  assign take = !empty && (!output_valid || m_axis_tready);

  // m_axis_tready comes late in the cycle, so both next fills are formed ahead and take only selects
  assign fill_kept = accept ? fill + 7'd1 : fill;
  assign fill_taken = accept ? fill : fill - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (accept)
        write_pointer <= write_pointer + 6'd1;
      if (take)
        read_pointer <= read_pointer + 6'd1;
      fill <= take ? fill_taken : fill_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      output_valid <= 1'b0;
    else if (take)
      output_valid <= 1'b1;
    else if (m_axis_tready)
      output_valid <= 1'b0;
  end

  // entries, one clock gate each
  logic [37:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [37:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == 6'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_tuser, push_tdata};
    end

    assign entry[index] = value;
  end

  // output register
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // read as an and-or tree on the decoded pointer
  logic [63:0] read_select;
  logic [37:0] head;

  assign read_select = 64'd1 << read_pointer;

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entry[index] & {38{read_select[index]}});
    end
  end

  always_ff @(posedge output_clk) begin
    {m_axis_tuser, m_axis_tdata} <= head;
  end

  // largest fill since the reset or the last clear
  always_ff @(posedge clk) begin
    if (!rst_n)
      high_water <= '0;
    else if (clear_status || fill > high_water)
      high_water <= fill;
  end

  // dropped samples
  logic drop;

  assign drop = push_valid && full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
      overflow <= 1'b0;
    end else if (clear_status) begin
      dropped <= 16'(drop);
      overflow <= drop;
    end else if (drop) begin
      overflow <= 1'b1;
      if (dropped != 16'hFFFF)
        dropped <= dropped + 16'd1;
    end
  end

endmodule
