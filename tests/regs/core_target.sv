module core_target #(
  parameter logic [15:0] BASE = 16'h0000,
  parameter int          WORDS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        creq_valid,
  input  logic        creq_write,
  input  logic [15:0] creq_addr,
  input  logic [31:0] creq_wdata,
  input  logic        hold_writes,
  input  int          delay_min,
  input  int          delay_max,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        resp_error,
  output int          request_count,
  output int          write_count
);

  logic [31:0] memory [WORDS];
  logic        busy;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  int          countdown;
  int          delay;

  // contents survive a core reset, so that a lost write can be told from a done one
  initial begin
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = {BASE, 16'(i)} ^ 32'h5A5A_0000;
    end
    request_count = 0;
    write_count = 0;
  end

  function automatic logic implemented(input logic [15:0] address);
    return address[1:0] == 2'b00 && address >= BASE && address < BASE + 16'(4 * WORDS);
  endfunction

  task automatic finish(input logic write, input logic [15:0] address, input logic [31:0] data);
    int index;
    index = int'(address - BASE) / 4;
    resp_valid <= 1'b1;
    resp_error <= !implemented(address);
    resp_rdata <= 32'hDEAD_BEEF;
    if (implemented(address)) begin
      if (write) begin
        memory[index] <= data;
        write_count <= write_count + 1;
      end else begin
        resp_rdata <= memory[index];
      end
    end
  endtask

  always @(posedge clk) begin
    resp_valid <= 1'b0;
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      if (busy) begin
        if (creq_write != held_write || creq_addr != held_addr || (held_write && creq_wdata != held_wdata)) begin
          $error("target %h: request fields changed before the response", BASE);
        end
        if (countdown > 0) begin
          countdown <= countdown - 1;
        end else if (!(held_write && hold_writes)) begin
          busy <= 1'b0;
          finish(held_write, held_addr, held_wdata);
        end
      end

      if (creq_valid) begin
        if (busy) begin
          $error("target %h: second request while busy", BASE);
        end
        request_count <= request_count + 1;
        delay = $urandom_range(delay_max, delay_min);
        if (delay == 0 && !(creq_write && hold_writes)) begin
          finish(creq_write, creq_addr, creq_wdata);
        end else begin
          busy <= 1'b1;
          countdown <= delay - 1;
          held_write <= creq_write;
          held_addr <= creq_addr;
          held_wdata <= creq_wdata;
        end
      end
    end
  end

endmodule
