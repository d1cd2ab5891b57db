`timescale 1ns/1ps

module nvc_scan_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic feat_ready;
  logic pcm_valid;
  logic [15:0] pcm_data;
  logic wld_ready;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Only the chains move: scan_en stays high and every functional input is held at a constant.
  nvc dut (
    .clk(clk),
    .rst_n(rst_n),
    .feat_valid(1'b0),
    .feat_ready(feat_ready),
    .feat_data(64'd0),
    .pcm_valid(pcm_valid),
    .pcm_ready(1'b0),
    .pcm_data(pcm_data),
    .wld_valid(1'b0),
    .wld_ready(wld_ready),
    .wld_data(128'd0),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_we(1'b0),
    .reg_addr(10'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [23:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  // Each line gives the cycle, the word driven on scan_in before its rising edge and scan_out a quarter
  // period after that edge.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR +pattern and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 4.0);
      $display("SHIFT %0d %b %b", cycle, pattern[cycle], scan_out);
      #(PERIOD_NS / 4.0);
      clk = 1'b0;
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
