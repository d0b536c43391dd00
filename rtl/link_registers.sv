module link_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        creq_valid,
  input  logic        creq_write,
  input  logic [15:0] creq_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] creq_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        resp_error,
  output logic        restart_request,
  output logic [3:0]  sync_multiframe,
  output logic [9:0]  sync_offset,
  output logic [15:0] release_count,
  input  logic [3:0]  lanes_in_cgs,
  input  logic        waiting_for_sysref,
  input  logic        sync_released,
  input  logic        link_running,
  input  logic [15:0] release_at,
  input  logic [15:0] first_data_at,
  input  logic        release_error,
  input  logic        cgs_lost,
  input  logic        sysref_phase_error,
  input  logic        align_error,
  input  logic        lane_reset,
  input  logic [3:0]  code_error,
  input  logic [3:0]  fill_error
);

  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h0008;
  localparam logic [15:0] ADDRESS_SYNC_POINT    = 16'h0010;
  localparam logic [15:0] ADDRESS_RELEASE_COUNT = 16'h0014;
  localparam logic [15:0] ADDRESS_RELEASE_AT    = 16'h0018;
  localparam logic [15:0] ADDRESS_FIRST_DATA_AT = 16'h001C;

  localparam logic [3:0]  DEFAULT_SYNC_MULTIFRAME = 4'd1;
  localparam logic [9:0]  DEFAULT_SYNC_OFFSET     = 10'd332;
  localparam logic [15:0] DEFAULT_RELEASE_COUNT   = 16'd2545;

  // decode
  logic hit_control;
  logic hit_status;
  logic hit_sync_point;
  logic hit_release_count;
  logic hit_release_at;
  logic hit_first_data_at;
  logic hit_any;
  logic write_now;

  assign hit_control       = (creq_addr == ADDRESS_CONTROL);
  assign hit_status        = (creq_addr == ADDRESS_STATUS);
  assign hit_sync_point    = (creq_addr == ADDRESS_SYNC_POINT);
  assign hit_release_count = (creq_addr == ADDRESS_RELEASE_COUNT);
  assign hit_release_at    = (creq_addr == ADDRESS_RELEASE_AT);
  assign hit_first_data_at = (creq_addr == ADDRESS_FIRST_DATA_AT);
  assign hit_any           = hit_control || hit_status || hit_sync_point || hit_release_count || hit_release_at || hit_first_data_at;
  assign write_now         = creq_valid && creq_write;

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_multiframe <= DEFAULT_SYNC_MULTIFRAME;
      sync_offset     <= DEFAULT_SYNC_OFFSET;
      release_count   <= DEFAULT_RELEASE_COUNT;
      restart_request <= 1'b0;
    end else begin
      restart_request <= write_now && hit_control && creq_wdata[0];
      if (write_now && hit_sync_point) begin
        sync_multiframe <= creq_wdata[3:0];
        sync_offset     <= creq_wdata[25:16];
      end
      if (write_now && hit_release_count) begin
        release_count <= creq_wdata[15:0];
      end
    end
  end

  // sticky status, an event in the cycle of its clearing write stays set
  logic [15:0] sticky;
  logic [15:0] sticky_events;
  logic [15:0] sticky_clear;

  assign sticky_events = {fill_error, code_error, 3'd0, lane_reset, align_error, sysref_phase_error, cgs_lost, release_error};
  assign sticky_clear  = (write_now && hit_status) ? creq_wdata[23:8] : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 16'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_events;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (hit_status) begin
      read_value = {8'd0, sticky, 1'b0, link_running, sync_released, waiting_for_sysref, lanes_in_cgs};
    end else if (hit_sync_point) begin
      read_value = {6'd0, sync_offset, 12'd0, sync_multiframe};
    end else if (hit_release_count) begin
      read_value = {16'd0, release_count};
    end else if (hit_release_at) begin
      read_value = {16'd0, release_at};
    end else if (hit_first_data_at) begin
      read_value = {16'd0, first_data_at};
    end
  end

  // one response a request, in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= 32'd0;
    end else begin
      resp_valid <= creq_valid;
      resp_error <= creq_valid && !hit_any;
      resp_rdata <= (creq_valid && !creq_write) ? read_value : 32'd0;
    end
  end

endmodule
