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
    generation = 0;
  end

  // drops a transfer that a reset cut off, so that the next one starts clean, and makes the
  // task that carried it return at its next step without a verdict
  function automatic void abandon();
    generation++;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endfunction

  // after each wait for a handshake: true when a reset abandoned the access, or when the
  // wait ran past the time-out, which counts as an error and drops the access
  function automatic bit ended(input int own, inout int waited, input string kind,
                               input logic [15:0] address, input string missing);
    if (generation != own)
      return 1'b1;
    if (++waited <= TIMEOUT)
      return 1'b0;
    $display("ERROR axil %s 0x%04h: %s", kind, address, missing);
    errors++;
    abandon();
    return 1'b1;
  endfunction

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
      if (ended(own, waited, "write", address, "no address or data handshake")) begin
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
    end
    // the response comes after both handshakes
    waited = 0;
    do begin
      sample_point();
      response_now = bvalid;
      response = bresp;
      drive_point();
      if (ended(own, waited, "write", address, "no response")) begin
        response = 2'b11;
        return;
      end
    end while (!response_now);
    bready = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit address_now;
    bit data_now;
    int waited;
    int own;
    own = ++generation;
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
      if (ended(own, waited, "read", address, "no response")) begin
        data = '0;
        response = 2'b11;
        return;
      end
      if (address_now) begin
        address_done = 1'b1;
        arvalid = 1'b0;
      end
      if (data_now)
        break;
    end
    rready = 1'b0;
  endtask

endmodule
