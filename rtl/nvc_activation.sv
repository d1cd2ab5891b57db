module nvc_activation
  import nvc_tables_pkg::TANH_KNOT;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  // out_y and out_tag belong to the in_x and in_tag of five cycles earlier
  input  logic                 in_valid,
  input  logic                 in_sigmoid,
  input  logic [15:0]          in_x,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_y,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  typedef logic [12:0] step_table_t [32];

  function automatic step_table_t knot_steps();
    step_table_t steps;
    for (int knot = 0; knot < 32; knot++) begin
      steps[knot] = 13'(TANH_KNOT[knot + 1] - TANH_KNOT[knot]);
    end
    return steps;
  endfunction

  localparam step_table_t TANH_STEP = knot_steps();

  // segment and fraction
  logic [15:0] shifted;
  logic [15:0] magnitude;
  logic [14:0] clamped;

  assign shifted = in_sigmoid ? {in_x[15], in_x[15:1]} : in_x;
  assign magnitude = shifted[15] ? 16'd0 - shifted : shifted;
  assign clamped = magnitude[15] ? 15'h7fff : magnitude[14:0];

  logic                 split_valid;
  logic [4:0]           split_knot;
  logic [9:0]           split_fraction;
  logic                 split_negative;
  logic                 split_sigmoid;
  logic [TAG_WIDTH-1:0] split_tag;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      split_knot <= clamped[14:10];
      split_fraction <= clamped[9:0];
      split_negative <= shifted[15];
      split_sigmoid <= in_sigmoid;
      split_tag <= in_tag;
    end
  end

  // knot lookup
  logic                 lookup_valid;
  logic [14:0]          lookup_base;
  logic [12:0]          lookup_step;
  logic [9:0]           lookup_fraction;
  logic                 lookup_negative;
  logic                 lookup_sigmoid;
  logic [TAG_WIDTH-1:0] lookup_tag;

  always_ff @(posedge clk) begin
    if (split_valid) begin
      lookup_base <= TANH_KNOT[{1'b0, split_knot}][14:0];
      lookup_step <= TANH_STEP[split_knot];
      lookup_fraction <= split_fraction;
      lookup_negative <= split_negative;
      lookup_sigmoid <= split_sigmoid;
      lookup_tag <= split_tag;
    end
  end

  // interpolation offset
  logic                 scaled_valid;
  logic [14:0]          scaled_base;
  logic [12:0]          scaled_offset;
  logic                 scaled_negative;
  logic                 scaled_sigmoid;
  logic [TAG_WIDTH-1:0] scaled_tag;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      scaled_base <= lookup_base;
      scaled_offset <= 13'(({10'd0, lookup_step} * {13'd0, lookup_fraction}) >> 10);
      scaled_negative <= lookup_negative;
      scaled_sigmoid <= lookup_sigmoid;
      scaled_tag <= lookup_tag;
    end
  end

  // interpolated magnitude
  logic                 sum_valid;
  logic [15:0]          sum_magnitude;
  logic                 sum_negative;
  logic                 sum_sigmoid;
  logic [TAG_WIDTH-1:0] sum_tag;

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      sum_magnitude <= {1'b0, scaled_base} + {3'b000, scaled_offset};
      sum_negative <= scaled_negative;
      sum_sigmoid <= scaled_sigmoid;
      sum_tag <= scaled_tag;
    end
  end

  // sign and sigmoid offset
  // With t in -32767 to 32767, (t + 32768) >> 1 is t with its sign bit inverted, shifted right by one.
  logic [15:0] signed_tanh;

  assign signed_tanh = sum_negative ? 16'd0 - sum_magnitude : sum_magnitude;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      out_y <= sum_sigmoid ? {1'b0, ~signed_tanh[15], signed_tanh[14:1]} : signed_tanh;
      out_tag <= sum_tag;
    end
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
      lookup_valid <= 1'b0;
      scaled_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      split_valid <= in_valid;
      lookup_valid <= split_valid;
      scaled_valid <= lookup_valid;
      sum_valid <= scaled_valid;
      out_valid <= sum_valid;
    end
  end

  assign busy = split_valid | lookup_valid | scaled_valid | sum_valid | out_valid;

  // The interpolation never passes the next knot, so the magnitude stays below 32768.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !sum_valid || !sum_magnitude[15]);

endmodule
