module nvc_mac_port
  import nvc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  // words and their tags, registered at edge 4
  input  kind_t        in_kind,
  input  logic [127:0] in_word,
  input  logic         in_first,
  input  logic         in_last,
  input  op_t          in_op,
  input  logic [4:0]   in_group,
  // activation operand, registered at edge 5
  input  logic [7:0]   in_act,
  // With in_last high in cycle c, the accumulators are dumped at the end of cycle c + 3, and dump_count
  // includes the dump from cycle c + 4. Lane l drains in cycle c + 5 + l if no earlier dump is draining,
  // and otherwise the dump drains right after the earlier one, with no gap. A dump stays in dump_count up
  // to the cycle in which its lane 14 is on drain_*, and a new dump may be loaded at the edge that takes
  // its lane 15.
  output logic         drain_valid,
  output logic [3:0]   drain_lane,
  output logic [23:0]  drain_value,
  output op_t          drain_op,
  output logic [4:0]   drain_group,
  output logic [1:0]   dump_count,
  output logic [127:0] lane_weight
);

  // operand stage, edge 5
  logic       operand_block;
  logic [1:0] operand_bias;
  logic       operand_first;
  logic       operand_last;
  op_t        operand_op;
  logic [4:0] operand_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_block <= 1'b0;
      operand_bias <= 2'b00;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_block <= in_kind == KIND_BLOCK;
      operand_bias <= {in_kind == KIND_BIAS1, in_kind == KIND_BIAS0};
      operand_first <= in_first;
      operand_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_last) begin
      operand_op <= in_op;
      operand_group <= in_group;
    end
  end

  // product stage, edge 6
  logic       product_block;
  logic [1:0] product_bias;
  logic       product_first;
  logic       product_last;
  op_t        product_op;
  logic [4:0] product_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_block <= 1'b0;
      product_bias <= 2'b00;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_block <= operand_block;
      product_bias <= operand_bias;
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_last) begin
      product_op <= operand_op;
      product_group <= operand_group;
    end
  end

  // accumulator stage, edge 7
  logic       sum_last;
  op_t        sum_op;
  logic [4:0] sum_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_last <= 1'b0;
    end else begin
      sum_last <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_last) begin
      sum_op <= product_op;
      sum_group <= product_group;
    end
  end

  // lane controls
  // Bias word 0 carries lanes 0 to 7 and bias word 1 lanes 8 to 15, so the controls come in two halves.
  logic       weight_load;
  logic [1:0] bias_load;
  logic [1:0] acc_load;
  logic       acc_add;
  logic       write_slot;
  logic [1:0] dump_load;

  assign weight_load = in_kind == KIND_BLOCK;
  assign bias_load = {in_kind == KIND_BIAS1, in_kind == KIND_BIAS0};
  assign acc_load = product_bias | {2{product_block & product_first}};
  assign acc_add = product_block & ~product_first;
  assign dump_load = {sum_last & write_slot, sum_last & ~write_slot};

  // lanes
  logic [23:0] dump0 [PORT_LANES];
  logic [23:0] dump1 [PORT_LANES];

  nvc_mac_lane u_lane0 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[0]),
    .weight_in   (in_word[7:0]),
    .bias_in     (in_word[15:0]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[0]),
    .acc_load    (acc_load[0]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[7:0]),
    .dump0       (dump0[0]),
    .dump1       (dump1[0])
  );

  nvc_mac_lane u_lane1 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[0]),
    .weight_in   (in_word[15:8]),
    .bias_in     (in_word[31:16]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[0]),
    .acc_load    (acc_load[0]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[15:8]),
    .dump0       (dump0[1]),
    .dump1       (dump1[1])
  );

  nvc_mac_lane u_lane2 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[0]),
    .weight_in   (in_word[23:16]),
    .bias_in     (in_word[47:32]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[0]),
    .acc_load    (acc_load[0]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[23:16]),
    .dump0       (dump0[2]),
    .dump1       (dump1[2])
  );

  nvc_mac_lane u_lane3 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[0]),
    .weight_in   (in_word[31:24]),
    .bias_in     (in_word[63:48]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[0]),
    .acc_load    (acc_load[0]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[31:24]),
    .dump0       (dump0[3]),
    .dump1       (dump1[3])
  );

  nvc_mac_lane u_lane4 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[0]),
    .weight_in   (in_word[39:32]),
    .bias_in     (in_word[79:64]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[0]),
    .acc_load    (acc_load[0]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[39:32]),
    .dump0       (dump0[4]),
    .dump1       (dump1[4])
  );

  nvc_mac_lane u_lane5 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[0]),
    .weight_in   (in_word[47:40]),
    .bias_in     (in_word[95:80]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[0]),
    .acc_load    (acc_load[0]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[47:40]),
    .dump0       (dump0[5]),
    .dump1       (dump1[5])
  );

  nvc_mac_lane u_lane6 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[0]),
    .weight_in   (in_word[55:48]),
    .bias_in     (in_word[111:96]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[0]),
    .acc_load    (acc_load[0]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[55:48]),
    .dump0       (dump0[6]),
    .dump1       (dump1[6])
  );

  nvc_mac_lane u_lane7 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[0]),
    .weight_in   (in_word[63:56]),
    .bias_in     (in_word[127:112]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[0]),
    .acc_load    (acc_load[0]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[63:56]),
    .dump0       (dump0[7]),
    .dump1       (dump1[7])
  );

  nvc_mac_lane u_lane8 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[1]),
    .weight_in   (in_word[71:64]),
    .bias_in     (in_word[15:0]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[1]),
    .acc_load    (acc_load[1]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[71:64]),
    .dump0       (dump0[8]),
    .dump1       (dump1[8])
  );

  nvc_mac_lane u_lane9 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[1]),
    .weight_in   (in_word[79:72]),
    .bias_in     (in_word[31:16]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[1]),
    .acc_load    (acc_load[1]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[79:72]),
    .dump0       (dump0[9]),
    .dump1       (dump1[9])
  );

  nvc_mac_lane u_lane10 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[1]),
    .weight_in   (in_word[87:80]),
    .bias_in     (in_word[47:32]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[1]),
    .acc_load    (acc_load[1]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[87:80]),
    .dump0       (dump0[10]),
    .dump1       (dump1[10])
  );

  nvc_mac_lane u_lane11 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[1]),
    .weight_in   (in_word[95:88]),
    .bias_in     (in_word[63:48]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[1]),
    .acc_load    (acc_load[1]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[95:88]),
    .dump0       (dump0[11]),
    .dump1       (dump1[11])
  );

  nvc_mac_lane u_lane12 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[1]),
    .weight_in   (in_word[103:96]),
    .bias_in     (in_word[79:64]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[1]),
    .acc_load    (acc_load[1]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[103:96]),
    .dump0       (dump0[12]),
    .dump1       (dump1[12])
  );

  nvc_mac_lane u_lane13 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[1]),
    .weight_in   (in_word[111:104]),
    .bias_in     (in_word[95:80]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[1]),
    .acc_load    (acc_load[1]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[111:104]),
    .dump0       (dump0[13]),
    .dump1       (dump1[13])
  );

  nvc_mac_lane u_lane14 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[1]),
    .weight_in   (in_word[119:112]),
    .bias_in     (in_word[111:96]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[1]),
    .acc_load    (acc_load[1]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[119:112]),
    .dump0       (dump0[14]),
    .dump1       (dump1[14])
  );

  nvc_mac_lane u_lane15 (
    .clk         (clk),
    .weight_load (weight_load),
    .bias_load   (bias_load[1]),
    .weight_in   (in_word[127:120]),
    .bias_in     (in_word[127:112]),
    .act         (in_act),
    .multiply    (operand_block),
    .bias_pass   (operand_bias[1]),
    .acc_load    (acc_load[1]),
    .acc_add     (acc_add),
    .dump_load   (dump_load),
    .weight      (lane_weight[127:120]),
    .dump0       (dump0[15]),
    .dump1       (dump1[15])
  );

  // dump registers and drain
  logic [1:0] full;
  logic       read_slot;
  logic [3:0] drain_count;
  op_t        slot_op [2];
  logic [4:0] slot_group [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      drain_count <= 4'd0;
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= full[read_slot];
      if (full[read_slot]) begin
        drain_count <= drain_count + 4'd1;
        if (drain_count == 4'd15) begin
          full[read_slot] <= 1'b0;
          read_slot <= ~read_slot;
        end
      end
      if (sum_last) begin
        full[write_slot] <= 1'b1;
        write_slot <= ~write_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_last) begin
      slot_op[write_slot] <= sum_op;
      slot_group[write_slot] <= sum_group;
    end
  end

  always_ff @(posedge clk) begin
    if (full[read_slot]) begin
      drain_lane <= drain_count;
      drain_value <= read_slot ? dump1[drain_count] : dump0[drain_count];
      drain_op <= slot_op[read_slot];
      drain_group <= slot_group[read_slot];
    end
  end

  assign dump_count = {1'b0, full[0]} + {1'b0, full[1]};

  // segment words
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !in_first || in_kind == KIND_BLOCK);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !in_last || in_kind == KIND_BLOCK);

  // no dump overwrites a dump that has not drained
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !sum_last || !full[write_slot] || (read_slot == write_slot && drain_count == 4'd15));

endmodule
