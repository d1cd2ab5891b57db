module nvc
  import nvc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [63:0]  feat_data,
  output logic         pcm_valid,
  input  logic         pcm_ready,
  output logic [15:0]  pcm_data,
  input  logic         wld_valid,
  output logic         wld_ready,
  input  logic [127:0] wld_data,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // reset
  logic rst_n_sync;
  logic rst;

  nvc_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // The chains are stitched by the layout flow, so the RTL only declares the scan ports.
  assign scan_out = '0;

  // register port outputs
  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_load_restart;
  logic [15:0] frame_len;
  logic [23:0] num_samples;
  logic [31:0] seed;
  logic [15:0] scale1;
  logic [15:0] scale2;
  logic [11:0] base0 [5];
  logic [11:0] base1 [5];

  // status
  logic        running;
  logic        start_pending;
  logic        run_beginning;
  logic        done;
  logic        feat_wait;
  logic        run_stopped;
  logic [23:0] sample_count;
  logic        sample_nonzero;
  logic [7:0]  last_code;
  logic        loaded;
  logic [12:0] load_count;

  // weight load
  logic         write_valid;
  logic [12:0]  write_address;
  logic [127:0] write_data;

  // front end
  logic         front_clear;
  logic         frame_take;
  logic         frame_full;
  logic [479:0] history;
  logic         pcm_write;
  logic [15:0]  pcm_word;
  logic         pcm_full;

  // fetch issue and word tags
  logic        issue_valid;
  kind_t       issue_kind;
  logic [11:0] issue_address0;
  logic [11:0] issue_address1;
  logic        xbar_valid;
  logic [1:0]  xbar_select0;
  logic [1:0]  xbar_select1;
  kind_t       operand_kind;
  source_t     operand_source;
  logic        operand_dense;
  logic [5:0]  operand_position;
  logic        half;
  kind_t       mac_kind;
  logic        mac_first;
  logic        mac_last;
  op_t         mac_op;
  logic [4:0]  mac_group;

  // bank groups and crossbar
  logic [127:0] group_data [4];
  logic [127:0] bank_data [16];
  logic [127:0] port_word0;
  logic [127:0] port_word1;
  logic [127:0] next_word0;
  logic [127:0] next_word1;

  // activation copies
  logic        act_ren0;
  logic [5:0]  act_raddr0;
  logic [63:0] act_rdata0;
  logic        act_ren1;
  logic [5:0]  act_raddr1;
  logic [63:0] act_rdata1;
  logic [7:0]  operand0;
  logic [7:0]  operand1;

  // embedding
  logic         embed_fetch;
  logic [7:0]   embed_code;
  logic         embed_ce;
  logic         embed_we;
  logic [7:0]   embed_addr;
  logic [127:0] embed_wdata;
  logic [127:0] embed_rdata;
  logic [127:0] embedding;

  // mac ports
  logic        drain_valid0;
  logic [3:0]  drain_lane0;
  logic [23:0] drain_value0;
  op_t         drain_op0;
  logic [4:0]  drain_group0;
  logic [1:0]  dump_count0;
  logic [127:0] lane_weight0;
  logic        drain_valid1;
  logic [3:0]  drain_lane1;
  logic [23:0] drain_value1;
  op_t         drain_op1;
  logic [4:0]  drain_group1;
  logic [1:0]  dump_count1;
  logic [127:0] lane_weight1;

  // gate units
  logic         phase;
  logic         prefetch_valid;
  logic [4:0]   prefetch_group;
  logic         clear_state;
  logic         gate_busy0;
  logic         gate_busy1;
  logic [255:0] hb_state;
  logic [127:0] grub_act;
  logic [255:0] hb_state_unused;
  logic [127:0] grub_act_unused;
  logic         y0_valid;
  logic [15:0]  y0_value;
  logic [7:0]   y0_index;
  logic         y1_valid;
  logic [15:0]  y1_value;
  logic [7:0]   y1_index;

  // state ram bus
  logic        gate_st_ce0;
  logic        gate_st_we0;
  logic [7:0]  gate_st_addr0;
  logic [63:0] gate_st_wdata0;
  logic        gate_st_ce1;
  logic        gate_st_we1;
  logic [7:0]  gate_st_addr1;
  logic [63:0] gate_st_wdata1;
  logic        clear_st_ce;
  logic [7:0]  clear_st_addr;
  logic        st_ce;
  logic        st_we;
  logic [7:0]  st_addr;
  logic [63:0] st_wdata;
  logic [63:0] st_rdata;

  // activation write bus
  logic        gate_act_we0;
  logic [5:0]  gate_act_waddr0;
  logic [63:0] gate_act_wdata0;
  logic        gate_act_we1;
  logic [5:0]  gate_act_waddr1;
  logic [63:0] gate_act_wdata1;
  logic        clear_act_we;
  logic [5:0]  clear_act_waddr;
  logic        act_we;
  logic [5:0]  act_waddr;
  logic [63:0] act_wdata;

  // sampler
  logic        seed_load;
  logic        draw;
  logic        sampler_busy;
  logic        sample_done;
  logic [7:0]  sample_code;
  logic [15:0] sample_pcm;

  // root clock gates
  logic [3:0] enable_group;
  logic       enable_xbar;
  logic [1:0] enable_mac;
  logic [1:0] enable_gate;
  logic       enable_sampler;
  logic [3:0] group_clock;
  logic       xbar_clock;
  logic [1:0] mac_clock;
  logic [1:0] gate_clock;
  logic       sampler_clock;

  nvc_clock_gate u_clock_group0 (
    .clk         (clk),
    .enable      (enable_group[0] | rst),
    .test_enable (scan_en),
    .gclk        (group_clock[0])
  );

  nvc_clock_gate u_clock_group1 (
    .clk         (clk),
    .enable      (enable_group[1] | rst),
    .test_enable (scan_en),
    .gclk        (group_clock[1])
  );

  nvc_clock_gate u_clock_group2 (
    .clk         (clk),
    .enable      (enable_group[2] | rst),
    .test_enable (scan_en),
    .gclk        (group_clock[2])
  );

  nvc_clock_gate u_clock_group3 (
    .clk         (clk),
    .enable      (enable_group[3] | rst),
    .test_enable (scan_en),
    .gclk        (group_clock[3])
  );

  nvc_clock_gate u_clock_xbar (
    .clk         (clk),
    .enable      (enable_xbar | rst),
    .test_enable (scan_en),
    .gclk        (xbar_clock)
  );

  nvc_clock_gate u_clock_mac0 (
    .clk         (clk),
    .enable      (enable_mac[0] | rst),
    .test_enable (scan_en),
    .gclk        (mac_clock[0])
  );

  nvc_clock_gate u_clock_mac1 (
    .clk         (clk),
    .enable      (enable_mac[1] | rst),
    .test_enable (scan_en),
    .gclk        (mac_clock[1])
  );

  nvc_clock_gate u_clock_gate0 (
    .clk         (clk),
    .enable      (enable_gate[0] | rst),
    .test_enable (scan_en),
    .gclk        (gate_clock[0])
  );

  nvc_clock_gate u_clock_gate1 (
    .clk         (clk),
    .enable      (enable_gate[1] | rst),
    .test_enable (scan_en),
    .gclk        (gate_clock[1])
  );

  nvc_clock_gate u_clock_sampler (
    .clk         (clk),
    .enable      (enable_sampler | rst),
    .test_enable (scan_en),
    .gclk        (sampler_clock)
  );

  // control
  nvc_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .cmd_start        (cmd_start),
    .cmd_stop         (cmd_stop),
    .cmd_load_restart (cmd_load_restart),
    .frame_len        (frame_len),
    .num_samples      (num_samples),
    .seed             (seed),
    .scale1           (scale1),
    .scale2           (scale2),
    .base0            (base0),
    .base1            (base1),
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

  nvc_wload u_wload (
    .clk          (clk),
    .rst          (rst),
    .wld_valid    (wld_valid),
    .wld_ready    (wld_ready),
    .wld_data     (wld_data),
    .running      (running),
    .load_restart (cmd_load_restart),
    .wr_valid     (write_valid),
    .wr_addr      (write_address),
    .wr_data      (write_data),
    .load_count   (load_count),
    .loaded       (loaded)
  );

  nvc_front u_front (
    .clk        (clk),
    .rst        (rst),
    .feat_valid (feat_valid),
    .feat_ready (feat_ready),
    .feat_data  (feat_data),
    .pcm_valid  (pcm_valid),
    .pcm_ready  (pcm_ready),
    .pcm_data   (pcm_data),
    .running    (running),
    .clear      (front_clear),
    .frame_take (frame_take),
    .pcm_write  (pcm_write),
    .pcm_word   (pcm_word),
    .frame_full (frame_full),
    .history    (history),
    .pcm_full   (pcm_full)
  );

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
    .running          (running),
    .start_pending    (start_pending),
    .run_beginning    (run_beginning),
    .done             (done),
    .feat_wait        (feat_wait),
    .run_stopped      (run_stopped),
    .sample_count     (sample_count),
    .sample_nonzero   (sample_nonzero),
    .last_code        (last_code),
    .wld_ready        (wld_ready),
    .write_valid      (write_valid),
    .front_clear      (front_clear),
    .frame_take       (frame_take),
    .frame_full       (frame_full),
    .pcm_write        (pcm_write),
    .pcm_word         (pcm_word),
    .pcm_full         (pcm_full),
    .issue_valid      (issue_valid),
    .issue_kind       (issue_kind),
    .issue_address0   (issue_address0),
    .issue_address1   (issue_address1),
    .xbar_valid       (xbar_valid),
    .xbar_select0     (xbar_select0),
    .xbar_select1     (xbar_select1),
    .operand_kind     (operand_kind),
    .operand_source   (operand_source),
    .operand_dense    (operand_dense),
    .operand_position (operand_position),
    .half             (half),
    .mac_kind         (mac_kind),
    .mac_first        (mac_first),
    .mac_last         (mac_last),
    .mac_op           (mac_op),
    .mac_group        (mac_group),
    .dump_count0      (dump_count0),
    .dump_count1      (dump_count1),
    .drain_valid0     (drain_valid0),
    .drain_valid1     (drain_valid1),
    .phase            (phase),
    .prefetch_valid   (prefetch_valid),
    .prefetch_group   (prefetch_group),
    .clear_state      (clear_state),
    .gate_busy0       (gate_busy0),
    .gate_busy1       (gate_busy1),
    .clear_st_ce      (clear_st_ce),
    .clear_st_addr    (clear_st_addr),
    .clear_act_we     (clear_act_we),
    .clear_act_waddr  (clear_act_waddr),
    .seed_load        (seed_load),
    .draw             (draw),
    .sampler_busy     (sampler_busy),
    .sample_done      (sample_done),
    .sample_code      (sample_code),
    .sample_pcm       (sample_pcm),
    .embed_fetch      (embed_fetch),
    .embed_code       (embed_code),
    .enable_group     (enable_group),
    .enable_xbar      (enable_xbar),
    .enable_mac       (enable_mac),
    .enable_gate      (enable_gate),
    .enable_sampler   (enable_sampler)
  );

  // weight banks
  nvc_bank_group #(.GROUP(0)) u_group0 (
    .clk            (group_clock[0]),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_address0 (issue_address0),
    .issue_address1 (issue_address1),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .bank_data      (bank_data[0:3]),
    .group_data     (group_data[0])
  );

  nvc_bank_group #(.GROUP(1)) u_group1 (
    .clk            (group_clock[1]),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_address0 (issue_address0),
    .issue_address1 (issue_address1),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .bank_data      (bank_data[4:7]),
    .group_data     (group_data[1])
  );

  nvc_bank_group #(.GROUP(2)) u_group2 (
    .clk            (group_clock[2]),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_address0 (issue_address0),
    .issue_address1 (issue_address1),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .bank_data      (bank_data[8:11]),
    .group_data     (group_data[2])
  );

  nvc_bank_group #(.GROUP(3)) u_group3 (
    .clk            (group_clock[3]),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_address0 (issue_address0),
    .issue_address1 (issue_address1),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .bank_data      (bank_data[12:15]),
    .group_data     (group_data[3])
  );

  // crossbar and operands
  nvc_xbar u_xbar (
    .clk        (xbar_clock),
    .rst        (rst),
    .valid      (xbar_valid),
    .group_data (group_data),
    .select0    (xbar_select0),
    .select1    (xbar_select1),
    .next_word0 (next_word0),
    .next_word1 (next_word1),
    .port_word0 (port_word0),
    .port_word1 (port_word1)
  );

  nvc_operand u_operand0 (
    .clk       (xbar_clock),
    .rst       (rst),
    .kind      (operand_kind),
    .source    (operand_source),
    .dense     (operand_dense),
    .position  (operand_position),
    .half      (half),
    .next_word (next_word0),
    .history   (history),
    .embedding (embedding),
    .grub_act  (grub_act),
    .act_ren   (act_ren0),
    .act_raddr (act_raddr0),
    .act_rdata (act_rdata0),
    .operand   (operand0)
  );

  nvc_operand u_operand1 (
    .clk       (xbar_clock),
    .rst       (rst),
    .kind      (operand_kind),
    .source    (operand_source),
    .dense     (operand_dense),
    .position  (operand_position),
    .half      (half),
    .next_word (next_word1),
    .history   (history),
    .embedding (embedding),
    .grub_act  (grub_act),
    .act_ren   (act_ren1),
    .act_raddr (act_raddr1),
    .act_rdata (act_rdata1),
    .operand   (operand1)
  );

  nvc_rf_64x64 u_act0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (act_ren0),
    .raddr   (act_raddr0),
    .rdata   (act_rdata0),
    .wen     (act_we),
    .waddr   (act_waddr),
    .wdata   (act_wdata)
  );

  nvc_rf_64x64 u_act1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (act_ren1),
    .raddr   (act_raddr1),
    .rdata   (act_rdata1),
    .wen     (act_we),
    .waddr   (act_waddr),
    .wdata   (act_wdata)
  );

  // embedding table
  nvc_embed_reg u_embed (
    .clk           (clk),
    .rst           (rst),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .fetch         (embed_fetch),
    .fetch_code    (embed_code),
    .ram_ce        (embed_ce),
    .ram_we        (embed_we),
    .ram_addr      (embed_addr),
    .ram_wdata     (embed_wdata),
    .ram_rdata     (embed_rdata),
    .embedding     (embedding)
  );

  nvc_sram_256x128 u_emb (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (embed_ce),
    .we      (embed_we),
    .addr    (embed_addr),
    .wdata   (embed_wdata),
    .rdata   (embed_rdata)
  );

  // mac ports
  nvc_mac_port u_mac0 (
    .clk         (mac_clock[0]),
    .rst         (rst),
    .in_kind     (mac_kind),
    .in_word     (port_word0),
    .in_first    (mac_first),
    .in_last     (mac_last),
    .in_op       (mac_op),
    .in_group    (mac_group),
    .in_act      (operand0),
    .drain_valid (drain_valid0),
    .drain_lane  (drain_lane0),
    .drain_value (drain_value0),
    .drain_op    (drain_op0),
    .drain_group (drain_group0),
    .dump_count  (dump_count0),
    .lane_weight (lane_weight0)
  );

  nvc_mac_port u_mac1 (
    .clk         (mac_clock[1]),
    .rst         (rst),
    .in_kind     (mac_kind),
    .in_word     (port_word1),
    .in_first    (mac_first),
    .in_last     (mac_last),
    .in_op       (mac_op),
    .in_group    (mac_group),
    .in_act      (operand1),
    .drain_valid (drain_valid1),
    .drain_lane  (drain_lane1),
    .drain_value (drain_value1),
    .drain_op    (drain_op1),
    .drain_group (drain_group1),
    .dump_count  (dump_count1),
    .lane_weight (lane_weight1)
  );

  // gate units
  nvc_gate #(.PORT(0)) u_gate0 (
    .clk               (gate_clock[0]),
    .rst               (rst),
    .phase             (phase),
    .half              (half),
    .drain_valid       (drain_valid0),
    .drain_lane        (drain_lane0),
    .drain_value       (drain_value0),
    .drain_op          (drain_op0),
    .drain_group       (drain_group0),
    .other_drain_valid (drain_valid1),
    .other_drain_value (drain_value1),
    .pf_valid          (prefetch_valid),
    .pf_group          (prefetch_group),
    .clear_state       (clear_state),
    .st_ce             (gate_st_ce0),
    .st_we             (gate_st_we0),
    .st_addr           (gate_st_addr0),
    .st_wdata          (gate_st_wdata0),
    .st_rdata          (st_rdata),
    .act_we            (gate_act_we0),
    .act_waddr         (gate_act_waddr0),
    .act_wdata         (gate_act_wdata0),
    .hb_state          (hb_state),
    .grub_act          (grub_act),
    .y_valid           (y0_valid),
    .y_value           (y0_value),
    .y_index           (y0_index),
    .busy              (gate_busy0)
  );

  nvc_gate #(.PORT(1)) u_gate1 (
    .clk               (gate_clock[1]),
    .rst               (rst),
    .phase             (phase),
    .half              (half),
    .drain_valid       (drain_valid1),
    .drain_lane        (drain_lane1),
    .drain_value       (drain_value1),
    .drain_op          (drain_op1),
    .drain_group       (drain_group1),
    .other_drain_valid (1'b0),
    .other_drain_value (24'd0),
    .pf_valid          (prefetch_valid),
    .pf_group          (prefetch_group),
    .clear_state       (clear_state),
    .st_ce             (gate_st_ce1),
    .st_we             (gate_st_we1),
    .st_addr           (gate_st_addr1),
    .st_wdata          (gate_st_wdata1),
    .st_rdata          (st_rdata),
    .act_we            (gate_act_we1),
    .act_waddr         (gate_act_waddr1),
    .act_wdata         (gate_act_wdata1),
    .hb_state          (hb_state_unused),
    .grub_act          (grub_act_unused),
    .y_valid           (y1_valid),
    .y_value           (y1_value),
    .y_index           (y1_index),
    .busy              (gate_busy1)
  );

  // state ram, one port for three sources
  // Each source drives zeros outside its own cycles, so the sources are merged by OR.
  assign st_ce = gate_st_ce0 | gate_st_ce1 | clear_st_ce;
  assign st_we = gate_st_we0 | gate_st_we1 | clear_st_ce;
  assign st_addr = gate_st_addr0 | gate_st_addr1 | clear_st_addr;
  assign st_wdata = gate_st_wdata0 | gate_st_wdata1;

  nvc_sram_256x64 u_state (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (st_ce),
    .we      (st_we),
    .addr    (st_addr),
    .wdata   (st_wdata),
    .rdata   (st_rdata)
  );

  // activation write bus, both copies
  assign act_we = gate_act_we0 | gate_act_we1 | clear_act_we;
  assign act_waddr = gate_act_waddr0 | gate_act_waddr1 | clear_act_waddr;
  assign act_wdata = gate_act_wdata0 | gate_act_wdata1;

  // sampler
  nvc_sampler u_sampler (
    .clk        (sampler_clock),
    .rst        (rst),
    .scan_en    (scan_en),
    .y0_valid   (y0_valid),
    .y0_value   (y0_value),
    .y0_index   (y0_index),
    .y1_value   (y1_value),
    .scale1     (scale1),
    .scale2     (scale2),
    .seed_load  (seed_load),
    .seed       (seed),
    .draw       (draw),
    .busy       (sampler_busy),
    .done       (sample_done),
    .code       (sample_code),
    .pcm        (sample_pcm)
  );

  // The two gate units deliver each logit's halves in the same cycle.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) y0_valid == y1_valid && (!y0_valid || y0_index == y1_index));

  // one writer a cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0) {1'b0, gate_st_ce0} + {1'b0, gate_st_ce1} + {1'b0, clear_st_ce} <= 2'd1);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) {1'b0, gate_act_we0} + {1'b0, gate_act_we1} + {1'b0, clear_act_we} <= 2'd1);

  // fetch latency
  // A block issued to bank k at edge 0 is read at edge 2 and must sit in the issuing port's lane weight operands
  // at edge 5, whatever the bank. A reset inside those five cycles empties the pipeline, so it ends the check.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fetch_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !$past(rst === 1'b0 && issue_valid && issue_address0[3:0] == bank && issue_kind == KIND_BLOCK, 5)
      || $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4)
      || lane_weight0 == $past(bank_data[bank], 3));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !$past(rst === 1'b0 && issue_valid && issue_address1[3:0] == bank && issue_kind == KIND_BLOCK, 5)
      || $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4)
      || lane_weight1 == $past(bank_data[bank], 3));
  end

endmodule
