`timescale 1ns/1ps

module nvc_port_trace;

  // The ports are read just before each rising edge takes effect, when the bench has driven every input for it.
  // A line is written at the first edge and at every edge where a port differs from the line before.
  string path;
  int handle = 0;
  longint cycle = 0;
  logic [340:0] ports;
  logic [340:0] written;

  always @(posedge nvc_tb.dut.clk) begin
    ports = {nvc_tb.dut.rst_n, nvc_tb.dut.feat_valid, nvc_tb.dut.feat_ready, nvc_tb.dut.feat_data,
             nvc_tb.dut.pcm_valid, nvc_tb.dut.pcm_ready, nvc_tb.dut.pcm_data, nvc_tb.dut.wld_valid,
             nvc_tb.dut.wld_ready, nvc_tb.dut.wld_data, nvc_tb.dut.reg_req, nvc_tb.dut.reg_ack, nvc_tb.dut.reg_we,
             nvc_tb.dut.reg_addr, nvc_tb.dut.reg_wdata, nvc_tb.dut.reg_rdata, nvc_tb.dut.scan_en,
             nvc_tb.dut.scan_in, nvc_tb.dut.scan_out};
    cycle++;
    if (cycle == 1 || ports !== written) begin
      $fwrite(handle, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", cycle,
              nvc_tb.dut.clk, nvc_tb.dut.rst_n, nvc_tb.dut.feat_valid, nvc_tb.dut.feat_ready, nvc_tb.dut.feat_data,
              nvc_tb.dut.pcm_valid, nvc_tb.dut.pcm_ready, nvc_tb.dut.pcm_data, nvc_tb.dut.wld_valid,
              nvc_tb.dut.wld_ready, nvc_tb.dut.wld_data, nvc_tb.dut.reg_req, nvc_tb.dut.reg_ack, nvc_tb.dut.reg_we,
              nvc_tb.dut.reg_addr, nvc_tb.dut.reg_wdata, nvc_tb.dut.reg_rdata, nvc_tb.dut.scan_en,
              nvc_tb.dut.scan_in, nvc_tb.dut.scan_out);
      written = ports;
    end
  end

  initial begin
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "nvc_port_trace: no +trace=FILE given");
    handle = $fopen(path, "w");
    if (handle == 0)
      $fatal(1, "nvc_port_trace: cannot write %s", path);
    $fwrite(handle, "ports clk:1 rst_n:1 feat_valid:1 feat_ready:1 feat_data:64 pcm_valid:1 pcm_ready:1 pcm_data:16");
    $fwrite(handle, " wld_valid:1 wld_ready:1 wld_data:128 reg_req:1 reg_ack:1 reg_we:1 reg_addr:10 reg_wdata:32");
    $fwrite(handle, " reg_rdata:32 scan_en:1 scan_in:24 scan_out:24\n");
  end

  final begin
    if (handle != 0) begin
      $fwrite(handle, "end %0d\n", cycle);
      $fclose(handle);
    end
  end

endmodule

// The probe is bound into the bench, which must stay as it is.
bind nvc_tb nvc_port_trace u_port_trace ();
