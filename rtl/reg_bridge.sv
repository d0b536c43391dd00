module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_rst_seen_n,

  // request from the ctrl side
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic        request_link,
  input  logic        request_frontend,
  input  logic        request_bank,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // targets
  output logic        creq_valid,
  output logic        creq_write,
  output logic [15:0] creq_addr,
  output logic [31:0] creq_wdata,
  output logic        creq_link,
  output logic        creq_bank,
  output logic        creq_frontend,
  input  logic        link_resp_valid,
  input  logic [31:0] link_resp_rdata,
  input  logic        link_resp_error,
  input  logic        bank_resp_valid,
  input  logic [31:0] bank_resp_rdata,
  input  logic        bank_resp_error,
  input  logic        frontend_resp_valid,
  input  logic [31:0] frontend_resp_rdata,
  input  logic        frontend_resp_error
);

  logic busy;
  logic stale;
  logic launch;
  logic answer;

  // the ctrl side holds request_valid until it has taken the response, so a new
  // request is only launched after it has dropped once
  assign launch = request_valid && !busy && !response_valid;
  assign answer = link_resp_valid || bank_resp_valid || frontend_resp_valid;

  // a single target answers in a cycle
  logic [31:0] answer_rdata;
  logic        answer_error;

  assign answer_rdata = ({32{link_resp_valid}} & link_resp_rdata)
                      | ({32{bank_resp_valid}} & bank_resp_rdata)
                      | ({32{frontend_resp_valid}} & frontend_resp_rdata);
  assign answer_error = (link_resp_valid && link_resp_error)
                     || (bank_resp_valid && bank_resp_error)
                     || (frontend_resp_valid && frontend_resp_error);

  // reset leaves an SLVERR response standing, which answers a request that the
  // ctrl side issued before it could see this reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      response_valid <= 1'b1;
      response_error <= 1'b1;
      creq_valid     <= 1'b0;
      creq_link      <= 1'b0;
      creq_bank      <= 1'b0;
      creq_frontend  <= 1'b0;
    end else begin
      creq_valid    <= launch;
      creq_link     <= launch && request_link;
      creq_bank     <= launch && request_bank;
      creq_frontend <= launch && request_frontend;

      if (launch) begin
        busy <= 1'b1;
      end else if (answer) begin
        busy <= 1'b0;
      end

      if (busy && answer && !stale) begin
        response_valid <= 1'b1;
      end else if (!request_valid) begin
        response_valid <= 1'b0;
      end

      if (answer) begin
        response_error <= answer_error;
      end
    end
  end

  // request tag: a ctrl reset seen while a target works on the request marks its answer
  // for dropping, because the ctrl side may already wait on a new request
  always_ff @(posedge clk) begin
    if (launch) begin
      stale <= 1'b0;
    end else if (!ctrl_rst_seen_n) begin
      stale <= 1'b1;
    end
  end

  // request fields held for the target
  always_ff @(posedge clk) begin
    if (launch) begin
      creq_write <= request_write;
      creq_addr  <= request_addr;
      creq_wdata <= request_wdata;
    end

    if (answer) begin
      response_rdata <= answer_rdata;
    end
  end

endmodule
