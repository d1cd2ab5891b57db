module nvc_staged_write_miter
  import nvc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,

  // status inputs, free
  input  logic         running,
  input  logic         start_pending,
  input  logic         run_beginning,
  input  logic         loaded,
  input  logic         done,
  input  logic         feat_wait,
  input  logic         run_stopped,
  input  logic [23:0]  sample_count,
  input  logic         sample_nonzero,
  input  logic [12:0]  load_count,
  input  logic [7:0]   last_code,
  input  logic [255:0] hb_state
);

  logic        release_ack;
  logic [31:0] release_rdata;
  logic        release_start;
  logic        release_stop;
  logic        release_load_restart;
  logic [15:0] release_frame_len;
  logic [23:0] release_num_samples;
  logic [31:0] release_seed;
  logic [15:0] release_scale1;
  logic [15:0] release_scale2;
  logic [11:0] release_base0 [5];
  logic [11:0] release_base1 [5];
  logic        design_ack;
  logic [31:0] design_rdata;
  logic        design_start;
  logic        design_stop;
  logic        design_load_restart;
  logic [15:0] design_frame_len;
  logic [23:0] design_num_samples;
  logic [31:0] design_seed;
  logic [15:0] design_scale1;
  logic [15:0] design_scale2;
  logic [11:0] design_base0 [5];
  logic [11:0] design_base1 [5];
  logic [59:0] release_base0_bits;
  logic [59:0] release_base1_bits;
  logic [59:0] design_base0_bits;
  logic [59:0] design_base1_bits;

  nvc_regs_1_5 u_release (
    .clk              (clk),
    .rst              (rst),
    .reg_req          (reg_req),
    .reg_ack          (release_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (release_rdata),
    .cmd_start        (release_start),
    .cmd_stop         (release_stop),
    .cmd_load_restart (release_load_restart),
    .frame_len        (release_frame_len),
    .num_samples      (release_num_samples),
    .seed             (release_seed),
    .scale1           (release_scale1),
    .scale2           (release_scale2),
    .base0            (release_base0),
    .base1            (release_base1),
    .running          (running),
    .start_pending    (start_pending),
    .loaded           (loaded),
    .done             (done),
    .feat_wait        (feat_wait),
    .run_stopped      (run_stopped),
    .sample_count     (sample_count),
    .sample_nonzero   (sample_nonzero),
    .load_count       (load_count),
    .last_code        (last_code),
    .hb_state         (hb_state)
  );

  nvc_regs u_design (
    .clk              (clk),
    .rst              (rst),
    .reg_req          (reg_req),
    .reg_ack          (design_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (design_rdata),
    .cmd_start        (design_start),
    .cmd_stop         (design_stop),
    .cmd_load_restart (design_load_restart),
    .frame_len        (design_frame_len),
    .num_samples      (design_num_samples),
    .seed             (design_seed),
    .scale1           (design_scale1),
    .scale2           (design_scale2),
    .base0            (design_base0),
    .base1            (design_base1),
    .running          (running),
    .start_pending    (start_pending),
    .run_beginning    (run_beginning),
    .loaded           (loaded),
    .done             (done),
    .feat_wait        (feat_wait),
    .run_stopped      (run_stopped),
    .sample_count     (sample_count),
    .sample_nonzero   (sample_nonzero),
    .load_count       (load_count),
    .last_code        (last_code),
    .hb_state         (hb_state)
  );

  for (genvar layer = 0; layer < 5; layer++) begin : g_base
    assign release_base0_bits[12 * layer +: 12] = release_base0[layer];
    assign release_base1_bits[12 * layer +: 12] = release_base1[layer];
    assign design_base0_bits[12 * layer +: 12] = design_base0[layer];
    assign design_base1_bits[12 * layer +: 12] = design_base1[layer];
  end

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (rst);
  end

  // A run that the sequencer begins at the sampling edge refuses the write's START and LOAD_RESTART, where release
  // 1.5 took it for a held start that the write's STOP clears. That window is left out here, and the command tests
  // cover it.
  always_comb begin
    if (run_beginning && u_release.ctrl_write && u_release.idle_after_stop && (reg_wdata[0] || reg_wdata[2]))
      assume (1'b0);
  end

  // a write sampled in the previous cycle
  logic wrote = 1'b0;

  always_ff @(posedge clk)
    wrote <= u_release.write;

  // ports
  always_comb begin
    assert (design_ack == release_ack);
    assert (design_rdata == release_rdata);
    assert (design_start == release_start);
    assert (design_stop == release_stop);
    assert (design_load_restart == release_load_restart);
  end

  // configuration, except right after a sampled write
  always_comb begin
    if (!wrote) begin
      assert (design_frame_len == release_frame_len);
      assert (design_num_samples == release_num_samples);
      assert (design_seed == release_seed);
      assert (design_scale1 == release_scale1);
      assert (design_scale2 == release_scale2);
      assert (design_base0_bits == release_base0_bits);
      assert (design_base1_bits == release_base1_bits);
    end
  end

  // The state behind the read data agrees as well, which the induction needs because a difference could
  // otherwise hide until a read.
  always_comb begin
    assert (u_design.acknowledge == u_release.acknowledge);
    assert (u_design.read_select == u_release.read_select);
    assert (u_design.start_delayed == u_release.start_delayed);
    assert (u_design.stopped == u_release.stopped);
    assert (u_design.feat_late == u_release.feat_late);
    assert (wrote || u_design.cfg_error == u_release.cfg_error);
  end

endmodule
