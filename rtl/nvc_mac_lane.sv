module nvc_mac_lane (
  input  logic        clk,
  // operand register, loaded at edge 5 from the port read register
  input  logic        weight_load,
  input  logic        bias_load,
  input  logic [7:0]  weight_in,
  input  logic [15:0] bias_in,
  // product register, loaded at edge 6
  input  logic [7:0]  act,
  input  logic        multiply,
  input  logic        bias_pass,
  // accumulator, loaded at edge 7
  input  logic        acc_load,
  input  logic        acc_add,
  // dump registers, loaded at the edge after the last accumulation
  input  logic [1:0]  dump_load,
  output logic [7:0]  weight,
  output logic [23:0] dump0,
  output logic [23:0] dump1
);

  // operand
  logic [15:0] operand;

  always_ff @(posedge clk) begin
    if (bias_load) begin
      operand <= bias_in;
    end else if (weight_load) begin
      operand[7:0] <= weight_in;
    end
  end

  assign weight = operand[7:0];

  // product
  logic signed [15:0] product;

  always_ff @(posedge clk) begin
    if (bias_pass) begin
      product <= operand;
    end else if (multiply) begin
      product <= signed'(operand[7:0]) * signed'(act);
    end
  end

  // accumulator
  logic signed [23:0] acc;

  always_ff @(posedge clk) begin
    if (acc_load) begin
      acc <= 24'(product);
    end else if (acc_add) begin
      acc <= acc + 24'(product);
    end
  end

  // dump registers
  always_ff @(posedge clk) begin
    if (dump_load[0]) begin
      dump0 <= acc;
    end
    if (dump_load[1]) begin
      dump1 <= acc;
    end
  end

endmodule
