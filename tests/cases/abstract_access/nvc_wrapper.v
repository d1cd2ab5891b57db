module nvc_wrapper (
  input          clk,
  input          rst_n,
  input          feat_valid,
  output         feat_ready,
  input  [63:0]  feat_data,
  output         pcm_valid,
  input          pcm_ready,
  output [15:0]  pcm_data,
  input          wld_valid,
  output         wld_ready,
  input  [127:0] wld_data,
  input          reg_req,
  output         reg_ack,
  input          reg_we,
  input  [9:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,
  input          scan_en,
  input  [23:0]  scan_in,
  output [23:0]  scan_out
);

  nvc u_nvc (
    .clk        (clk),
    .rst_n      (rst_n),
    .feat_valid (feat_valid),
    .feat_ready (feat_ready),
    .feat_data  (feat_data),
    .pcm_valid  (pcm_valid),
    .pcm_ready  (pcm_ready),
    .pcm_data   (pcm_data),
    .wld_valid  (wld_valid),
    .wld_ready  (wld_ready),
    .wld_data   (wld_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
