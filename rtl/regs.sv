module regs (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_seen_n,

  // register bus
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

  // register requests into the core domain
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

  // ctrl to core, timed in one core period
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_link;
  logic        request_frontend;
  logic        request_bank;

  // core to ctrl, timed in one core period
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;

  axil_slave u_axil_slave (
    .clk              (ctrl_clk),
    .rst_n            (ctrl_rst_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .request_link     (request_link),
    .request_frontend (request_frontend),
    .request_bank     (request_bank),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_rdata   (response_rdata)
  );

  reg_bridge u_reg_bridge (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ctrl_rst_seen_n     (ctrl_rst_seen_n),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .request_link        (request_link),
    .request_frontend    (request_frontend),
    .request_bank        (request_bank),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_rdata      (response_rdata),
    .creq_valid          (creq_valid),
    .creq_write          (creq_write),
    .creq_addr           (creq_addr),
    .creq_wdata          (creq_wdata),
    .creq_link           (creq_link),
    .creq_bank           (creq_bank),
    .creq_frontend       (creq_frontend),
    .link_resp_valid     (link_resp_valid),
    .link_resp_rdata     (link_resp_rdata),
    .link_resp_error     (link_resp_error),
    .bank_resp_valid     (bank_resp_valid),
    .bank_resp_rdata     (bank_resp_rdata),
    .bank_resp_error     (bank_resp_error),
    .frontend_resp_valid (frontend_resp_valid),
    .frontend_resp_rdata (frontend_resp_rdata),
    .frontend_resp_error (frontend_resp_error)
  );

endmodule
