module coef_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mac_read,
  input  logic [8:0]         mac_index,
  output logic signed [16:0] coefficient,
  input  logic               creq_valid,
  input  logic               creq_write,
  input  logic [11:0]        creq_addr,
  input  logic [16:0]        creq_wdata,
  output logic               resp_valid,
  output logic [31:0]        resp_rdata,
  output logic               resp_error
);

  logic        request_bad;
  logic        request_hold;
  logic        access_pending;
  logic        access_slot;
  logic [2:0]  access_flight;
  logic [16:0] held_even;
  logic [8:0]  access_index;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic        ram_half;
  logic [33:0] ram_write_data;
  logic [33:0] ram_read_data;
  logic        read_half;

  // request decode
  assign access_index = creq_addr[10:2];
  assign request_bad  = creq_addr[11] || (creq_addr[1:0] != 2'b00);
  assign request_hold = creq_write && !access_index[0];

  // register accesses take the cycles that the MAC leaves free
  assign access_slot = access_pending && !mac_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_flight  <= '0;
    end else begin
      if (creq_valid && !request_bad && !request_hold)
        access_pending <= 1'b1;
      else if (access_slot)
        access_pending <= 1'b0;
      access_flight <= {access_flight[1:0], access_slot};
    end
  end

  // an even index waits here for its odd partner, which writes the pair
  always_ff @(posedge clk) begin
    if (!rst_n)
      held_even <= '0;
    else if (creq_valid && !request_bad && request_hold)
      held_even <= creq_wdata[16:0];
  end

  // address stage beside the RAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= mac_read || access_slot;
      ram_write  <= access_slot && creq_write;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_read) begin
      ram_address <= mac_index[8:1];
      ram_half    <= mac_index[0];
    end else if (access_slot) begin
      ram_address <= access_index[8:1];
      ram_half    <= access_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (access_slot)
      ram_write_data <= {creq_wdata[16:0], held_even};
  end

  mem_coef u_memory (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // read data stage
  always_ff @(posedge clk) begin
    read_half   <= ram_half;
    coefficient <= read_half ? $signed(ram_read_data[33:17]) : $signed(ram_read_data[16:0]);
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_valid <= (creq_valid && (request_bad || request_hold)) || access_flight[2];
      resp_error <= creq_valid && request_bad;
      resp_rdata <= (access_flight[2] && !creq_write) ? {15'd0, coefficient} : 32'd0;
    end
  end

endmodule
