module axil_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // request to the bridge
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_link,
  output logic        request_frontend,
  output logic        request_bank,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4A444443;

  logic write_accept;
  logic access_error;
  logic write_turn;

  // one access at a time
  logic idle;
  logic write_waiting;
  logic take_write;
  logic take_read;
  logic take;

  assign idle = !(request_valid || s_axil_arready || write_accept || s_axil_bvalid || s_axil_rvalid);
  assign write_waiting = s_axil_awvalid && s_axil_wvalid;
  assign take_write = idle && write_waiting && (write_turn || !s_axil_arvalid);
  assign take_read = idle && s_axil_arvalid && !take_write;
  assign take = take_write || take_read;

  // region decode
  logic [15:0] address;
  logic        id_hit;
  logic        link_hit;
  logic        frontend_hit;
  logic        bank_hit;
  logic        strobe_error;
  logic        core_access;
  logic        local_error;

  assign address = take_write ? s_axil_awaddr : s_axil_araddr;
  assign id_hit = address == '0;
  assign link_hit = address[15:8] == '0 && address[7:2] != '0;
  assign frontend_hit = address[15:12] == '0 && address[11:8] != '0;
  assign bank_hit = address[15:12] == 4'b0001;
  assign strobe_error = take_write && s_axil_wstrb != 4'b1111;
  assign core_access = !strobe_error && (link_hit || frontend_hit || bank_hit);
  assign local_error = strobe_error || !(id_hit || link_hit || frontend_hit || bank_hit);

  logic response_taken;

  assign response_taken = request_valid && response_valid;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      s_axil_arready <= 1'b0;
      write_accept   <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      access_error   <= 1'b0;
      write_turn     <= 1'b0;
    end else begin
      if (take) begin
        request_valid <= core_access;
      end else if (response_valid) begin
        request_valid <= 1'b0;
      end

      s_axil_arready <= take_read;

      if (take) begin
        write_accept <= take_write && !core_access;
      end else begin
        write_accept <= response_taken && request_write;
      end

      if (write_accept) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if ((s_axil_arready && !request_valid) || (response_taken && !request_write)) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end

      if (take) begin
        access_error <= local_error;
      end else if (response_taken) begin
        access_error <= response_error;
      end

      if (take) begin
        write_turn <= take_read;
      end
    end
  end

  // access fields and read data
  always_ff @(posedge clk) begin
    if (take) begin
      request_write    <= take_write;
      request_addr     <= address;
      request_wdata    <= s_axil_wdata;
      request_link     <= link_hit;
      request_frontend <= frontend_hit;
      request_bank     <= bank_hit;
    end

    if (take_read && id_hit) begin
      s_axil_rdata <= ID_VALUE;
    end else if (response_taken && !request_write) begin
      s_axil_rdata <= response_rdata;
    end
  end

  assign s_axil_awready = write_accept;
  assign s_axil_wready = write_accept;
  assign s_axil_bresp = {access_error, 1'b0};
  assign s_axil_rresp = {access_error, 1'b0};

endmodule
