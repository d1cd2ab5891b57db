module nvc_sram_256x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  logic enable;
  logic gated_clock;

  assign enable = ce & ~scan_en;

  nvc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gclk        (gated_clock)
  );

  fakeram7_256x32 u_ram (
    .clk     (gated_clock),
    .ce_in   (enable),
    .we_in   (we & enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
