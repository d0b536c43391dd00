module axil_master (
  input  logic        clk,
  input  longint      core_cycle,
  input  real         drive_delay_ns,
  input  real         sample_delay_ns,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 40000;

  // core cycle of the last write's data handshake, for hold-off checks
  longint write_data_cycle;
  longint write_issue_cycle;
  int     errors;
  bit     busy;
  int     generation;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    errors = 0;
    busy = 1'b0;
    generation = 0;
  end

  // drops a transfer that a reset cut off, so that the next one starts clean, and makes the
  // task that carried it return at its next step without a verdict
  task automatic abandon();
    generation++;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // inputs change half a core cycle after a rising edge and outputs are read half a core cycle
  // before the next one, so neither meets an edge of the design
  task automatic drive_point();
    @(posedge clk);
    #(drive_delay_ns);
  endtask

  task automatic sample_point();
    #(sample_delay_ns);
  endtask

  // starts on the next rising edge, so a call right after a reset edge issues in its first cycle
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;
    int waited;
    int own;
    own = ++generation;
    busy = 1'b1;
    drive_point();
    write_issue_cycle = core_cycle;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      sample_point();
      address_now = awvalid && awready;
      data_now = wvalid && wready;
      drive_point();
      if (generation != own) begin
        response = 2'b11;
        return;
      end
      if (address_now) begin
        address_done = 1'b1;
        awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        write_data_cycle = core_cycle;
        wvalid = 1'b0;
      end
      if (++waited > TIMEOUT) begin
        $display("ERROR axil write 0x%04h: no address or data handshake", address);
        errors++;
        response = 2'b11;
        abandon();
        busy = 1'b0;
        return;
      end
    end
    // the response comes after both handshakes
    waited = 0;
    do begin
      sample_point();
      response_now = bvalid;
      response = bresp;
      drive_point();
      if (generation != own) begin
        response = 2'b11;
        return;
      end
      if (++waited > TIMEOUT) begin
        $display("ERROR axil write 0x%04h: no response", address);
        errors++;
        response = 2'b11;
        abandon();
        busy = 1'b0;
        return;
      end
    end while (!response_now);
    bready = 1'b0;
    busy = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit address_now;
    bit data_now;
    int waited;
    int own;
    own = ++generation;
    busy = 1'b1;
    drive_point();
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    address_done = 1'b0;
    waited = 0;
    forever begin
      sample_point();
      address_now = arvalid && arready;
      data_now = address_done && rvalid;
      data = rdata;
      response = rresp;
      drive_point();
      if (generation != own) begin
        response = 2'b11;
        return;
      end
      if (address_now) begin
        address_done = 1'b1;
        arvalid = 1'b0;
      end
      if (data_now)
        break;
      if (++waited > TIMEOUT) begin
        $display("ERROR axil read 0x%04h: no response", address);
        errors++;
        data = '0;
        response = 2'b11;
        abandon();
        busy = 1'b0;
        return;
      end
    end
    rready = 1'b0;
    busy = 1'b0;
  endtask

endmodule
