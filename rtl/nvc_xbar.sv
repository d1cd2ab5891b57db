module nvc_xbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         valid,
  input  logic [127:0] group_data [4],
  input  logic [1:0]   select0,
  input  logic [1:0]   select1,
  output logic [127:0] next_word0,
  output logic [127:0] next_word1,
  output logic [127:0] port_word0,
  output logic [127:0] port_word1
);

  // second level
  assign next_word0 = group_data[select0];
  assign next_word1 = group_data[select1];

  // port read registers
  always_ff @(posedge clk) begin
    if (valid) begin
      port_word0 <= next_word0;
      port_word1 <= next_word1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !valid || select0 != select1);

endmodule
