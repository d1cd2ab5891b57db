module nvc_seq
  import nvc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic        cmd_load_restart,
  input  logic [15:0] frame_len,
  input  logic [23:0] num_samples,
  input  logic [11:0] base0 [5],
  input  logic [11:0] base1 [5],
  input  logic        loaded,
  output logic        running,
  output logic        start_pending,
  output logic        run_beginning,
  output logic        done,
  output logic        feat_wait,
  output logic        run_stopped,
  output logic [23:0] sample_count,
  output logic        sample_nonzero,
  output logic [7:0]  last_code,

  input  logic        wld_ready,
  input  logic        write_valid,

  output logic        front_clear,
  output logic        frame_take,
  input  logic        frame_full,
  output logic        pcm_write,
  output logic [15:0] pcm_word,
  input  logic        pcm_full,

  output logic        issue_valid,
  output kind_t       issue_kind,
  output logic [11:0] issue_address0,
  output logic [11:0] issue_address1,
  output logic        xbar_valid,
  output logic [1:0]  xbar_select0,
  output logic [1:0]  xbar_select1,
  output kind_t       operand_kind,
  output source_t     operand_source,
  output logic        operand_dense,
  output logic [5:0]  operand_position,
  output logic        half,
  output kind_t       mac_kind,
  output logic        mac_first,
  output logic        mac_last,
  output op_t         mac_op,
  output logic [4:0]  mac_group,
  input  logic [1:0]  dump_count0,
  input  logic [1:0]  dump_count1,
  input  logic        drain_valid0,
  input  logic        drain_valid1,

  output logic        phase,
  output logic        prefetch_valid,
  output logic [4:0]  prefetch_group,
  output logic        clear_state,
  input  logic        gate_busy0,
  input  logic        gate_busy1,
  output logic        clear_st_ce,
  output logic [7:0]  clear_st_addr,
  output logic        clear_act_we,
  output logic [5:0]  clear_act_waddr,

  output logic        seed_load,
  output logic        draw,
  input  logic        sampler_busy,
  input  logic        sample_done,
  input  logic [7:0]  sample_code,
  input  logic [15:0] sample_pcm,

  output logic        embed_fetch,
  output logic [7:0]  embed_code,

  output logic [3:0]  enable_group,
  output logic        enable_xbar,
  output logic [1:0]  enable_mac,
  output logic [1:0]  enable_gate,
  output logic        enable_sampler
);

  // A dump goes to a free dump register 8 edges after its segment's last word is issued, and each dump takes 16
  // drain cycles. The backlog counts the values still to drain as they will stand when the word being issued now
  // dumps, so a last word may issue only while at most one register's worth is pending.
  localparam int DUMP_VALUES = 16;
  localparam int DUMP_LIMIT = 16;
  localparam int TAG_STAGES = 8;
  localparam int SETTLE_CYCLES = 3;
  localparam int CLEAR_WORDS = 64;
  localparam int ACT_CLEAR_WORDS = 32;

  typedef enum logic [1:0] {
    STEP_BIAS0,
    STEP_BIAS1,
    STEP_INDEX,
    STEP_BLOCK
  } step_t;

  typedef struct packed {
    logic       bias;
    source_t    a_source;
    logic       a_dense;
    logic [5:0] a_count;
    source_t    b_source;
    logic [5:0] b_count;
    op_t        op;
  } segment_t;

  typedef struct packed {
    logic       part;
    step_t      step;
    logic [5:0] remaining;
    logic       final_part;
  } entry_t;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic       first;
    logic       last;
    op_t        op;
    logic [4:0] group;
    source_t    source;
    logic       dense;
    logic [5:0] position;
    logic [1:0] select0;
    logic [1:0] select1;
  } tag_t;

  typedef enum logic [3:0] {
    RUN_IDLE,
    RUN_CLEAR,
    RUN_SAMPLE,
    RUN_FRAME,
    RUN_LAYER,
    RUN_BARRIER,
    RUN_DRAW,
    RUN_RESULT,
    RUN_OUTPUT
  } run_t;

  // layer structures
  // Part B is always sparse. A count of zero means the part is absent.
  function automatic segment_t segment_template(layer_t layer, logic [1:0] segment);
    segment_t result;
    result = '{1'b1, SRC_FEAT, 1'b1, 6'd60, SRC_FEAT, 6'd0, OP_CONV};
    case (layer)
      LAYER_CONV: result = '{1'b1, SRC_FEAT, 1'b1, 6'd60, SRC_FEAT, 6'd0, OP_CONV};
      LAYER_CFC:  result = '{1'b1, SRC_FREE, 1'b0, 6'd12, SRC_FREE, 6'd0, OP_FRAME};
      LAYER_GRUA: begin
        case (segment)
          2'd0: result = '{1'b1, SRC_CUR, 1'b0, 6'd32, SRC_CUR, 6'd0, OP_A_NREC};
          2'd1: result = '{1'b0, SRC_CUR, 1'b0, 6'd32, SRC_EMB, 6'd4, OP_A_R};
          2'd2: result = '{1'b0, SRC_CUR, 1'b0, 6'd0, SRC_EMB, 6'd4, OP_A_NIN};
          default: result = '{1'b0, SRC_CUR, 1'b0, 6'd32, SRC_EMB, 6'd4, OP_A_Z};
        endcase
      end
      LAYER_GRUB: begin
        case (segment)
          2'd0: result = '{1'b1, SRC_GRUB, 1'b0, 6'd8, SRC_GRUB, 6'd0, OP_B_NREC};
          2'd1: result = '{1'b1, SRC_FREE, 1'b0, 6'd32, SRC_GRUB, 6'd8, OP_B_R};
          2'd2: result = '{1'b1, SRC_FREE, 1'b0, 6'd32, SRC_GRUB, 6'd0, OP_B_NIN};
          default: result = '{1'b1, SRC_FREE, 1'b0, 6'd32, SRC_GRUB, 6'd8, OP_B_Z};
        endcase
      end
      LAYER_DFC:  result = '{1'b1, SRC_GRUB, 1'b1, 6'd16, SRC_GRUB, 6'd0, OP_LOGIT};
      default:    result = '{1'b1, SRC_FEAT, 1'b1, 6'd60, SRC_FEAT, 6'd0, OP_CONV};
    endcase
    return result;
  endfunction

  function automatic logic [4:0] last_group(layer_t layer);
    logic [4:0] result;
    case (layer)
      LAYER_CONV: result = 5'd3;
      LAYER_CFC:  result = 5'd23;
      LAYER_GRUA: result = 5'd7;
      LAYER_GRUB: result = 5'd0;
      default:    result = 5'd15;
    endcase
    return result;
  endfunction

  function automatic logic [1:0] last_segment(layer_t layer);
    logic [1:0] result;
    if (layer == LAYER_GRUA || layer == LAYER_GRUB) begin
      result = 2'd3;
    end else begin
      result = 2'd0;
    end
    return result;
  endfunction

  // The first word of a segment, or of its first part once the bias words are out.
  function automatic entry_t opening(logic bias, logic a_dense, logic [5:0] a_count, logic [5:0] b_count);
    entry_t result;
    if (bias) begin
      result = '{1'b0, STEP_BIAS0, 6'd0, 1'b0};
    end else if (a_count != 6'd0) begin
      result = '{1'b0, a_dense ? STEP_BLOCK : STEP_INDEX, a_count - 6'd1, b_count == 6'd0};
    end else begin
      result = '{1'b1, STEP_INDEX, b_count - 6'd1, 1'b1};
    end
    return result;
  endfunction

  // run control state
  run_t        run_state;
  layer_t      layer;
  logic        stop_request;
  logic        stop_seen;
  logic [5:0]  clear_count;
  logic [15:0] frame_position;
  logic [1:0]  settle_count;
  logic [7:0]  result_code;
  logic        layer_start;
  layer_t      start_layer;
  logic        start_run;
  logic        load_complete;

  // issue state
  // The segment's template and the flags of the part, segment and group in progress are registers, so that the
  // issue decision and the counter updates need no table lookup.
  logic        active;
  logic [4:0]  group;
  logic [1:0]  segment;
  segment_t    current;
  logic        part;
  step_t       step;
  logic [5:0]  block;
  logic [5:0]  remaining;
  logic        final_part;
  logic        final_segment;
  logic        final_group;
  logic        first_pending;
  logic        segment_opening;
  logic [11:0] cursor0;
  logic [11:0] cursor1;
  logic [11:0] start_base0;
  logic [11:0] start_base1;
  logic [5:0]  backlog;
  logic [5:0]  backlog_next;
  logic        backlog_high;

  // word decode
  segment_t   upcoming;
  segment_t   first_segment;
  logic [1:0] next_segment;
  logic [4:0] next_group;
  entry_t     part_entry;
  entry_t     segment_entry;
  entry_t     layer_entry;
  source_t    part_source;
  logic       part_dense;
  logic       part_end;
  logic       word_last;
  logic       group_end;
  logic       layer_end;
  logic       word_first;
  logic       issue;
  kind_t      word_kind;
  logic [5:0] word_position;

  // tags
  tag_t       word_tag;
  tag_t [4:0] tag;
  logic [TAG_STAGES-1:5] late_valid;
  logic [TAG_STAGES-1:5] late_last;
  logic       pipeline_busy;
  logic       units_idle;

  // pulses
  logic       prefetch_next;
  logic       clear_state_next;
  logic       seed_load_next;
  logic       draw_next;

  assign load_complete = loaded & ~cmd_load_restart;
  assign start_run = run_state == RUN_IDLE && (cmd_start || (start_pending && !cmd_stop)) && load_complete;
  assign run_beginning = start_run;

  assign next_segment = final_segment ? 2'd0 : segment + 2'd1;
  assign next_group = group + 5'd1;
  assign upcoming = segment_template(layer, next_segment);
  assign first_segment = segment_template(start_layer, 2'd0);
  assign part_entry = opening(1'b0, current.a_dense, current.a_count, current.b_count);
  assign segment_entry = opening(upcoming.bias, upcoming.a_dense, upcoming.a_count, upcoming.b_count);
  assign layer_entry = opening(first_segment.bias, first_segment.a_dense, first_segment.a_count, first_segment.b_count);

  assign part_source = part ? current.b_source : current.a_source;
  assign part_dense = ~part & current.a_dense;
  assign part_end = step == STEP_BLOCK && remaining == 6'd0;
  assign word_last = part_end && final_part;
  assign group_end = word_last && final_segment;
  assign layer_end = group_end && final_group;
  assign word_first = step == STEP_BLOCK && first_pending;
  assign word_position = part_dense ? block : {2'b00, block[3:0]};

  always_comb begin
    case (step)
      STEP_BIAS0: word_kind = KIND_BIAS0;
      STEP_BIAS1: word_kind = KIND_BIAS1;
      STEP_INDEX: word_kind = KIND_INDEX;
      default:    word_kind = KIND_BLOCK;
    endcase
  end

  // dump stall
  assign issue = active && !(word_last && backlog_high);

  // issue counters
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      layer <= LAYER_CONV;
      group <= '0;
      segment <= '0;
      part <= 1'b0;
      step <= STEP_BIAS0;
      block <= '0;
      remaining <= '0;
      final_part <= 1'b0;
      final_segment <= 1'b0;
      final_group <= 1'b0;
      first_pending <= 1'b0;
      segment_opening <= 1'b0;
    end else if (layer_start) begin
      active <= 1'b1;
      layer <= start_layer;
      group <= '0;
      segment <= '0;
      final_segment <= last_segment(start_layer) == 2'd0;
      final_group <= last_group(start_layer) == 5'd0;
      {part, step, remaining, final_part} <= layer_entry;
      block <= '0;
      first_pending <= !first_segment.bias;
      segment_opening <= 1'b1;
    end else if (issue) begin
      segment_opening <= word_last;
      case (step)
        STEP_BIAS0: begin
          step <= STEP_BIAS1;
        end
        STEP_BIAS1: begin
          {part, step, remaining, final_part} <= part_entry;
          block <= '0;
        end
        STEP_INDEX: begin
          step <= STEP_BLOCK;
        end
        default: begin
          first_pending <= 1'b0;
          if (!part_end) begin
            block <= block + 6'd1;
            remaining <= remaining - 6'd1;
            step <= !part_dense && block[3:0] == 4'd15 ? STEP_INDEX : STEP_BLOCK;
          end else if (!final_part) begin
            part <= 1'b1;
            step <= STEP_INDEX;
            block <= '0;
            remaining <= current.b_count - 6'd1;
            final_part <= 1'b1;
          end else begin
            active <= !layer_end;
            segment <= next_segment;
            final_segment <= next_segment == last_segment(layer);
            if (final_segment) begin
              group <= next_group;
              final_group <= next_group == last_group(layer);
            end
            {part, step, remaining, final_part} <= segment_entry;
            block <= '0;
            first_pending <= !upcoming.bias;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= '0;
    end else if (layer_start) begin
      current <= first_segment;
    end else if (issue && word_last) begin
      current <= upcoming;
    end
  end

  always_comb begin
    case (start_layer)
      LAYER_CONV: begin
        start_base0 = base0[0];
        start_base1 = base1[0];
      end
      LAYER_CFC: begin
        start_base0 = base0[1];
        start_base1 = base1[1];
      end
      LAYER_GRUA: begin
        start_base0 = base0[2];
        start_base1 = base1[2];
      end
      LAYER_GRUB: begin
        start_base0 = base0[3];
        start_base1 = base1[3];
      end
      default: begin
        start_base0 = base0[4];
        start_base1 = base1[4];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (layer_start) begin
      cursor0 <= start_base0;
      cursor1 <= start_base1;
    end else if (issue) begin
      cursor0 <= cursor0 + 12'd1;
      cursor1 <= cursor1 + 12'd1;
    end
  end

  // dump register model
  assign backlog_next = (backlog == 6'd0 ? 6'd0 : backlog - 6'd1) + (issue && word_last ? 6'(DUMP_VALUES) : 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog <= '0;
      backlog_high <= 1'b0;
    end else begin
      backlog <= backlog_next;
      backlog_high <= backlog_next > 6'(DUMP_LIMIT);
    end
  end

  // word tags
  always_comb begin
    word_tag.valid = issue;
    word_tag.kind = issue ? word_kind : KIND_NONE;
    word_tag.first = issue && word_first;
    word_tag.last = issue && word_last;
    word_tag.op = current.op;
    word_tag.group = group;
    word_tag.source = part_source;
    word_tag.dense = part_dense;
    word_tag.position = word_position;
    word_tag.select0 = cursor0[3:2];
    word_tag.select1 = cursor1[3:2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 5; stage++) begin
        tag[stage] <= '0;
      end
      late_valid <= '0;
      late_last <= '0;
    end else begin
      tag[0] <= word_tag;
      for (int stage = 1; stage < 5; stage++) begin
        tag[stage] <= tag[stage-1];
      end
      late_valid <= {late_valid[TAG_STAGES-2:5], tag[4].valid};
      late_last <= {late_last[TAG_STAGES-2:5], tag[4].last};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_address0 <= cursor0;
      issue_address1 <= cursor1;
    end
  end

  assign issue_valid = tag[0].valid;
  assign issue_kind = tag[0].kind;
  assign operand_kind = tag[2].kind;
  assign operand_source = tag[2].source;
  assign operand_dense = tag[2].dense;
  assign operand_position = tag[2].position;
  assign xbar_valid = tag[3].valid;
  assign xbar_select0 = tag[3].select0;
  assign xbar_select1 = tag[3].select1;
  assign mac_kind = tag[4].kind;
  assign mac_first = tag[4].first;
  assign mac_last = tag[4].last;
  assign mac_op = tag[4].op;
  assign mac_group = tag[4].group;

  assign pipeline_busy = active || tag[0].valid || tag[1].valid || tag[2].valid || tag[3].valid || tag[4].valid
      || |late_valid;
  assign units_idle = !pipeline_busy && backlog == 6'd0 && dump_count0 == 2'd0 && dump_count1 == 2'd0
      && !drain_valid0 && !drain_valid1 && !gate_busy0 && !gate_busy1;

  // run control
  // A stopped run ends in the sample or frame state. Where the last sample has been written as the stop arrives,
  // the run counts as finished. The decisions take the registered command as well as the held request, so that a
  // STOP ends a wait at the edge after its acknowledge, before the next request can be sampled, and a STOP
  // acknowledged while a PCM word goes to the output register ends the run after that word.
  assign stop_seen = stop_request || cmd_stop;
  assign run_stopped = stop_seen && sample_count != num_samples && (run_state == RUN_SAMPLE || run_state == RUN_FRAME);

  always_ff @(posedge clk) begin
    if (rst) begin
      run_state <= RUN_IDLE;
      running <= 1'b0;
      start_pending <= 1'b0;
      done <= 1'b0;
      stop_request <= 1'b0;
      clear_count <= '0;
      frame_position <= '0;
      settle_count <= '0;
      sample_count <= '0;
      sample_nonzero <= 1'b0;
      last_code <= ZERO_CODE;
      half <= 1'b0;
      pcm_write <= 1'b0;
      embed_fetch <= 1'b0;
      embed_code <= ZERO_CODE;
      frame_take <= 1'b0;
      front_clear <= 1'b0;
      feat_wait <= 1'b0;
      layer_start <= 1'b0;
      start_layer <= LAYER_CONV;
    end else begin
      layer_start <= 1'b0;
      pcm_write <= 1'b0;
      embed_fetch <= 1'b0;
      frame_take <= 1'b0;
      front_clear <= 1'b0;
      if (cmd_start) begin
        done <= 1'b0;
      end
      if (cmd_stop) begin
        start_pending <= 1'b0;
        if (running) begin
          stop_request <= 1'b1;
        end
      end
      if (cmd_start && !start_run) begin
        start_pending <= 1'b1;
      end
      case (run_state)
        RUN_IDLE: begin
          if (start_run) begin
            run_state <= RUN_CLEAR;
            running <= 1'b1;
            start_pending <= 1'b0;
            stop_request <= 1'b0;
            clear_count <= '0;
            frame_position <= '0;
            sample_count <= '0;
            sample_nonzero <= 1'b0;
            last_code <= ZERO_CODE;
            half <= 1'b0;
            front_clear <= 1'b1;
          end
        end
        RUN_CLEAR: begin
          clear_count <= clear_count + 6'd1;
          if (clear_count == 6'(CLEAR_WORDS - 1)) begin
            run_state <= RUN_SAMPLE;
            embed_fetch <= 1'b1;
            embed_code <= ZERO_CODE;
          end
        end
        RUN_SAMPLE: begin
          if (stop_seen || sample_count == num_samples) begin
            run_state <= RUN_IDLE;
            running <= 1'b0;
            done <= 1'b1;
          end else if (frame_position == 16'd0) begin
            run_state <= RUN_FRAME;
          end else begin
            run_state <= RUN_LAYER;
            layer_start <= 1'b1;
            start_layer <= LAYER_GRUA;
          end
        end
        RUN_FRAME: begin
          feat_wait <= !frame_full && !stop_seen;
          if (stop_seen) begin
            run_state <= RUN_IDLE;
            running <= 1'b0;
            done <= 1'b1;
          end else if (frame_full) begin
            run_state <= RUN_LAYER;
            frame_take <= 1'b1;
            layer_start <= 1'b1;
            start_layer <= LAYER_CONV;
          end
        end
        RUN_LAYER: begin
          settle_count <= '0;
          if (!active && !layer_start) begin
            run_state <= RUN_BARRIER;
          end
        end
        RUN_BARRIER: begin
          if (!units_idle) begin
            settle_count <= '0;
          end else if (settle_count != 2'(SETTLE_CYCLES)) begin
            settle_count <= settle_count + 2'd1;
          end else if (layer == LAYER_DFC) begin
            run_state <= RUN_DRAW;
          end else begin
            run_state <= RUN_LAYER;
            layer_start <= 1'b1;
            case (layer)
              LAYER_CONV: start_layer <= LAYER_CFC;
              LAYER_CFC:  start_layer <= LAYER_GRUA;
              LAYER_GRUA: start_layer <= LAYER_GRUB;
              default:    start_layer <= LAYER_DFC;
            endcase
          end
        end
        RUN_DRAW: begin
          run_state <= RUN_RESULT;
        end
        RUN_RESULT: begin
          if (sample_done) begin
            run_state <= RUN_OUTPUT;
            embed_fetch <= 1'b1;
            embed_code <= sample_code;
          end
        end
        RUN_OUTPUT: begin
          if (!pcm_full) begin
            run_state <= RUN_SAMPLE;
            pcm_write <= 1'b1;
            sample_count <= sample_count + 24'd1;
            sample_nonzero <= 1'b1;
            last_code <= result_code;
            half <= ~half;
            frame_position <= frame_position + 16'd1 >= frame_len ? 16'd0 : frame_position + 16'd1;
          end
        end
        default: begin
          run_state <= RUN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (run_state == RUN_RESULT && sample_done) begin
      result_code <= sample_code;
      pcm_word <= sample_pcm;
    end
  end

  // start clear bus
  // The gate units are idle during the clear, so the sequencer has the state ram and both activation write
  // ports to itself. Their write data stays zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_st_ce <= 1'b0;
      clear_st_addr <= '0;
      clear_act_we <= 1'b0;
      clear_act_waddr <= '0;
    end else begin
      clear_st_ce <= run_state == RUN_CLEAR;
      clear_st_addr <= run_state == RUN_CLEAR ? {2'b11, clear_count} : 8'd0;
      clear_act_we <= run_state == RUN_CLEAR && clear_count < 6'(ACT_CLEAR_WORDS);
      clear_act_waddr <= run_state == RUN_CLEAR && clear_count < 6'(ACT_CLEAR_WORDS) ? {1'b0, clear_count[4:0]} : 6'd0;
    end
  end

  // unit pulses
  assign prefetch_next = issue && segment_opening && layer == LAYER_GRUA && segment == 2'd1;
  assign clear_state_next = start_run;
  assign seed_load_next = start_run;
  assign draw_next = run_state == RUN_DRAW;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      prefetch_valid <= 1'b0;
      prefetch_group <= '0;
      clear_state <= 1'b0;
      seed_load <= 1'b0;
      draw <= 1'b0;
    end else begin
      phase <= ~phase;
      prefetch_valid <= prefetch_next;
      prefetch_group <= group;
      clear_state <= clear_state_next;
      seed_load <= seed_load_next;
      draw <= draw_next;
    end
  end

  // clock enables
  // Each enable flop opens its gate for the edge after the one that sets it. The demand terms look one stage ahead
  // of each unit's first register, and two extra cycles cover the last register's update after the demand falls.
  logic [3:0] group_demand;
  logic       load_demand;
  logic       xbar_demand;
  logic [1:0] mac_demand;
  logic [1:0] gate_demand;
  logic       sampler_demand;
  logic [3:0] group_demand_hold [2];
  logic       xbar_demand_hold [2];
  logic [1:0] mac_demand_hold [2];
  logic [1:0] gate_demand_hold [2];
  logic       sampler_demand_hold [2];

  // The groups stay clocked while the load is incomplete, so that a word accepted in any cycle reaches its bank.
  assign load_demand = wld_ready || write_valid;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      group_demand[index] = load_demand
          || (issue && (cursor0[3:2] == 2'(index) || cursor1[3:2] == 2'(index)))
          || (tag[0].valid && (tag[0].select0 == 2'(index) || tag[0].select1 == 2'(index)))
          || (tag[1].valid && (tag[1].select0 == 2'(index) || tag[1].select1 == 2'(index)));
    end
  end

  assign xbar_demand = tag[1].valid || tag[2].valid || tag[3].valid;
  assign mac_demand[0] = tag[3].valid || tag[4].valid || |late_valid || dump_count0 != 2'd0 || drain_valid0;
  assign mac_demand[1] = tag[3].valid || tag[4].valid || |late_valid || dump_count1 != 2'd0 || drain_valid1;
  assign gate_demand[0] = |mac_demand || gate_busy0 || prefetch_next || prefetch_valid || clear_state_next;
  assign gate_demand[1] = |mac_demand || gate_busy1 || prefetch_next || prefetch_valid || clear_state_next;
  assign sampler_demand = gate_demand[0] || sampler_busy || seed_load_next || draw_next || run_state == RUN_RESULT;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_demand_hold[0] <= '0;
      group_demand_hold[1] <= '0;
      xbar_demand_hold[0] <= 1'b0;
      xbar_demand_hold[1] <= 1'b0;
      mac_demand_hold[0] <= '0;
      mac_demand_hold[1] <= '0;
      gate_demand_hold[0] <= '0;
      gate_demand_hold[1] <= '0;
      sampler_demand_hold[0] <= 1'b0;
      sampler_demand_hold[1] <= 1'b0;
      enable_group <= '0;
      enable_xbar <= 1'b0;
      enable_mac <= '0;
      enable_gate <= '0;
      enable_sampler <= 1'b0;
    end else begin
      group_demand_hold[0] <= group_demand;
      group_demand_hold[1] <= group_demand_hold[0];
      xbar_demand_hold[0] <= xbar_demand;
      xbar_demand_hold[1] <= xbar_demand_hold[0];
      mac_demand_hold[0] <= mac_demand;
      mac_demand_hold[1] <= mac_demand_hold[0];
      gate_demand_hold[0] <= gate_demand;
      gate_demand_hold[1] <= gate_demand_hold[0];
      sampler_demand_hold[0] <= sampler_demand;
      sampler_demand_hold[1] <= sampler_demand_hold[0];
      enable_group <= group_demand | group_demand_hold[0] | group_demand_hold[1];
      enable_xbar <= xbar_demand | xbar_demand_hold[0] | xbar_demand_hold[1];
      enable_mac <= mac_demand | mac_demand_hold[0] | mac_demand_hold[1];
      enable_gate <= gate_demand | gate_demand_hold[0] | gate_demand_hold[1];
      enable_sampler <= sampler_demand | sampler_demand_hold[0] | sampler_demand_hold[1];
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !issue_valid || issue_address0[3:0] != issue_address1[3:0]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !tag[0].valid || (enable_group[tag[0].select0] && enable_group[tag[0].select1]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(tag[2].valid || tag[3].valid || tag[4].valid) || enable_xbar);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) backlog <= 6'(DUMP_LIMIT + DUMP_VALUES));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(layer_start && active));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !active || current.bias || (step != STEP_BIAS0 && step != STEP_BIAS1));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) run_state != RUN_CLEAR || (!gate_busy0 && !gate_busy1));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) sample_nonzero == (sample_count != 24'd0));

  // dump registers
  // The last word's dump lands at the edge after the seventh tag stage, so the port must have a free register then.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !late_last[TAG_STAGES-1] || (dump_count0 != 2'd2 && dump_count1 != 2'd2));

endmodule
