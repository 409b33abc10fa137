// rxsec_s32: rxsec with sixteen staging banks (32 KB), under its own name
module rxsec_s32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [63:0]  rx_tdata,
  input  logic [7:0]   rx_tkeep,
  input  logic [3:0]   rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  output logic [63:0]  pt_tdata,
  output logic [7:0]   pt_tkeep,
  output logic [15:0]  pt_tuser,
  output logic         pt_tlast,
  output logic         pt_tvalid,
  input  logic         pt_tready,

  output logic [127:0] desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  rxsec u_rxsec (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tuser   (rx_tuser),
    .rx_tlast   (rx_tlast),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .pt_tdata   (pt_tdata),
    .pt_tkeep   (pt_tkeep),
    .pt_tuser   (pt_tuser),
    .pt_tlast   (pt_tlast),
    .pt_tvalid  (pt_tvalid),
    .pt_tready  (pt_tready),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
