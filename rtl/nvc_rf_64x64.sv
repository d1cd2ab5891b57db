module nvc_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_enable;
  logic write_enable;
  logic read_clock;
  logic write_clock;

  assign read_enable = ren & ~scan_en;
  assign write_enable = wen & ~scan_en;

  nvc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gclk        (read_clock)
  );

  nvc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gclk        (write_clock)
  );

  fakeregfile_64x64 u_ram (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
