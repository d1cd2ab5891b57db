module nvc_gate
  import nvc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         phase,
  input  logic         half,
  // A value drained in cycle d enters its state, activation or GRU B word at the end of cycle d + 9, and a
  // logit leaves on y_* in cycle d + 10. The state word that lane 3, 7, 11 or 15 completes, and the
  // activation word that lane 7 or 15 completes, is on its bus in the first cycle from d + 11 on whose phase
  // equals PORT, that is in cycle d + 11 or d + 12.
  input  logic         drain_valid,
  input  logic [3:0]   drain_lane,
  input  logic [23:0]  drain_value,
  input  op_t          drain_op,
  input  logic [4:0]   drain_group,
  input  logic         other_drain_valid,
  input  logic [23:0]  other_drain_value,
  input  logic         pf_valid,
  input  logic [4:0]   pf_group,
  input  logic         clear_state,
  output logic         st_ce,
  output logic         st_we,
  output logic [7:0]   st_addr,
  output logic [63:0]  st_wdata,
  input  logic [63:0]  st_rdata,
  output logic         act_we,
  output logic [5:0]   act_waddr,
  output logic [63:0]  act_wdata,
  output logic [255:0] hb_state,
  output logic [127:0] grub_act,
  output logic         y_valid,
  output logic [15:0]  y_value,
  output logic [7:0]   y_index,
  output logic         busy
);

  function automatic logic [15:0] saturate(logic [25:0] value);
    if (value[25:15] == {11{value[25]}}) begin
      return value[15:0];
    end
    return value[25] ? 16'h8000 : 16'h7fff;
  endfunction

  // q8 rounds with bit 7 of the Q0.15 value, so bits 6 to 0 do not matter
  function automatic logic [7:0] requantize(logic [8:0] high);
    logic [8:0] rounded;
    rounded = {high[8], high[8:1]} + {8'd0, high[0]};
    if (rounded[8] != rounded[7]) begin
      return {rounded[8], {7{~rounded[8]}}};
    end
    return rounded[7:0];
  endfunction

  function automatic logic is_gru_b(op_t op);
    return op == OP_B_NREC || op == OP_B_R || op == OP_B_NIN || op == OP_B_Z;
  endfunction

  // The prefetch buffer holds four state words of each kind, in the order of the state RAM regions.
  localparam logic [1:0] FETCH_RESET = 2'd0;
  localparam logic [1:0] FETCH_UPDATE = 2'd1;
  localparam logic [1:0] FETCH_CANDIDATE = 2'd2;
  localparam logic [1:0] FETCH_STATE = 2'd3;

  logic [63:0] prefetch_word [16];
  logic [15:0] recurrent [16];
  logic [15:0] reset_product [16];
  logic [15:0] candidate [16];

  // entry
  // Port 1 computes half of every GRU B row, and unit 0 adds it here; unit 1 drops GRU B values.
  logic        accept;
  logic [1:0]  frame_kind;
  logic [63:0] frame_word;
  logic [15:0] frame_input;
  logic [15:0] recurrent_term;

  assign accept = drain_valid && (PORT == 0 || !is_gru_b(drain_op));

  always_comb begin
    unique case (drain_op)
      OP_A_NIN: frame_kind = FETCH_CANDIDATE;
      OP_A_Z:   frame_kind = FETCH_UPDATE;
      default:  frame_kind = FETCH_RESET;
    endcase
  end

  assign frame_word = prefetch_word[{frame_kind, drain_lane[3:2]}];

  always_comb begin
    unique case (drain_op)
      OP_A_R, OP_A_NIN, OP_A_Z: frame_input = frame_word[16 * drain_lane[1:0] +: 16];
      default:                  frame_input = 16'd0;
    endcase
  end

  assign recurrent_term = drain_op == OP_A_NIN || drain_op == OP_B_NIN ? reset_product[drain_lane] : 16'd0;

  logic        entry_valid;
  op_t         entry_op;
  logic [3:0]  entry_lane;
  logic [4:0]  entry_group;
  logic [24:0] entry_sum;
  logic [16:0] entry_addend;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_op <= drain_op;
      entry_lane <= drain_lane;
      entry_group <= drain_group;
      entry_sum <= 25'(signed'(drain_value)) + (is_gru_b(drain_op) ? 25'(signed'(other_drain_value)) : 25'd0);
      entry_addend <= 17'(signed'(frame_input)) + 17'(signed'(recurrent_term));
    end
  end

  // pre-activation and the operand of the later product
  logic [15:0] entry_x;
  logic [63:0] state_word;
  logic [15:0] old_state;
  logic [16:0] entry_operand;

  assign entry_x = saturate(26'(signed'(entry_sum)) + 26'(signed'(entry_addend)));
  assign state_word = prefetch_word[{FETCH_STATE, entry_lane[3:2]}];
  assign old_state = is_gru_b(entry_op) ? hb_state[16 * entry_lane +: 16] : state_word[16 * entry_lane[1:0] +: 16];

  always_comb begin
    unique case (entry_op)
      OP_A_R, OP_B_R:                 entry_operand = 17'(signed'(recurrent[entry_lane]));
      OP_A_Z, OP_B_Z:                 entry_operand = 17'(signed'(old_state)) - 17'(signed'(candidate[entry_lane]));
      OP_A_NREC, OP_B_NREC, OP_FRAME: entry_operand = 17'(signed'(entry_x));
      default:                        entry_operand = 17'd0;
    endcase
  end

  logic        pre_valid;
  logic        pre_sigmoid;
  logic [15:0] pre_x;
  logic [29:0] pre_tag;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      pre_sigmoid <= entry_op == OP_A_R || entry_op == OP_B_R || entry_op == OP_A_Z || entry_op == OP_B_Z;
      pre_x <= entry_x;
      pre_tag <= {entry_op, entry_lane, entry_group, entry_operand};
    end
  end

  // activation
  logic        curve_valid;
  logic [15:0] curve_y;
  logic [29:0] curve_tag;
  logic        curve_busy;
  op_t         curve_op;
  logic [3:0]  curve_lane;
  logic [4:0]  curve_group;
  logic [16:0] curve_operand;

  nvc_activation #(.TAG_WIDTH(30)) u_activation (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (pre_valid),
    .in_sigmoid (pre_sigmoid),
    .in_x       (pre_x),
    .in_tag     (pre_tag),
    .out_valid  (curve_valid),
    .out_y      (curve_y),
    .out_tag    (curve_tag),
    .busy       (curve_busy)
  );

  assign {curve_op, curve_lane, curve_group, curve_operand} = curve_tag;

  // gate products r * hn and z * (h - n), kept from bit 15 up
  logic        mid_valid;
  op_t         mid_op;
  logic [3:0]  mid_lane;
  logic [4:0]  mid_group;
  logic [17:0] mid_scaled;
  logic [15:0] mid_value;

  always_ff @(posedge clk) begin
    if (curve_valid) begin
      mid_op <= curve_op;
      mid_lane <= curve_lane;
      mid_group <= curve_group;
      mid_scaled <= 18'((33'(signed'(curve_y)) * 33'(signed'(curve_operand))) >>> 15);
      unique case (curve_op)
        OP_A_NREC, OP_B_NREC, OP_FRAME: mid_value <= curve_operand[15:0];
        default:                        mid_value <= curve_y;
      endcase
    end
  end

  // results
  logic        final_valid;
  op_t         final_op;
  logic [3:0]  final_lane;
  logic [4:0]  final_group;
  logic [15:0] final_value;

  always_ff @(posedge clk) begin
    if (mid_valid) begin
      final_op <= mid_op;
      final_lane <= mid_lane;
      final_group <= mid_group;
      unique case (mid_op)
        OP_A_R, OP_B_R: final_value <= mid_scaled[15:0];
        OP_A_Z, OP_B_Z: final_value <= saturate(26'(signed'(candidate[mid_lane])) + 26'(signed'(mid_scaled)));
        default:        final_value <= mid_value;
      endcase
    end
  end

  logic [7:0] final_byte;

  assign final_byte = requantize(final_value[15:7]);

  // partial results of a group
  always_ff @(posedge clk) begin
    if (final_valid) begin
      unique case (final_op)
        OP_A_NREC, OP_B_NREC: recurrent[final_lane] <= final_value;
        OP_A_R, OP_B_R:       reset_product[final_lane] <= final_value;
        OP_A_NIN, OP_B_NIN:   candidate[final_lane] <= final_value;
        default: ;
      endcase
    end
  end

  // GRU B state
  if (PORT == 0) begin : g_gru_b
    always_ff @(posedge clk) begin
      if (rst || clear_state) begin
        hb_state <= '0;
        grub_act <= '0;
      end else if (final_valid && final_op == OP_B_Z) begin
        for (int unit = 0; unit < 16; unit++) begin
          if (final_lane == 4'(unit)) begin
            hb_state[16 * unit +: 16] <= final_value;
            grub_act[8 * unit +: 8] <= final_byte;
          end
        end
      end
    end
  end else begin : g_no_gru_b
    assign hb_state = '0;
    assign grub_act = '0;
  end

  // logits
  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= final_valid && final_op == OP_LOGIT;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid && final_op == OP_LOGIT) begin
      y_value <= final_value;
      y_index <= {final_group[3:0], final_lane};
    end
  end

  // state and activation words
  logic        st_complete;
  logic        act_complete;
  logic [7:0]  st_word_address;
  logic [5:0]  act_word_address;
  logic [47:0] st_collect;
  logic [55:0] act_collect;
  logic        st_pending;
  logic [7:0]  st_pending_address;
  logic [63:0] st_pending_data;
  logic        act_pending;
  logic [5:0]  act_pending_address;
  logic [63:0] act_pending_data;

  assign st_complete = final_valid && (final_op == OP_FRAME || final_op == OP_A_Z) && final_lane[1:0] == 2'd3;
  assign act_complete = final_valid && (final_op == OP_CONV || final_op == OP_A_Z) && final_lane[2:0] == 3'd7;
  assign st_word_address = final_op == OP_FRAME ? 8'(96 * PORT) + {1'b0, final_group, final_lane[3:2]}
                                                : 8'(192 + 32 * PORT) + {3'b000, final_group[2:0], final_lane[3:2]};
  assign act_word_address = {~half, final_op == OP_CONV ? 5'(8 * PORT) + {2'b00, final_group[1:0], final_lane[3]}
                                                        : 5'(16 * PORT) + {1'b0, final_group[2:0], final_lane[3]}};

  always_ff @(posedge clk) begin
    if (final_valid && (final_op == OP_FRAME || final_op == OP_A_Z)) begin
      unique case (final_lane[1:0])
        2'd0: st_collect[15:0] <= final_value;
        2'd1: st_collect[31:16] <= final_value;
        2'd2: st_collect[47:32] <= final_value;
        default: begin
          st_pending_address <= st_word_address;
          st_pending_data <= {final_value, st_collect};
        end
      endcase
    end
    if (final_valid && (final_op == OP_CONV || final_op == OP_A_Z)) begin
      if (act_complete) begin
        act_pending_address <= act_word_address;
        act_pending_data <= {final_byte, act_collect};
      end else begin
        for (int column = 0; column < 7; column++) begin
          if (final_lane[2:0] == 3'(column)) begin
            act_collect[8 * column +: 8] <= final_byte;
          end
        end
      end
    end
  end

  // shared buses
  // Outputs are zero outside this unit's cycles, because the top merges the units' buses by OR.
  logic       slot;
  logic       issue_write;
  logic       issue_read;
  logic       issue_act;
  logic       prefetch_active;
  logic [3:0] prefetch_count;
  logic [4:0] prefetch_group;
  logic       bus_read;
  logic [3:0] bus_read_index;
  logic       fetch_ready;
  logic [3:0] fetch_index;

  assign slot = phase != 1'(PORT);
  assign issue_write = slot && st_pending;
  assign issue_read = slot && !st_pending && prefetch_active;
  assign issue_act = slot && act_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_ce <= 1'b0;
      st_we <= 1'b0;
      st_addr <= 8'd0;
      st_wdata <= 64'd0;
      act_we <= 1'b0;
      act_waddr <= 6'd0;
      act_wdata <= 64'd0;
      st_pending <= 1'b0;
      act_pending <= 1'b0;
      prefetch_active <= 1'b0;
      prefetch_count <= 4'd0;
      bus_read <= 1'b0;
      fetch_ready <= 1'b0;
    end else begin
      st_ce <= issue_write || issue_read;
      st_we <= issue_write;
      st_addr <= issue_write ? st_pending_address
               : issue_read ? {prefetch_count[3:2], 1'(PORT), prefetch_group[2:0], prefetch_count[1:0]}
               : 8'd0;
      st_wdata <= issue_write ? st_pending_data : 64'd0;
      act_we <= issue_act;
      act_waddr <= issue_act ? act_pending_address : 6'd0;
      act_wdata <= issue_act ? act_pending_data : 64'd0;
      if (issue_write) begin
        st_pending <= 1'b0;
      end
      if (st_complete) begin
        st_pending <= 1'b1;
      end
      if (issue_act) begin
        act_pending <= 1'b0;
      end
      if (act_complete) begin
        act_pending <= 1'b1;
      end
      if (issue_read) begin
        prefetch_count <= prefetch_count + 4'd1;
        if (prefetch_count == 4'd15) begin
          prefetch_active <= 1'b0;
        end
      end
      if (pf_valid) begin
        prefetch_active <= 1'b1;
        prefetch_count <= 4'd0;
      end
      bus_read <= issue_read;
      fetch_ready <= bus_read;
    end
  end

  // The state RAM returns a read in the cycle after its access cycle, before the other unit's access.
  always_ff @(posedge clk) begin
    if (pf_valid) begin
      prefetch_group <= pf_group;
    end
    if (issue_read) begin
      bus_read_index <= prefetch_count;
    end
    if (bus_read) begin
      fetch_index <= bus_read_index;
    end
    if (fetch_ready) begin
      prefetch_word[fetch_index] <= st_rdata;
    end
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      pre_valid <= 1'b0;
      mid_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      entry_valid <= accept;
      pre_valid <= entry_valid;
      mid_valid <= curve_valid;
      final_valid <= mid_valid;
    end
  end

  // Pulses on the outputs count as busy, so that a stopped clock never holds one.
  assign busy = accept | entry_valid | pre_valid | curve_busy | mid_valid | final_valid | st_pending | act_pending
              | st_ce | act_we | prefetch_active | bus_read | fetch_ready | y_valid;

  // own cycles and idle zeros on the shared buses
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !st_ce || phase == 1'(PORT));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !act_we || phase == 1'(PORT));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    st_ce || (!st_we && st_addr == 8'd0 && st_wdata == 64'd0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) act_we || (act_waddr == 6'd0 && act_wdata == 64'd0));

  // a finished word never meets a word still waiting for its cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !st_complete || !st_pending || issue_write);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !act_complete || !act_pending || issue_act);

  // a GRU A group's frame inputs and old state are in before its R segment drains
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !pf_valid || (!prefetch_active && !bus_read && !fetch_ready));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(accept && (drain_op == OP_A_R || drain_op == OP_A_NIN || drain_op == OP_A_Z))
    || (!prefetch_active && !bus_read && !fetch_ready && drain_group == prefetch_group));

  // the start command clears the GRU B state only while no value is on its way
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !clear_state || !busy);

  // drained values
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !drain_valid || drain_op <= OP_LOGIT);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(accept && is_gru_b(drain_op)) || other_drain_valid);

endmodule
