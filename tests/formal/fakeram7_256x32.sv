module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  // Both samplers read the miter's free value, so the proof holds for any contents of the CDF RAM.
  assign rd_out = nvc_draw_miter.cdf_rdata;

endmodule
