module nvc_draw_miter (
  input logic         clk,
  input logic         rst,
  input logic         scan_en,

  // sequencer inputs
  input logic         cmd_start,
  input logic         cmd_stop,
  input logic         cmd_load_restart,
  input logic [15:0]  frame_len,
  input logic [23:0]  num_samples,
  input logic [59:0]  base0_bits,
  input logic [59:0]  base1_bits,
  input logic         loaded,
  input logic         wld_ready,
  input logic         write_valid,
  input logic         frame_full,
  input logic         pcm_full,
  input logic [1:0]   dump_count0,
  input logic [1:0]   dump_count1,
  input logic         drain_valid0,
  input logic         drain_valid1,
  input logic         gate_busy0,
  input logic         gate_busy1,

  // sampler inputs
  input logic         y0_valid,
  input logic [15:0]  y0_value,
  input logic [7:0]   y0_index,
  input logic [15:0]  y1_value,
  input logic [15:0]  scale1,
  input logic [15:0]  scale2,
  input logic [31:0]  seed,

  // read data of the CDF RAM, the same for both samplers
  input logic [31:0]  cdf_rdata
);

  // state codes of the sampler's draw and the sequencer's run control
  localparam logic [2:0] DRAW_IDLE = 3'd0;
  localparam logic [2:0] DRAW_WAIT = 3'd1;
  localparam logic [2:0] DRAW_MULTIPLY = 3'd2;
  localparam logic [3:0] RUN_CLEAR = 4'd1;
  localparam logic [3:0] RUN_RESULT = 4'd7;

  logic [11:0] base0 [5];
  logic [11:0] base1 [5];

  for (genvar layer = 0; layer < 5; layer++) begin : g_base
    assign base0[layer] = base0_bits[12 * layer +: 12];
    assign base1[layer] = base1_bits[12 * layer +: 12];
  end

  logic        seed_load;
  logic        draw;
  logic        enable_sampler;
  logic        sampler_clock;
  logic        busy;
  logic        done;
  logic [7:0]  code;
  logic [15:0] pcm;
  logic        mutant_busy;
  logic        mutant_done;
  logic [7:0]  mutant_code;
  logic [15:0] mutant_pcm;

  nvc_clock_toggle u_clock_toggle (
    .clk (clk)
  );

  // sequencer, the sampler's root gate and the sampler, as in the block
  nvc_seq u_seq (
    .clk              (clk),
    .rst              (rst),
    .cmd_start        (cmd_start),
    .cmd_stop         (cmd_stop),
    .cmd_load_restart (cmd_load_restart),
    .frame_len        (frame_len),
    .num_samples      (num_samples),
    .base0            (base0),
    .base1            (base1),
    .loaded           (loaded),
    .running          (),
    .start_pending    (),
    .done             (),
    .feat_wait        (),
    .sample_count     (),
    .last_code        (),
    .wld_ready        (wld_ready),
    .write_valid      (write_valid),
    .front_clear      (),
    .frame_take       (),
    .frame_full       (frame_full),
    .pcm_write        (),
    .pcm_word         (),
    .pcm_full         (pcm_full),
    .issue_valid      (),
    .issue_kind       (),
    .issue_address0   (),
    .issue_address1   (),
    .xbar_valid       (),
    .xbar_select0     (),
    .xbar_select1     (),
    .operand_kind     (),
    .operand_source   (),
    .operand_dense    (),
    .operand_position (),
    .half             (),
    .mac_kind         (),
    .mac_first        (),
    .mac_last         (),
    .mac_op           (),
    .mac_group        (),
    .dump_count0      (dump_count0),
    .dump_count1      (dump_count1),
    .drain_valid0     (drain_valid0),
    .drain_valid1     (drain_valid1),
    .phase            (),
    .prefetch_valid   (),
    .prefetch_group   (),
    .clear_state      (),
    .gate_busy0       (gate_busy0),
    .gate_busy1       (gate_busy1),
    .clear_st_ce      (),
    .clear_st_addr    (),
    .clear_act_we     (),
    .clear_act_waddr  (),
    .seed_load        (seed_load),
    .draw             (draw),
    .sampler_busy     (busy),
    .sample_done      (done),
    .sample_code      (code),
    .sample_pcm       (pcm),
    .embed_fetch      (),
    .embed_code       (),
    .enable_group     (),
    .enable_xbar      (),
    .enable_mac       (),
    .enable_gate      (),
    .enable_sampler   (enable_sampler)
  );

  nvc_clock_gate u_clock_sampler (
    .clk         (clk),
    .enable      (enable_sampler | rst),
    .test_enable (scan_en),
    .gclk        (sampler_clock)
  );

  nvc_sampler u_original (
    .clk       (sampler_clock),
    .rst       (rst),
    .scan_en   (scan_en),
    .y0_valid  (y0_valid),
    .y0_value  (y0_value),
    .y0_index  (y0_index),
    .y1_value  (y1_value),
    .scale1    (scale1),
    .scale2    (scale2),
    .seed_load (seed_load),
    .seed      (seed),
    .draw      (draw),
    .busy      (busy),
    .done      (done),
    .code      (code),
    .pcm       (pcm)
  );

  nvc_sampler_mutant u_mutant (
    .clk       (sampler_clock),
    .rst       (rst),
    .scan_en   (scan_en),
    .y0_valid  (y0_valid),
    .y0_value  (y0_value),
    .y0_index  (y0_index),
    .y1_value  (y1_value),
    .scale1    (scale1),
    .scale2    (scale2),
    .seed_load (seed_load),
    .seed      (seed),
    .draw      (draw),
    .busy      (mutant_busy),
    .done      (mutant_done),
    .code      (mutant_code),
    .pcm       (mutant_pcm)
  );

  // outputs
  always_comb begin
    assert (mutant_busy == busy);
    assert (mutant_done == done);
    assert (mutant_code == code);
    assert (mutant_pcm == pcm);
  end

  // The two samplers share one read port value, which is sound while their RAM pins agree.
  always_comb begin
    assert (u_mutant.cdf_ce == u_original.cdf_ce);
    assert (u_mutant.cdf_we == u_original.cdf_we);
    assert (u_mutant.cdf_addr == u_original.cdf_addr);
    assert (u_mutant.cdf_wdata == u_original.cdf_wdata);
  end

  // every other register of the sampler
  always_comb begin
    assert (u_mutant.scaled_valid == u_original.scaled_valid);
    assert (u_mutant.scaled_index == u_original.scaled_index);
    assert (u_mutant.scaled_first == u_original.scaled_first);
    assert (u_mutant.scaled_second == u_original.scaled_second);
    assert (u_mutant.logit_valid == u_original.logit_valid);
    assert (u_mutant.logit_index == u_original.logit_index);
    assert (u_mutant.logit == u_original.logit);
    assert (u_mutant.distance_valid == u_original.distance_valid);
    assert (u_mutant.distance_index == u_original.distance_index);
    assert (u_mutant.distance == u_original.distance);
    assert (u_mutant.position_valid == u_original.position_valid);
    assert (u_mutant.position_index == u_original.position_index);
    assert (u_mutant.position == u_original.position);
    assert (u_mutant.exponent_valid == u_original.exponent_valid);
    assert (u_mutant.exponent_index == u_original.exponent_index);
    assert (u_mutant.exponent == u_original.exponent);
    assert (u_mutant.state == u_original.state);
    assert (u_mutant.complete == u_original.complete);
    assert (u_mutant.total == u_original.total);
    assert (u_mutant.generator == u_original.generator);
    assert (u_mutant.triple == u_original.triple);
    assert (u_mutant.target == u_original.target);
    assert (u_mutant.step == u_original.step);
    assert (u_mutant.search_bit == u_original.search_bit);
    assert (u_mutant.found == u_original.found);
    assert (u_mutant.magnitude == u_original.magnitude);
    assert (u_mutant.positive == u_original.positive);
  end

  // The multiplier agrees wherever it is used, and during the wait the mutant's already holds the step.
  always_comb begin
    assert (u_original.state != DRAW_MULTIPLY || u_mutant.multiplier == u_original.multiplier);
    assert (u_original.state != DRAW_WAIT || u_mutant.multiplier == u_mutant.advanced[31:8]);
  end

  // A draw runs only while the sequencer waits for its result, and a start never meets it.
  always_comb begin
    assert (u_original.state == DRAW_IDLE || u_seq.run_state == RUN_RESULT);
    assert (!draw || u_seq.run_state == RUN_RESULT);
    assert (!done || u_original.state == DRAW_IDLE);
    assert (!done || enable_sampler);
    assert (!seed_load || u_seq.run_state == RUN_CLEAR);
  end

endmodule

// declaration only, the proof script reads the body from nvc_clock_toggle.v
module nvc_clock_toggle (
  input logic clk
);
endmodule
