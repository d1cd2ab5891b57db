module nvc_wload
  import nvc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         wld_valid,
  output logic         wld_ready,
  input  logic [127:0] wld_data,
  input  logic         running,
  input  logic         load_restart,
  output logic         wr_valid,
  output logic [12:0]  wr_addr,
  output logic [127:0] wr_data,
  output logic [12:0]  load_count,
  output logic         loaded
);

  localparam logic [12:0] LAST_WORD = 13'(LOAD_WORDS - 1);

  logic accept;

  // A restart closes the port for its cycle, so no word is taken at the edge that clears the pointer.
  assign wld_ready = ~running & ~loaded & ~load_restart & ~rst;
  assign accept = wld_valid & wld_ready;

  // load pointer
  always_ff @(posedge clk) begin
    if (rst || load_restart) begin
      load_count <= 13'd0;
      loaded <= 1'b0;
    end else if (accept) begin
      load_count <= load_count + 13'd1;
      loaded <= load_count == LAST_WORD;
    end
  end

  // bank and table writes
  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      wr_addr <= load_count;
      wr_data <= wld_data;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) loaded == (load_count == 13'(LOAD_WORDS)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) load_count <= 13'(LOAD_WORDS));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !wr_valid || wr_addr < 13'(LOAD_WORDS));

endmodule
