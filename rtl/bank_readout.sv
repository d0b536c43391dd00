module bank_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_rd_valid,
  input  logic        bin_rd_antenna,
  input  logic [7:0]  bin_rd_bin,
  input  logic [1:0]  hop_parity,
  output logic [1:0]  rd_en,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data_0,
  input  logic [63:0] rd_data_1,
  output logic [31:0] bin_rd_data
);

  // the bank reads at the request's own edge, bin k sitting at transform position bitreverse(k),
  // so the half select and the sign get a cycle each
  logic request_valid;
  logic request_antenna;
  logic request_half;
  logic request_negate;

  assign rd_en   = {bin_rd_valid && bin_rd_antenna, bin_rd_valid && !bin_rd_antenna};
  assign rd_addr = {bin_rd_bin[0], bin_rd_bin[1], bin_rd_bin[2], bin_rd_bin[3],
                    bin_rd_bin[4], bin_rd_bin[5], bin_rd_bin[6]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= bin_rd_valid;
  end

  always_ff @(posedge clk) begin
    if (bin_rd_valid) begin
      request_antenna <= bin_rd_antenna;
      request_half    <= bin_rd_bin[7];
      request_negate  <= bin_rd_bin[0] && hop_parity[bin_rd_antenna];
    end
  end

  // half select
  logic        data_valid;
  logic        data_negate;
  logic [63:0] word;
  logic [31:0] value;

  assign word = request_antenna ? rd_data_1 : rd_data_0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      data_negate <= request_negate;
      value       <= request_half ? word[63:32] : word[31:0];
    end
  end

  // the (-1)^(k m) sign
  always_ff @(posedge clk) begin
    if (data_valid)
      bin_rd_data <= data_negate ? {negate(value[31:16]), negate(value[15:0])} : value;
  end

  // two's complement negation cannot overflow, because only bin 0 can hold -32768
  function automatic logic [15:0] negate(input logic [15:0] component);
    return 16'(-component);
  endfunction

endmodule
