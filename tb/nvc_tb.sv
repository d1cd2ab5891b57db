`timescale 1ns/1ps

module nvc_tb;

  localparam int LOAD_WORDS = 4352;
  localparam int FRAME_WORDS = 5;
  localparam int CASES = 3;
  localparam int WORKLOAD = 0;
  localparam int SECOND = 1;
  localparam int SHORT = 2;
  localparam int CONFIG_REGS = 9;
  localparam int MAX_SAMPLES = 64;
  localparam int MAX_FEATURE_WORDS = 80;

  // register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_FRAME_LEN = 10'h003;
  localparam logic [9:0] ADDR_NUM_SAMPLES = 10'h004;
  localparam logic [9:0] ADDR_SEED = 10'h005;
  localparam logic [9:0] ADDR_SCALE = 10'h006;
  localparam logic [9:0] ADDR_SAMPLE_COUNT = 10'h007;
  localparam logic [9:0] ADDR_LOAD_COUNT = 10'h008;
  localparam logic [9:0] ADDR_LAST_CODE = 10'h009;
  localparam logic [9:0] ADDR_BASE = 10'h010;
  localparam logic [9:0] ADDR_HB = 10'h020;
  localparam logic [31:0] ID_VALUE = 32'h4E56_4303;

  // status bits and commands
  localparam logic [31:0] RUNNING = 32'h01;
  localparam logic [31:0] LOADED = 32'h02;
  localparam logic [31:0] START_PENDING = 32'h04;
  localparam logic [31:0] DONE = 32'h08;
  localparam logic [31:0] FEAT_WAIT = 32'h10;
  localparam logic [31:0] CFG_ERROR = 32'h20;
  localparam logic [31:0] STOPPED = 32'h40;
  localparam logic [31:0] FEAT_LATE = 32'h80;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] STOP = 32'h2;
  localparam logic [31:0] LOAD_RESTART = 32'h4;

  localparam int EDGE_NORMAL = 0;
  localparam int EDGE_EARLY = 1;
  localparam int EDGE_RESET = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_LOAD = 1;
  localparam int TRIGGER_FEATURES = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic feat_valid = 1'b0;
  logic feat_ready;
  logic [63:0] feat_data = '0;
  logic pcm_valid;
  logic pcm_ready = 1'b0;
  logic [15:0] pcm_data;
  logic wld_valid = 1'b0;
  logic wld_ready;
  logic [127:0] wld_data = '0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  nvc dut (
    .clk(clk),
    .rst_n(rst_n),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .pcm_valid(pcm_valid),
    .pcm_ready(pcm_ready),
    .pcm_data(pcm_data),
    .wld_valid(wld_valid),
    .wld_ready(wld_ready),
    .wld_data(wld_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string cases_dir;
  int seed;
  real period_ns;
  int watchdog_cycles;
  bit keep_going;
  int failures = 0;

  // The top bit of each entry stays set where the file supplies no line.
  logic [128:0] load_image [LOAD_WORDS + 1];
  logic [32:0] case_regs [(CASES + 1) * CONFIG_REGS];
  logic [64:0] case_features [(CASES + 1) * MAX_FEATURE_WORDS];
  logic [16:0] case_pcm [(CASES + 1) * MAX_SAMPLES];
  logic [8:0] case_codes [(CASES + 1) * MAX_SAMPLES];
  logic [256:0] case_hb [(CASES + 1) * MAX_SAMPLES];
  int frame_len [CASES];
  int num_samples [CASES];
  int feature_words [CASES];

  // clock and cycle count
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reset synchronizer model
  logic sync_first = 1'b1;
  logic sync_second = 1'b1;
  int edge_kind = EDGE_NORMAL;
  bit armed = 1'b0;

  function automatic int upcoming_edge();
    if (!sync_second)
      return EDGE_RESET;
    if (!rst_n)
      return EDGE_EARLY;
    return EDGE_NORMAL;
  endfunction

  initial forever begin
    @(posedge clk);
    edge_kind = upcoming_edge();
    if (edge_kind == EDGE_RESET)
      armed = 1'b1;
    sync_second = sync_first;
    sync_first = rst_n;
    cycle++;
  end

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (!keep_going) begin
      $display("BENCH FAIL run %s stopped at the first failure", test_name);
      $finish;
    end
  endfunction

  function automatic string case_name(input int index);
    case (index)
      WORKLOAD: return "workload";
      SECOND: return "second";
      default: return "short";
    endcase
  endfunction

  function automatic logic [9:0] config_address(input int index);
    case (index)
      0: return ADDR_BASE;
      1: return ADDR_BASE + 10'd1;
      2: return ADDR_BASE + 10'd2;
      3: return ADDR_BASE + 10'd3;
      4: return ADDR_BASE + 10'd4;
      5: return ADDR_SCALE;
      6: return ADDR_FRAME_LEN;
      7: return ADDR_NUM_SAMPLES;
      default: return ADDR_SEED;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input int index);
    if (index < 5)
      return 32'h0FFF_0FFF;
    if (index == 6)
      return 32'h0000_FFFF;
    if (index == 7)
      return 32'h00FF_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] config_value(input int case_index, input int index);
    return case_regs[case_index * CONFIG_REGS + index][31:0] & config_mask(index);
  endfunction

  function automatic string register_name(input logic [9:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_FRAME_LEN: return "FRAME_LEN";
      ADDR_NUM_SAMPLES: return "NUM_SAMPLES";
      ADDR_SEED: return "SEED";
      ADDR_SCALE: return "SCALE";
      ADDR_SAMPLE_COUNT: return "SAMPLE_COUNT";
      ADDR_LOAD_COUNT: return "LOAD_COUNT";
      ADDR_LAST_CODE: return "LAST_CODE";
      10'h010: return "BASE_CONV";
      10'h011: return "BASE_CFC";
      10'h012: return "BASE_GRUA";
      10'h013: return "BASE_GRUB";
      10'h014: return "BASE_DFC";
      default: begin
        if (address >= ADDR_HB && address < ADDR_HB + 10'd8)
          return $sformatf("HB%0d", address - ADDR_HB);
        return $sformatf("unmapped 0x%03h", address);
      end
    endcase
  endfunction

  // unmapped addresses read zero
  function automatic logic [31:0] reset_value(input logic [9:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_FRAME_LEN: return 32'd240;
      ADDR_SEED: return 32'd1;
      ADDR_LAST_CODE: return 32'd128;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [15:0] mulaw_pcm(input logic [7:0] code);
    int step;
    int magnitude;
    if (code >= 8'd128)
      step = int'(code) - 128;
    else
      step = 127 - int'(code);
    magnitude = ((((step & 15) << 3) + 132) << (step >> 4)) - 132;
    if (code >= 8'd128)
      return 16'(magnitude);
    return 16'(-magnitude);
  endfunction

  // case files
  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic check_lines(input string path, input int lines, input int expected, input bit spilled);
    if (lines != expected || spilled)
      fail($sformatf("%s: %0d lines read, %0d expected%s", path, lines, expected, spilled ? ", and more lines follow" : ""));
  endtask

  task automatic read_cases();
    string path;
    int lines;
    int base;
    int frames;
    foreach (load_image[i])
      load_image[i] = '1;
    foreach (case_regs[i])
      case_regs[i] = '1;
    foreach (case_features[i])
      case_features[i] = '1;
    foreach (case_pcm[i])
      case_pcm[i] = '1;
    foreach (case_codes[i])
      case_codes[i] = '1;
    foreach (case_hb[i])
      case_hb[i] = '1;

    path = {cases_dir, "/workload/load.hex"};
    if (file_present(path)) begin
      $readmemh(path, load_image);
      lines = 0;
      for (int i = 0; i < LOAD_WORDS; i++)
        lines += int'(!load_image[i][128]);
      check_lines(path, lines, LOAD_WORDS, !load_image[LOAD_WORDS][128]);
    end

    for (int c = 0; c < CASES; c++) begin
      path = {cases_dir, "/", case_name(c), "/regs.hex"};
      base = c * CONFIG_REGS;
      if (file_present(path)) begin
        $readmemh(path, case_regs, base);
        lines = 0;
        for (int i = 0; i < CONFIG_REGS; i++)
          lines += int'(!case_regs[base + i][32]);
        check_lines(path, lines, CONFIG_REGS, !case_regs[base + CONFIG_REGS][32]);
      end
      frame_len[c] = int'(config_value(c, 6));
      num_samples[c] = int'(config_value(c, 7));
      if (frame_len[c] < 1 || num_samples[c] < 1 || num_samples[c] > MAX_SAMPLES) begin
        fail($sformatf("%s: FRAME_LEN %0d and NUM_SAMPLES %0d are outside what the bench holds", path, frame_len[c],
                       num_samples[c]));
        frame_len[c] = 1;
        num_samples[c] = 1;
      end
      frames = (num_samples[c] + frame_len[c] - 1) / frame_len[c];
      feature_words[c] = FRAME_WORDS * frames;
      if (feature_words[c] > MAX_FEATURE_WORDS) begin
        fail($sformatf("%s: %0d feature words are more than the bench holds", path, feature_words[c]));
        feature_words[c] = MAX_FEATURE_WORDS;
      end

      path = {cases_dir, "/", case_name(c), "/features.hex"};
      base = c * MAX_FEATURE_WORDS;
      if (file_present(path)) begin
        $readmemh(path, case_features, base);
        lines = 0;
        for (int i = 0; i < MAX_FEATURE_WORDS; i++)
          lines += int'(!case_features[base + i][64]);
        check_lines(path, lines, feature_words[c], !case_features[base + MAX_FEATURE_WORDS][64]);
      end

      base = c * MAX_SAMPLES;
      path = {cases_dir, "/", case_name(c), "/pcm.hex"};
      if (file_present(path)) begin
        $readmemh(path, case_pcm, base);
        lines = 0;
        for (int i = 0; i < MAX_SAMPLES; i++)
          lines += int'(!case_pcm[base + i][16]);
        check_lines(path, lines, num_samples[c], !case_pcm[base + MAX_SAMPLES][16]);
      end
      path = {cases_dir, "/", case_name(c), "/codes.hex"};
      if (file_present(path)) begin
        $readmemh(path, case_codes, base);
        lines = 0;
        for (int i = 0; i < MAX_SAMPLES; i++)
          lines += int'(!case_codes[base + i][8]);
        check_lines(path, lines, num_samples[c], !case_codes[base + MAX_SAMPLES][8]);
      end
      path = {cases_dir, "/", case_name(c), "/hb.hex"};
      if (file_present(path)) begin
        $readmemh(path, case_hb, base);
        lines = 0;
        for (int i = 0; i < MAX_SAMPLES; i++)
          lines += int'(!case_hb[base + i][256]);
        check_lines(path, lines, num_samples[c], !case_hb[base + MAX_SAMPLES][256]);
      end

      for (int i = 0; i < num_samples[c]; i++) begin
        if (case_pcm[base + i][15:0] !== mulaw_pcm(case_codes[base + i][7:0]))
          fail($sformatf("case %s sample %0d: PCM word %04h is not the expansion of code %02h", case_name(c), i,
                         case_pcm[base + i][15:0], case_codes[base + i][7:0]));
      end
    end
  endtask

  // run state of the drivers and checks
  bit quiet = 1'b0;
  bit expect_no_run = 1'b1;
  bit run_guard = 1'b0;
  longint run_guard_from = 0;
  bit start_pending_model = 1'b0;

  // register port
  bit reg_busy = 1'b0;
  bit reg_urgent = 1'b0;

  function automatic void register_port_idle();
    if (quiet)
      return;
    reg_we = 1'($urandom_range(1, 0));
    reg_addr = 10'($urandom_range(47, 0));
    reg_wdata = $urandom;
  endfunction

  task automatic reg_access(input logic write, input logic [9:0] address, input logic [31:0] data, input bit urgent,
                            output logic [31:0] read_data);
    int waited;
    if (urgent)
      reg_urgent = 1'b1;
    do
      @(negedge clk);
    while (reg_busy || (!urgent && reg_urgent));
    reg_busy = 1'b1;
    if (urgent)
      reg_urgent = 1'b0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 4);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the %s of %s", write ? "write" : "read", register_name(address)));
    read_data = reg_rdata;
    reg_req = 1'b0;
    register_port_idle();
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, 1'b0, unused);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, 1'b0, data);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h %s, expected %08h", register_name(address), value, when, expected));
  endtask

  task automatic status_expect(input logic [31:0] expected, input logic [31:0] mask, input string when);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("STATUS reads %08h %s, expected %08h in the bits %08h", value, when, expected & mask, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit, input string when);
    logic [31:0] value;
    longint began;
    began = cycle;
    do
      reg_read(ADDR_STATUS, value);
    while ((value & mask) !== expected && cycle - began < longint'(limit));
    if ((value & mask) !== expected)
      fail($sformatf("STATUS still reads %08h %0d cycles %s, expected %08h in the bits %08h", value, limit, when,
                     expected, mask));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // A request held through its acknowledge is sampled again two cycles later, so a held port runs at its full rate.
  logic [31:0] watched [$];
  longint watched_edges [$];

  task automatic port_claim();
    do
      @(negedge clk);
    while (reg_busy || reg_urgent);
    reg_busy = 1'b1;
  endtask

  task automatic port_wait_edge(input longint edge_number);
    while (cycle < edge_number - 1)
      @(negedge clk);
    if (cycle != edge_number - 1)
      fail($sformatf("a request meant for edge %0d could only be sampled at edge %0d", edge_number, cycle + 1));
  endtask

  task automatic port_request(input logic write, input logic [9:0] address, input logic [31:0] data, output longint taken,
                              output logic [31:0] read_data);
    int waited;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 4);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the %s of %s", write ? "write" : "read", register_name(address)));
    taken = cycle;
    read_data = reg_rdata;
  endtask

  // the next request is sampled one cycle later than a held one
  task automatic port_skip();
    reg_req = 1'b0;
    register_port_idle();
    repeat (2) @(negedge clk);
  endtask

  task automatic port_release();
    reg_req = 1'b0;
    register_port_idle();
    reg_busy = 1'b0;
  endtask

  task automatic watch_status(input int reads, input bit until_idle);
    longint taken;
    logic [31:0] value;
    int tail;
    tail = 2;
    while (reads > 0 && tail > 0) begin
      port_request(1'b0, ADDR_STATUS, '0, taken, value);
      watched.push_back(value);
      watched_edges.push_back(taken);
      reads--;
      if (until_idle && (value & (RUNNING | START_PENDING)) == 0)
        tail--;
    end
  endtask

  task automatic reg_write_at(input logic [9:0] address, input logic [31:0] data, input longint edge_number);
    longint taken;
    logic [31:0] unused;
    port_claim();
    port_wait_edge(edge_number);
    port_request(1'b1, address, data, taken, unused);
    port_release();
  endtask

  // weight load stream
  int load_next = 0;
  int load_target = 0;
  int load_gap = 0;
  int load_stall = 0;
  bit load_committed = 1'b0;
  bit load_withdraw = 1'b0;

  initial forever begin
    @(negedge clk);
    load_cycle();
  end

  function automatic void load_cycle();
    if (load_committed || load_withdraw) begin
      wld_valid = 1'b0;
      load_committed = 1'b0;
      load_withdraw = 1'b0;
    end
    if (!wld_valid && load_next < load_target && $urandom_range(99, 0) >= load_gap) begin
      wld_valid = 1'b1;
      if (load_next < LOAD_WORDS)
        wld_data = load_image[load_next][127:0];
      else
        wld_data = {$urandom, $urandom, $urandom, $urandom};
    end
    if (!wld_valid && !quiet)
      wld_data = {$urandom, $urandom, $urandom, $urandom};
    if (wld_valid && wld_ready === 1'b1) begin
      if (load_next >= LOAD_WORDS)
        fail($sformatf("weight word %0d accepted, after the %0d words of a load", load_next, LOAD_WORDS));
      else if (run_guard && cycle >= run_guard_from)
        fail($sformatf("weight word %0d accepted during a run", load_next));
      load_next++;
      load_committed = 1'b1;
      load_stall = 0;
      if (load_next == LOAD_WORDS && start_pending_model) begin
        start_pending_model = 1'b0;
        expect_no_run = 1'b0;
        run_guard = 1'b1;
        run_guard_from = cycle + 2;
      end
    end else if (wld_valid && expect_no_run && load_next < LOAD_WORDS && upcoming_edge() == EDGE_NORMAL) begin
      load_stall++;
      if (load_stall > 8) begin
        fail($sformatf("wld_ready low for 8 cycles at word %0d with the load incomplete and no run", load_next));
        load_stall = 0;
      end
    end else begin
      load_stall = 0;
    end
  endfunction

  // feature stream
  int feat_case = WORKLOAD;
  int feat_next = 0;
  int feat_allowed = 0;
  int feat_gap = 0;
  bit feat_committed = 1'b0;
  bit feat_withdraw = 1'b0;
  bit feat_live = 1'b0;
  int feat_stall = 0;

  // PCM stream
  int pcm_case = WORKLOAD;
  int pcm_limit = 0;
  int pcm_received = 0;
  int pcm_appeared = 0;
  int ready_mode = READY_ALWAYS;
  int stall_left = 0;
  bit sink_valid = 1'b0;
  bit sink_transfer = 1'b0;
  longint start_cycle = 0;
  longint last_appear_cycle = 0;
  longint longest_interval = 0;
  longint first_word_cycles = 0;
  realtime first_appear_time = 0;
  realtime last_appear_time = 0;
  bit measure = 1'b0;

  initial forever begin
    @(negedge clk);
    feature_cycle();
  end

  function automatic void feature_cycle();
    int buffered_limit;
    int frames_taken;
    if (feat_committed || feat_withdraw) begin
      feat_valid = 1'b0;
      feat_committed = 1'b0;
      feat_withdraw = 1'b0;
    end
    if (!feat_valid && feat_next < feat_allowed && $urandom_range(99, 0) >= feat_gap) begin
      feat_valid = 1'b1;
      feat_data = case_features[feat_case * MAX_FEATURE_WORDS + feat_next][63:0];
    end
    if (!feat_valid && !quiet)
      feat_data = {$urandom, $urandom};
    if (feat_valid && feat_ready === 1'b1) begin
      buffered_limit = FRAME_WORDS * (pcm_appeared / frame_len[feat_case] + 2);
      if (expect_no_run)
        fail($sformatf("feature word %0d accepted while no run was in progress", feat_next));
      else if (feat_next + 1 > buffered_limit)
        fail($sformatf("feature word %0d accepted after %0d PCM words, more than the frame jobs and one buffered frame take",
                       feat_next, pcm_appeared));
      feat_next++;
      feat_committed = 1'b1;
      feat_stall = 0;
    end else if (feat_valid && feat_live && run_guard && cycle >= run_guard_from && pcm_appeared < pcm_limit) begin
      // Every sample whose word has appeared has had its frame job, so at least this many frames were taken.
      frames_taken = (pcm_appeared + frame_len[feat_case] - 1) / frame_len[feat_case];
      if (feat_next - FRAME_WORDS * frames_taken < FRAME_WORDS)
        feat_stall++;
      else
        feat_stall = 0;
      if (feat_stall > 4) begin
        fail($sformatf("feat_ready low for 4 cycles at word %0d during a run, with at most %0d words buffered", feat_next,
                       feat_next - FRAME_WORDS * frames_taken));
        feat_stall = 0;
      end
    end else begin
      feat_stall = 0;
    end
  endfunction

  initial forever begin
    @(negedge clk);
    pcm_cycle();
  end

  function automatic void pcm_cycle();
    bit appear;
    bit transfer;
    appear = pcm_valid === 1'b1 && (!sink_valid || sink_transfer);
    case (ready_mode)
      READY_ALWAYS: pcm_ready = 1'b1;
      READY_LOW: pcm_ready = 1'b0;
      default: begin
        if (appear && $urandom_range(3, 0) == 0)
          stall_left = $urandom_range(3000, 1000);
        if (stall_left > 0) begin
          pcm_ready = 1'b0;
          stall_left--;
        end else begin
          pcm_ready = 1'($urandom_range(1, 0));
        end
      end
    endcase
    if (!armed)
      return;
    transfer = pcm_valid === 1'b1 && pcm_ready;
    if (appear)
      word_appeared();
    if (transfer)
      word_taken();
    sink_valid = pcm_valid === 1'b1;
    sink_transfer = transfer;
  endfunction

  function automatic void word_appeared();
    if (pcm_appeared >= pcm_limit)
      fail($sformatf("PCM word %04h appeared after the %0d words expected of this run", pcm_data, pcm_limit));
    if (pcm_appeared == 0) begin
      first_word_cycles = cycle - start_cycle;
      first_appear_time = $realtime;
    end else if (measure && cycle - last_appear_cycle > longest_interval) begin
      longest_interval = cycle - last_appear_cycle;
    end
    last_appear_cycle = cycle;
    last_appear_time = $realtime;
    pcm_appeared++;
  endfunction

  function automatic void word_taken();
    int index;
    logic [15:0] expected;
    index = pcm_received;
    pcm_received++;
    if (index >= pcm_limit) begin
      fail($sformatf("PCM word %04h transferred after the %0d words expected of this run", pcm_data, pcm_limit));
      return;
    end
    expected = case_pcm[pcm_case * MAX_SAMPLES + index][15:0];
    if (pcm_data !== expected)
      fail($sformatf("case %s sample %0d: PCM word %04h (%0d), expected %04h (%0d, code %02h)", case_name(pcm_case), index,
                     pcm_data, $signed(pcm_data), expected, $signed(expected), case_codes[pcm_case * MAX_SAMPLES + index][7:0]));
  endfunction

  // The GRU B state is read as soon as a word appears, because the next sample changes it only after its GRU A.
  bit hb_enable = 1'b0;
  bit hb_reading = 1'b0;
  int hb_next = 0;

  initial forever begin
    @(negedge clk);
    if (hb_enable && hb_next < pcm_appeared)
      read_sample_state();
  end

  task automatic read_sample_state();
    int index;
    int base;
    longint appeared_at;
    logic [31:0] value;
    logic [31:0] expected;
    hb_reading = 1'b1;
    index = pcm_appeared - 1;
    base = pcm_case * MAX_SAMPLES + index;
    appeared_at = last_appear_cycle;
    if (index != hb_next)
      fail($sformatf("the GRU B state of sample %0d was not read before the next word appeared", hb_next));
    hb_next = pcm_appeared;
    for (int k = 0; k < 8; k++) begin
      reg_access(1'b0, ADDR_HB + 10'(k), '0, 1'b1, value);
      expected = case_hb[base][32 * k +: 32];
      if (value !== expected)
        fail($sformatf("case %s sample %0d: HB%0d reads %08h (units %0d, %0d), expected %08h (units %0d, %0d)",
                       case_name(pcm_case), index, k, value, $signed(value[15:0]), $signed(value[31:16]), expected,
                       $signed(expected[15:0]), $signed(expected[31:16])));
    end
    reg_access(1'b0, ADDR_LAST_CODE, '0, 1'b1, value);
    expected = {24'd0, case_codes[base][7:0]};
    if (value !== expected)
      fail($sformatf("case %s sample %0d: LAST_CODE reads %08h, expected %08h", case_name(pcm_case), index, value, expected));
    reg_access(1'b0, ADDR_SAMPLE_COUNT, '0, 1'b1, value);
    if (value !== 32'(index + 1))
      fail($sformatf("case %s sample %0d: SAMPLE_COUNT reads %0d, expected %0d", case_name(pcm_case), index, value, index + 1));
    if (cycle - appeared_at > 400)
      fail($sformatf("the bench read the GRU B state of sample %0d only %0d cycles after its word", index, cycle - appeared_at));
    hb_reading = 1'b0;
  endtask

  // The checks run a quarter cycle before each rising edge, when every input for that edge is driven.
  bit seen_req = 1'b0;
  bit seen_ack = 1'b0;
  bit seen_pcm_valid = 1'b0;
  bit seen_pcm_ready = 1'b0;
  logic [15:0] seen_pcm_data = '0;

  initial forever begin
    @(negedge clk);
    #(period_ns / 4.0);
    check_cycle();
  end

  function automatic void check_cycle();
    bit expected_ack;
    if (upcoming_edge() == EDGE_RESET && {feat_ready, wld_ready, reg_ack, pcm_valid} !== 4'b0000)
      fail($sformatf("in reset: feat_ready %b, wld_ready %b, reg_ack %b, pcm_valid %b, all must be low", feat_ready,
                     wld_ready, reg_ack, pcm_valid));
    if (armed) begin
      expected_ack = seen_req && !seen_ack;
      if (edge_kind != EDGE_EARLY && $isunknown({feat_ready, wld_ready, reg_ack, pcm_valid}))
        fail($sformatf("unknown handshake output: feat_ready %b, wld_ready %b, reg_ack %b, pcm_valid %b", feat_ready,
                       wld_ready, reg_ack, pcm_valid));
      if (edge_kind == EDGE_NORMAL && reg_ack !== expected_ack)
        fail(expected_ack ? "no reg_ack in the cycle after a request" : "reg_ack without a new request");
      if (edge_kind == EDGE_EARLY && reg_ack === 1'b1 && !expected_ack)
        fail("reg_ack without a new request");
      if (edge_kind == EDGE_RESET && reg_ack !== 1'b0)
        fail("reg_ack after a rising edge in reset");
      if (edge_kind != EDGE_EARLY && reg_ack !== 1'b1 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata reads %08h without reg_ack", reg_rdata));
      if (edge_kind == EDGE_NORMAL && seen_pcm_valid && !seen_pcm_ready && (pcm_valid !== 1'b1 || pcm_data !== seen_pcm_data))
        fail($sformatf("PCM word %04h changed to %04h (pcm_valid %b) before it was transferred", seen_pcm_data, pcm_data,
                       pcm_valid));
    end
    seen_req = reg_req;
    seen_ack = reg_ack === 1'b1;
    seen_pcm_valid = pcm_valid === 1'b1;
    seen_pcm_ready = pcm_ready;
    seen_pcm_data = pcm_data;
  endfunction

  // sequences
  task automatic release_reset_and_access(input bit write_pending);
    longint released;
    logic [31:0] value;
    rst_n = 1'b1;
    released = cycle;
    load_next = 0;
    load_target = 0;
    expect_no_run = 1'b1;
    start_pending_model = 1'b0;
    run_guard = 1'b0;
    if (!write_pending) begin
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = ADDR_ID;
    end
    do
      @(negedge clk);
    while (reg_ack !== 1'b1 && cycle - released < 8);
    if (reg_ack !== 1'b1 || cycle - released != 3)
      fail($sformatf("the request held through the reset was acknowledged %0d cycles after rst_n rose, expected 3",
                     cycle - released));
    value = reg_rdata;
    if (!write_pending && value !== ID_VALUE)
      fail($sformatf("ID reads %08h in the first cycle after the reset, expected %08h", value, ID_VALUE));
    reg_req = 1'b0;
    register_port_idle();
  endtask

  task automatic power_up(input int length);
    do
      @(negedge clk);
    while (reg_busy);
    reg_busy = 1'b1;
    rst_n = 1'b0;
    repeat (length - 1) @(negedge clk);
    release_reset_and_access(1'b0);
    reg_busy = 1'b0;
  endtask

  // A write raised with the falling rst_n may complete on the first two edges, and is then cleared by the reset.
  task automatic apply_reset(input int length, input bit write_at_fall, input logic [31:0] seed_value, input bit ready_in_reset,
                             input int trigger, output bit write_early);
    hb_enable = 1'b0;
    wait (!hb_reading);
    do
      @(negedge clk);
    while (reg_busy);
    reg_busy = 1'b1;
    while ((trigger == TRIGGER_LOAD && !wld_valid) || (trigger == TRIGGER_FEATURES && !feat_valid))
      @(negedge clk);
    rst_n = 1'b0;
    feat_live = 1'b0;
    $display("rst_n low for %0d cycles from %0.3f ns (cycle %0d)", length, $realtime, cycle);
    write_early = 1'b0;
    if (write_at_fall) begin
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = ADDR_SEED;
      reg_wdata = seed_value;
    end
    for (int edge_number = 1; edge_number < length; edge_number++) begin
      @(negedge clk);
      if (reg_req && reg_ack === 1'b1) begin
        write_early = 1'b1;
        reg_req = 1'b0;
        register_port_idle();
      end
      if (edge_number == 2) begin
        load_withdraw = 1'b1;
        load_target = load_next;
        feat_withdraw = 1'b1;
        feat_allowed = feat_next;
        pcm_limit = pcm_received;
        if (ready_in_reset)
          ready_mode = READY_ALWAYS;
      end
    end
    @(negedge clk);
    release_reset_and_access(write_at_fall && !write_early);
    reg_busy = 1'b0;
  endtask

  task automatic check_reset_values(input string when);
    for (int address = 0; address < 48; address++)
      reg_expect(10'(address), reset_value(10'(address)), when);
    reg_expect(10'h100, 32'd0, when);
    reg_expect(10'h209, 32'd0, when);
    reg_expect(10'h3FF, 32'd0, when);
  endtask

  task automatic check_ignored_writes();
    logic [9:0] address;
    for (int k = 0; k < 9; k++) begin
      case (k)
        0: address = ADDR_ID;
        1: address = ADDR_STATUS;
        2: address = ADDR_SAMPLE_COUNT;
        3: address = ADDR_LOAD_COUNT;
        4: address = ADDR_LAST_CODE;
        5: address = ADDR_HB + 10'd3;
        6: address = 10'h00A;
        7: address = 10'h028;
        default: address = 10'h3FF;
      endcase
      reg_write(address, $urandom);
    end
    check_reset_values("after writes to read-only and unmapped addresses");
  endtask

  task automatic load_all(input int gap);
    load_gap = gap;
    load_target = LOAD_WORDS;
    wait (load_next == LOAD_WORDS);
    wait_cycles(2);
    reg_expect(ADDR_LOAD_COUNT, LOAD_WORDS, "after a full load");
    status_expect(LOADED, LOADED | RUNNING | START_PENDING | FEAT_LATE, "after a full load");
  endtask

  task automatic program_case(input int index);
    for (int i = 0; i < CONFIG_REGS; i++)
      reg_write(config_address(i), case_regs[index * CONFIG_REGS + i][31:0]);
    for (int i = 0; i < CONFIG_REGS; i++)
      reg_expect(config_address(i), config_value(index, i), $sformatf("after programming case %s", case_name(index)));
  endtask

  task automatic offer_features(input int index, input int gap, input bit all);
    feat_case = index;
    feat_next = 0;
    feat_gap = gap;
    feat_allowed = all ? feature_words[index] : 0;
  endtask

  task automatic withdraw_features();
    feat_allowed = feat_next;
    feat_withdraw = 1'b1;
    wait_cycles(2);
  endtask

  task automatic start_run(input int index, input logic [31:0] command);
    prepare_run(index, command);
    reg_write(ADDR_CTRL, command);
    guard_run();
  endtask

  function automatic void prepare_run(input int index, input logic [31:0] command);
    pcm_case = index;
    pcm_limit = num_samples[index];
    pcm_received = 0;
    pcm_appeared = 0;
    hb_next = 0;
    feat_live = 1'b1;
    if (load_next == LOAD_WORDS && !command[2])
      expect_no_run = 1'b0;
    else
      start_pending_model = 1'b1;
    start_cycle = cycle;
  endfunction

  function automatic void guard_run();
    if (!start_pending_model) begin
      run_guard = 1'b1;
      run_guard_from = cycle + 2;
    end
  endfunction

  task automatic end_run(input int index, input int words, input logic [31:0] expected_status, input logic [31:0] mask);
    wait (pcm_received == words);
    wait (!hb_enable || (hb_next == pcm_appeared && !hb_reading));
    wait_status(RUNNING | START_PENDING, 32'd0, 64, "after the last PCM word");
    status_expect(expected_status, mask, $sformatf("at the end of case %s", case_name(index)));
    expect_no_run = 1'b1;
    run_guard = 1'b0;
    reg_expect(ADDR_SAMPLE_COUNT, 32'(words), $sformatf("at the end of case %s", case_name(index)));
    if (words > 0)
      reg_expect(ADDR_LAST_CODE, {24'd0, case_codes[index * MAX_SAMPLES + words - 1][7:0]},
                 $sformatf("at the end of case %s", case_name(index)));
  endtask

  task automatic finish_run(input int index, input logic [31:0] expected_status);
    end_run(index, num_samples[index], expected_status, 32'hFF);
    if (feat_next != feature_words[index])
      fail($sformatf("case %s ended with %0d of its %0d feature words taken", case_name(index), feat_next, feature_words[index]));
  endtask

  task automatic feed_late(input int index);
    int delay;
    for (int frame = 0; frame * frame_len[index] < num_samples[index]; frame++) begin
      if (frame > 0)
        wait (pcm_appeared >= frame * frame_len[index]);
      delay = frame == 0 ? $urandom_range(300, 150) : $urandom_range(200, 60);
      wait_cycles(delay);
      status_expect(RUNNING | FEAT_WAIT | (frame > 0 ? FEAT_LATE : 32'd0), RUNNING | FEAT_WAIT | FEAT_LATE,
                    $sformatf("%0d cycles before frame %0d is offered", delay, frame));
      feat_allowed = feat_allowed + FRAME_WORDS;
    end
  endtask

  // requests ignored while busy
  task automatic violate(input int index, input int kind, input string when);
    logic [31:0] original;
    if (kind < CONFIG_REGS) begin
      original = config_value(index, kind);
      reg_write(config_address(kind), ~original);
      reg_expect(config_address(kind), original, $sformatf("after a write %s", when));
    end else if (kind == CONFIG_REGS) begin
      reg_write(ADDR_CTRL, START);
    end else begin
      reg_write(ADDR_CTRL, LOAD_RESTART);
      reg_expect(ADDR_LOAD_COUNT, 32'(load_next), $sformatf("after LOAD_RESTART %s", when));
    end
  endtask

  function automatic string violation_name(input int kind);
    if (kind < CONFIG_REGS)
      return $sformatf("write of %s", register_name(config_address(kind)));
    if (kind == CONFIG_REGS)
      return "START";
    return "LOAD_RESTART";
  endfunction

  task automatic read_every_register(input int index, input string when);
    logic [31:0] expected;
    for (int address = 0; address < 48; address++) begin
      expected = reset_value(10'(address));
      for (int i = 0; i < CONFIG_REGS; i++) begin
        if (config_address(i) == 10'(address))
          expected = config_value(index, i);
      end
      if (10'(address) == ADDR_STATUS)
        status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE, when);
      else if (10'(address) == ADDR_SAMPLE_COUNT)
        reg_expect(ADDR_SAMPLE_COUNT, 32'(pcm_appeared), when);
      else if (10'(address) == ADDR_LOAD_COUNT)
        reg_expect(ADDR_LOAD_COUNT, LOAD_WORDS, when);
      else
        reg_expect(10'(address), expected, when);
    end
  endtask

  // stopped runs
  // Runs whose timing is compared start at the same phase of eight cycles, because the state RAM schedule follows a
  // free-running counter.
  function automatic longint aligned_edge(input longint reference);
    longint edge_number;
    edge_number = cycle + 2;
    while ((edge_number - reference) % 8 != 0)
      edge_number++;
    return edge_number;
  endfunction

  function automatic void forget_watched();
    watched.delete();
    watched_edges.delete();
  endfunction

  function automatic void check_reads(input int first, input int last, input logic [31:0] expected, input logic [31:0] mask,
                                      input string when);
    if (last >= watched.size()) begin
      fail($sformatf("only %0d STATUS reads %s, %0d expected", watched.size(), when, last + 1));
      return;
    end
    for (int i = first; i <= last; i++) begin
      if ((watched[i] & mask) !== (expected & mask))
        fail($sformatf("STATUS reads %08h at edge %0d %s, expected %08h in the bits %08h", watched[i], watched_edges[i], when,
                       expected & mask, mask));
    end
  endfunction

  // STOPPED must change with DONE, in the same read, and DONE must not clear again.
  function automatic void check_run_end(input logic [31:0] expected, input string when);
    bit ended;
    ended = 1'b0;
    foreach (watched[i]) begin
      if ((watched[i] & DONE) != 0)
        ended = 1'b1;
      else if (ended)
        fail($sformatf("STATUS reads %08h at edge %0d %s, DONE cleared after a read that showed it", watched[i],
                       watched_edges[i], when));
      if (ended && (watched[i] & RUNNING) != 0)
        fail($sformatf("STATUS reads %08h at edge %0d %s, RUNNING with DONE", watched[i], watched_edges[i], when));
      if ((watched[i] & STOPPED) !== (ended ? expected & STOPPED : 32'd0))
        fail($sformatf("STATUS reads %08h at edge %0d %s, STOPPED %0d with DONE %0d", watched[i], watched_edges[i], when,
                       (watched[i] & STOPPED) != 0, ended));
    end
    if (!ended)
      fail($sformatf("STATUS never showed DONE in %0d reads %s", watched.size(), when));
    else if ((watched[$] & 32'hFF) !== expected)
      fail($sformatf("STATUS reads %08h at edge %0d %s, expected %08h in the bits 000000ff", watched[$], watched_edges[$],
                     when, expected));
  endfunction

  function automatic void check_at_once(input longint stop_edge, input string when);
    foreach (watched[i]) begin
      if ((watched[i] & DONE) != 0) begin
        if (watched_edges[i] - stop_edge > 8)
          fail($sformatf("the run ended %0d edges after STOP %s, expected at once", watched_edges[i] - stop_edge, when));
        return;
      end
    end
  endfunction

  task automatic settle_run(input int words, input logic [31:0] expected, input string when);
    longint deadline;
    deadline = cycle + 4000;
    wait (pcm_received >= words || cycle > deadline);
    if (pcm_received != words)
      fail($sformatf("%0d PCM words transferred %s, expected %0d", pcm_received, when, words));
    wait_status(RUNNING | START_PENDING, 32'd0, 64, when);
    expect_no_run = 1'b1;
    run_guard = 1'b0;
    status_expect(expected, 32'hFF, when);
    reg_expect(ADDR_SAMPLE_COUNT, 32'(words), when);
    reg_expect(ADDR_LAST_CODE, words > 0 ? {24'd0, case_codes[pcm_case * MAX_SAMPLES + words - 1][7:0]} : 32'd128, when);
    withdraw_features();
  endtask

  function automatic void check_last_edge(input longint start_edge, input longint delay, input string when);
    if (last_appear_cycle != start_edge + delay)
      fail($sformatf("the last PCM word came %0d edges after START, not %0d as in the finished run (STOP %s)",
                     last_appear_cycle - start_edge, delay, when));
  endfunction

  // STOP at an offset from the edge in which the last PCM word is written
  task automatic stop_near_last(input longint reference, input longint delay, input longint offset, input string when);
    longint start_edge;
    offer_features(SHORT, 0, 1'b1);
    prepare_run(SHORT, START);
    start_edge = aligned_edge(reference);
    reg_write_at(ADDR_CTRL, START, start_edge);
    guard_run();
    reg_write_at(ADDR_CTRL, STOP, start_edge + delay + offset);
    settle_run(num_samples[SHORT], LOADED | DONE, when);
    check_last_edge(start_edge, delay, when);
  endtask

  // tests
  task automatic test_workload();
    realtime idle_start;
    realtime idle_end;
    realtime active_start;
    realtime active_end;
    power_up($urandom_range(8, 4));
    check_reset_values("after the first reset");
    check_ignored_writes();
    load_all(0);
    program_case(WORKLOAD);
    ready_mode = READY_ALWAYS;
    hb_enable = 1'b1;
    measure = 1'b1;
    offer_features(WORKLOAD, 0, 1'b1);
    start_run(WORKLOAD, START);
    finish_run(WORKLOAD, LOADED | DONE);
    active_start = first_appear_time;
    active_end = last_appear_time;
    $display("first PCM word %0d cycles after the start command", first_word_cycles);

    // idle window, with no traffic on any port
    quiet = 1'b1;
    wait_cycles(16);
    idle_start = $realtime;
    wait_cycles(2000);
    idle_end = $realtime;
    quiet = 1'b0;
    $display("FIGURE active_start_ns %0d", $rtoi($ceil(active_start)));
    $display("FIGURE active_end_ns %0d", $rtoi($floor(active_end)));
    $display("FIGURE idle_start_ns %0d", $rtoi($ceil(idle_start)));
    $display("FIGURE idle_end_ns %0d", $rtoi($floor(idle_end)));

    // second utterance, no reset
    program_case(SECOND);
    offer_features(SECOND, 0, 1'b1);
    start_run(SECOND, START);
    finish_run(SECOND, LOADED | DONE);
    $display("FIGURE sample_cycles %0d", longest_interval);
  endtask

  task automatic test_backpressure();
    power_up($urandom_range(12, 4));
    load_all(35);
    program_case(WORKLOAD);
    ready_mode = READY_RANDOM;
    hb_enable = 1'b1;
    offer_features(WORKLOAD, 30, 1'b0);
    start_run(WORKLOAD, START);
    fork
      feed_late(WORKLOAD);
    join_none
    finish_run(WORKLOAD, LOADED | DONE | FEAT_LATE);
  endtask

  task automatic test_regs_during_run();
    int stop_word;
    int kind;
    power_up($urandom_range(8, 4));
    load_all(30);
    program_case(WORKLOAD);
    ready_mode = READY_ALWAYS;
    hb_enable = 1'b1;
    offer_features(WORKLOAD, 10, 1'b1);
    start_run(WORKLOAD, START);
    wait_cycles(150);
    read_every_register(WORKLOAD, "during a run");

    // read-only and unmapped writes during a run
    for (int k = 0; k < 6; k++) begin
      case (k)
        0: reg_write(ADDR_ID, $urandom);
        1: reg_write(ADDR_STATUS, $urandom);
        2: reg_write(ADDR_SAMPLE_COUNT, $urandom);
        3: reg_write(ADDR_HB + 10'd5, $urandom);
        4: reg_write(10'h00A, $urandom);
        default: reg_write(10'h3FF, $urandom);
      endcase
    end
    reg_expect(ADDR_ID, ID_VALUE, "after writes to read-only addresses during a run");

    // ignored requests during a run
    status_expect(0, CFG_ERROR | FEAT_LATE, "before any ignored request");
    violate(WORKLOAD, CONFIG_REGS, "during a run");
    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE,
                  "after START during a run");
    for (int i = 0; i <= CONFIG_REGS + 1; i++) begin
      if (i != CONFIG_REGS)
        violate(WORKLOAD, i, "during a run");
    end
    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE,
                  "after ignored requests");

    // STOP in mid-utterance
    stop_word = $urandom_range(num_samples[WORKLOAD] / 2, num_samples[WORKLOAD] / 4);
    wait (pcm_appeared == stop_word + 1);
    wait_cycles(100);
    pcm_limit = stop_word + 2;
    feat_live = 1'b0;
    reg_write(ADDR_CTRL, STOP);
    wait (pcm_received == stop_word + 2);
    wait (hb_next == pcm_appeared && !hb_reading);
    wait_status(RUNNING | START_PENDING, 32'd0, 2000, "after STOP");
    expect_no_run = 1'b1;
    run_guard = 1'b0;
    status_expect(LOADED | DONE | CFG_ERROR | STOPPED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE,
                  "after STOP");
    reg_expect(ADDR_SAMPLE_COUNT, 32'(stop_word + 2), "after STOP");
    withdraw_features();
    wait_cycles(200);

    // fresh start after STOP
    program_case(SHORT);
    status_expect(CFG_ERROR | STOPPED, CFG_ERROR | STOPPED | FEAT_LATE, "before the next START");
    offer_features(SHORT, 10, 1'b1);
    start_run(SHORT, START);
    status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE, "after START");
    wait_cycles(400);
    for (int k = 0; k < 8; k++)
      reg_expect(ADDR_HB + 10'(k), 32'd0, "before the first sample of a new run");
    kind = seed % (CONFIG_REGS + 2);
    violate(SHORT, kind, "during a run");
    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE,
                  $sformatf("after the %s during a run", violation_name(kind)));
    finish_run(SHORT, LOADED | DONE | CFG_ERROR);
  endtask

  task automatic test_load_overlap();
    int pause;
    power_up($urandom_range(8, 4));
    status_expect(0, 32'hFF, "after reset");
    program_case(SHORT);
    ready_mode = READY_ALWAYS;
    hb_enable = 1'b1;

    // START held by the load
    pause = $urandom_range(3000, 1000);
    load_gap = 25;
    load_target = pause;
    wait (load_next == pause);
    wait_cycles(2);
    offer_features(SHORT, 0, 1'b1);
    start_run(SHORT, START);
    status_expect(START_PENDING, 32'hFF, "after START with the load incomplete");
    reg_expect(ADDR_LOAD_COUNT, 32'(pause), "after START with the load incomplete");

    // ignored requests while held
    for (int kind = 0; kind <= CONFIG_REGS + 1; kind++) begin
      violate(SHORT, kind, "while START is held");
      status_expect(START_PENDING | CFG_ERROR, 32'hFF, $sformatf("after the %s while START is held", violation_name(kind)));
      reg_write(ADDR_CTRL, STOP);
      start_pending_model = 1'b0;
      status_expect(CFG_ERROR, 32'hFF, "after STOP cleared the held START");
      start_pending_model = 1'b1;
      reg_write(ADDR_CTRL, START);
      status_expect(START_PENDING, 32'hFF, "after START with the load incomplete");
    end

    // run after the last word
    load_target = LOAD_WORDS + 1;
    wait (load_next == LOAD_WORDS);
    wait_cycles(1);
    status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | FEAT_LATE, "right after the last load word");
    finish_run(SHORT, LOADED | DONE);
    wait_cycles(50);
    reg_expect(ADDR_LOAD_COUNT, LOAD_WORDS, "with a word offered after a complete load");
    load_withdraw = 1'b1;
    load_target = load_next;
    wait_cycles(2);

    // START, STOP and LOAD_RESTART together
    offer_features(SHORT, 0, 1'b1);
    load_target = 0;
    load_next = 0;
    start_run(SHORT, START | STOP | LOAD_RESTART);
    status_expect(START_PENDING, 32'hFF, "after START, STOP and LOAD_RESTART in one write");
    reg_expect(ADDR_LOAD_COUNT, 32'd0, "after START, STOP and LOAD_RESTART in one write");
    load_gap = 50;
    load_target = LOAD_WORDS;
    finish_run(SHORT, LOADED | DONE);
  endtask

  task automatic test_idle_access();
    longint first_ack;
    logic [31:0] value;
    power_up($urandom_range(8, 4));
    load_all(0);
    program_case(SHORT);
    ready_mode = READY_ALWAYS;
    hb_enable = 1'b1;
    offer_features(SHORT, 0, 1'b1);
    start_run(SHORT, START);
    finish_run(SHORT, LOADED | DONE);
    quiet = 1'b1;
    wait_cycles(300);
    quiet = 1'b0;

    // register port from idle
    reg_expect(ADDR_ID, ID_VALUE, "from idle");
    reg_write(ADDR_SEED, 32'hC001_D00D);
    reg_expect(ADDR_SEED, 32'hC001_D00D, "from idle");
    reg_write(ADDR_SEED, config_value(SHORT, 8));
    do
      @(negedge clk);
    while (reg_busy);
    reg_busy = 1'b1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    do
      @(negedge clk);
    while (reg_ack !== 1'b1);
    first_ack = cycle;
    if (reg_rdata !== ID_VALUE)
      fail($sformatf("ID reads %08h on the first acknowledge of a held request", reg_rdata));
    do
      @(negedge clk);
    while (reg_ack !== 1'b1 && cycle - first_ack < 4);
    if (reg_ack !== 1'b1 || cycle - first_ack != 2)
      fail($sformatf("a request held through its acknowledge was acknowledged again after %0d cycles, expected 2",
                     cycle - first_ack));
    if (reg_rdata !== ID_VALUE)
      fail($sformatf("ID reads %08h on the second acknowledge of a held request", reg_rdata));
    reg_req = 1'b0;
    register_port_idle();
    reg_busy = 1'b0;

    // run of no samples
    reg_write(ADDR_NUM_SAMPLES, 32'd0);
    feat_allowed = 0;
    feat_next = 0;
    start_run(SHORT, START);
    pcm_limit = 0;
    wait_status(RUNNING | START_PENDING, 32'd0, 2000, "after START with NUM_SAMPLES zero");
    expect_no_run = 1'b1;
    run_guard = 1'b0;
    status_expect(LOADED | DONE, 32'hFF, "after a run of no samples");
    reg_expect(ADDR_SAMPLE_COUNT, 32'd0, "after a run of no samples");
    reg_write(ADDR_NUM_SAMPLES, config_value(SHORT, 7));

    // features offered before START
    offer_features(SHORT, 0, 1'b1);
    wait_cycles(200);
    if (feat_next != 0)
      fail($sformatf("%0d feature words taken with no run", feat_next));

    // weight load from idle
    load_target = 0;
    reg_write(ADDR_CTRL, LOAD_RESTART);
    load_next = 0;
    reg_expect(ADDR_LOAD_COUNT, 32'd0, "after LOAD_RESTART");
    status_expect(DONE, 32'hFF, "after LOAD_RESTART");
    load_all(30);
    reg_read(ADDR_STATUS, value);
    if (value !== (LOADED | DONE))
      fail($sformatf("STATUS reads %08h after the reload, expected %08h", value, LOADED | DONE));
    start_run(SHORT, START);
    finish_run(SHORT, LOADED | DONE);
  endtask

  task automatic test_reset_load();
    int pause;
    bit write_early;
    logic [31:0] value;
    power_up(4);
    check_reset_values("after a reset of 4 cycles");
    ready_mode = READY_ALWAYS;

    // minimum reset in mid-load
    pause = $urandom_range(2500, 1000);
    load_gap = 40;
    load_target = LOAD_WORDS;
    wait (load_next >= pause);
    offer_features(SHORT, 0, 1'b0);
    start_run(SHORT, START);
    status_expect(START_PENDING, START_PENDING | RUNNING | FEAT_LATE, "after START in mid-load");
    apply_reset(4, 1'b1, 32'h5EED_0001, 1'b0, TRIGGER_LOAD, write_early);
    reg_read(ADDR_SEED, value);
    if (value !== (write_early ? 32'd1 : 32'h5EED_0001))
      fail($sformatf("SEED reads %08h after a write %s the reset, expected %08h", value,
                     write_early ? "completed on the first edges of" : "held through", write_early ? 32'd1 : 32'h5EED_0001));
    reg_write(ADDR_SEED, 32'd1);
    check_reset_values("after a reset in mid-load");

    // longer reset in mid-load
    pause = $urandom_range(3000, 200);
    load_gap = 20;
    load_target = LOAD_WORDS;
    wait (load_next >= pause);
    apply_reset($urandom_range(40, 5), 1'b0, 32'd0, 1'b0, TRIGGER_LOAD, write_early);
    reg_expect(ADDR_LOAD_COUNT, 32'd0, "after a reset in mid-load");
    status_expect(0, 32'hFF, "after a reset in mid-load");

    // full load and run
    load_all(0);
    program_case(SHORT);
    hb_enable = 1'b1;
    offer_features(SHORT, 0, 1'b1);
    start_run(SHORT, START);
    finish_run(SHORT, LOADED | DONE);
  endtask

  task automatic test_reset_traffic();
    bit write_early;
    power_up($urandom_range(9, 4));
    load_all(0);
    program_case(SHORT);
    ready_mode = READY_ALWAYS;

    // minimum reset during features
    hb_enable = 1'b1;
    offer_features(SHORT, 50, 1'b1);
    start_run(SHORT, START);
    wait (feat_next >= FRAME_WORDS + 1);
    apply_reset(4, 1'b0, 32'd0, 1'b0, TRIGGER_FEATURES, write_early);
    check_reset_values("after a reset during feature delivery");

    // longer reset with PCM waiting
    load_all(0);
    program_case(SHORT);
    ready_mode = READY_LOW;
    hb_enable = 1'b1;
    offer_features(SHORT, 0, 1'b1);
    start_run(SHORT, START);
    wait (pcm_appeared == 1);
    wait (hb_next == 1 && !hb_reading);
    wait_cycles($urandom_range(600, 0));
    apply_reset($urandom_range(40, 5), 1'b0, 32'd0, 1'b1, TRIGGER_NONE, write_early);
    wait_cycles(20);
    if (pcm_received != 0)
      fail($sformatf("%0d PCM words transferred with pcm_ready low before the reset", pcm_received));
    check_reset_values("after a reset with a PCM word waiting");

    // full load and run
    load_all(0);
    program_case(SHORT);
    hb_enable = 1'b1;
    offer_features(SHORT, 0, 1'b1);
    start_run(SHORT, START);
    finish_run(SHORT, LOADED | DONE);
  endtask

  task automatic test_stopped();
    int words;
    longint reference;
    longint first_delay;
    longint last_delay;
    longint last_interval;
    longint start_edge;
    longint stop_edge;
    longint offset;
    longint taken;
    logic [31:0] value;
    bit write_early;
    power_up($urandom_range(8, 4));
    status_expect(0, 32'hFF, "after the first reset");
    load_all(0);
    program_case(SHORT);
    ready_mode = READY_ALWAYS;
    words = num_samples[SHORT];

    // finished run, which also times the samples
    offer_features(SHORT, 0, 1'b1);
    start_run(SHORT, START);
    reference = cycle;
    wait (pcm_appeared == 1);
    first_delay = last_appear_cycle - reference;
    wait (pcm_appeared == words - 1);
    last_interval = last_appear_cycle;
    settle_run(words, LOADED | DONE, "after a run that finished");
    last_delay = last_appear_cycle - reference;
    last_interval = last_appear_cycle - last_interval;
    reg_write(ADDR_CTRL, STOP);
    status_expect(LOADED | DONE, 32'hFF, "after STOP with no run in progress and STOPPED clear");

    // START while running, then STOP in mid-run
    offer_features(SHORT, 0, 1'b1);
    prepare_run(SHORT, START);
    start_edge = aligned_edge(reference);
    reg_write_at(ADDR_CTRL, START, start_edge);
    guard_run();
    reg_write(ADDR_CTRL, START);
    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE,
                  "after START while running");
    pcm_limit = 2;
    wait (pcm_appeared == 1);
    feat_live = 1'b0;
    forget_watched();
    port_claim();
    port_wait_edge(start_edge + first_delay + 100);
    port_request(1'b1, ADDR_CTRL, STOP, stop_edge, value);
    watch_status(2000, 1'b1);
    port_release();
    check_run_end(LOADED | DONE | CFG_ERROR | STOPPED, "across the end of a run stopped in mid-run");
    settle_run(2, LOADED | DONE | CFG_ERROR | STOPPED, "after STOP in mid-run");
    reg_write(ADDR_CTRL, STOP);
    status_expect(LOADED | DONE | CFG_ERROR | STOPPED, 32'hFF, "after STOP with no run in progress and STOPPED set");

    // reads across the accepted START, then STOP in the edge of the last PCM word
    offer_features(SHORT, 0, 1'b1);
    prepare_run(SHORT, START);
    start_edge = aligned_edge(reference) + 8;
    forget_watched();
    port_claim();
    port_wait_edge(start_edge - 6);
    watch_status(3, 1'b0);
    port_request(1'b1, ADDR_CTRL, START, taken, value);
    guard_run();
    watch_status(6, 1'b0);
    port_release();
    check_reads(0, 2, LOADED | DONE | CFG_ERROR | STOPPED, 32'hFF, "before START after a stopped run");
    check_reads(3, 3, RUNNING | LOADED, 32'hEF, "in the first read after START with STOPPED set");
    check_reads(4, 8, RUNNING | LOADED, 32'hEF, "in the reads after START with STOPPED set");
    reg_write_at(ADDR_CTRL, STOP, start_edge + last_delay);
    settle_run(words, LOADED | DONE, "after STOP in the edge of the last PCM word");
    check_last_edge(start_edge, last_delay, "in the edge of the last PCM word");

    // STOP around the last sample
    stop_near_last(reference, last_delay, -1, "one edge before the last PCM word");
    stop_near_last(reference, last_delay, -2, "two edges before the last PCM word");
    offset = -longint'($urandom_range(last_interval - 100, 3));
    stop_near_last(reference, last_delay, offset, "while the last sample is in progress");
    stop_near_last(reference, last_delay, 1, "one edge after the last PCM word");

    // STOP while the run waits for its second frame
    offer_features(SHORT, 0, 1'b0);
    feat_allowed = FRAME_WORDS;
    start_run(SHORT, START);
    pcm_limit = frame_len[SHORT];
    wait (pcm_appeared == frame_len[SHORT]);
    wait_status(RUNNING | FEAT_WAIT, RUNNING | FEAT_WAIT, 3000, "with the second frame missing");
    feat_live = 1'b0;
    forget_watched();
    port_claim();
    port_request(1'b1, ADDR_CTRL, STOP, stop_edge, value);
    port_skip();
    watch_status(40, 1'b1);
    port_release();
    check_run_end(LOADED | DONE | STOPPED | FEAT_LATE, "after STOP while waiting for the second frame");
    check_at_once(stop_edge, "while waiting for the second frame");
    settle_run(frame_len[SHORT], LOADED | DONE | STOPPED | FEAT_LATE, "after STOP while waiting for the second frame");

    // runs of no samples, after a stopped run and with STOP during the clear
    reg_write(ADDR_NUM_SAMPLES, 32'd0);
    offer_features(SHORT, 0, 1'b0);
    prepare_run(SHORT, START);
    pcm_limit = 0;
    forget_watched();
    port_claim();
    port_request(1'b1, ADDR_CTRL, START, start_edge, value);
    watch_status(2000, 1'b1);
    port_release();
    check_run_end(LOADED | DONE, "in a run of no samples after a stopped run");
    settle_run(0, LOADED | DONE, "after a run of no samples that followed a stopped run");

    offer_features(SHORT, 0, 1'b0);
    prepare_run(SHORT, START);
    pcm_limit = 0;
    forget_watched();
    port_claim();
    port_request(1'b1, ADDR_CTRL, START, start_edge, value);
    port_request(1'b1, ADDR_CTRL, STOP, stop_edge, value);
    watch_status(2000, 1'b1);
    port_release();
    if ((watched[0] & RUNNING) == 0)
      fail($sformatf("a run of no samples had ended %0d edges after START, before the STOP could meet its clear",
                     watched_edges[0] - start_edge));
    check_run_end(LOADED | DONE, "in a run of no samples with STOP during the clear");
    settle_run(0, LOADED | DONE, "after a run of no samples with STOP during the clear");
    reg_write(ADDR_NUM_SAMPLES, config_value(SHORT, 7));

    // START, STOP and LOAD_RESTART in one write, during a run and with none
    offer_features(SHORT, 0, 1'b1);
    prepare_run(SHORT, START);
    start_edge = aligned_edge(reference);
    reg_write_at(ADDR_CTRL, START, start_edge);
    guard_run();
    pcm_limit = 2;
    wait (pcm_appeared == 1);
    feat_live = 1'b0;
    forget_watched();
    port_claim();
    port_wait_edge(start_edge + first_delay + 101);
    port_request(1'b1, ADDR_CTRL, START | STOP | LOAD_RESTART, stop_edge, value);
    watch_status(2000, 1'b1);
    port_release();
    check_reads(0, watched.size() - 1, LOADED | CFG_ERROR, LOADED | START_PENDING | CFG_ERROR | FEAT_LATE,
                "after START, STOP and LOAD_RESTART in one write during a run");
    check_run_end(LOADED | DONE | CFG_ERROR | STOPPED, "across the end of a run stopped by START, STOP and LOAD_RESTART");
    settle_run(2, LOADED | DONE | CFG_ERROR | STOPPED, "after START, STOP and LOAD_RESTART in one write during a run");
    reg_expect(ADDR_LOAD_COUNT, LOAD_WORDS, "after START, STOP and LOAD_RESTART in one write during a run");

    load_target = 0;
    load_next = 0;
    offer_features(SHORT, 0, 1'b0);
    prepare_run(SHORT, START | STOP | LOAD_RESTART);
    forget_watched();
    port_claim();
    port_request(1'b1, ADDR_CTRL, START | STOP | LOAD_RESTART, start_edge, value);
    watch_status(4, 1'b0);
    port_release();
    check_reads(0, 0, START_PENDING, 32'hFF, "in the first read after START, STOP and LOAD_RESTART with STOPPED set");
    check_reads(1, 3, START_PENDING, 32'hFF, "in the reads after START, STOP and LOAD_RESTART with STOPPED set");
    reg_expect(ADDR_LOAD_COUNT, 32'd0, "after START, STOP and LOAD_RESTART in one write with no run in progress");

    // STOP with the start held
    reg_write(ADDR_CTRL, STOP);
    start_pending_model = 1'b0;
    status_expect(0, 32'hFF, "after STOP with the start held");
    load_all(0);
    status_expect(LOADED, 32'hFF, "after a load that follows a cleared held start");

    // STOP while the run waits for its first frame
    offer_features(SHORT, 0, 1'b0);
    start_run(SHORT, START);
    pcm_limit = 0;
    wait_status(RUNNING | FEAT_WAIT, RUNNING | FEAT_WAIT, 2000, "with no features offered");
    forget_watched();
    port_claim();
    port_request(1'b1, ADDR_CTRL, STOP, stop_edge, value);
    watch_status(40, 1'b1);
    port_release();
    check_run_end(LOADED | DONE | STOPPED, "after STOP while waiting for the first frame");
    check_at_once(stop_edge, "while waiting for the first frame");
    settle_run(0, LOADED | DONE | STOPPED, "after STOP while waiting for the first frame");
    offer_features(SHORT, 0, 1'b1);
    wait_cycles(40);
    if (feat_next != 0)
      fail($sformatf("%0d feature words taken after a run stopped in its wait for features", feat_next));
    withdraw_features();

    // resets after a stopped run and in mid-run
    apply_reset($urandom_range(12, 4), 1'b0, 32'd0, 1'b0, TRIGGER_NONE, write_early);
    status_expect(0, 32'hFF, "after a reset that follows a stopped run");
    check_reset_values("after a reset that follows a stopped run");

    load_all(0);
    program_case(SHORT);
    offer_features(SHORT, 0, 1'b1);
    start_run(SHORT, START);
    wait (pcm_appeared == 1);
    wait_cycles(100);
    reg_write(ADDR_CTRL, STOP);
    wait_cycles(20);
    apply_reset($urandom_range(12, 4), 1'b0, 32'd0, 1'b0, TRIGGER_NONE, write_early);
    status_expect(0, 32'hFF, "after a reset in mid-run with a STOP in progress");
    wait_cycles(int'(last_interval) + 200);
    status_expect(0, 32'hFF, "a sample time after a reset in mid-run with a STOP in progress");
  endtask

  // FEAT_LATE around the wait for the second frame
  // Two runs with the same timing are read on alternate edges, so that STATUS is known in every cycle of the window.
  logic [31:0] status_at [longint];

  function automatic void check_late_set(input longint first, input longint last);
    longint wait_edge;
    logic [31:0] expected_wait;
    logic [31:0] expected_late;
    wait_edge = -1;
    for (longint offset = first; offset <= last; offset++) begin
      if (!status_at.exists(offset)) begin
        fail($sformatf("no STATUS read %0d edges after START in the window of the second frame", offset));
        return;
      end
      if (wait_edge < 0 && (status_at[offset] & FEAT_WAIT) != 0)
        wait_edge = offset;
    end
    if (wait_edge <= first) begin
      fail($sformatf("FEAT_WAIT was not set between %0d and %0d edges after START, where the second frame job begins",
                     first + 1, last));
      return;
    end
    for (longint offset = first; offset <= last; offset++) begin
      expected_wait = offset >= wait_edge ? FEAT_WAIT : 32'd0;
      expected_late = offset > wait_edge ? FEAT_LATE : 32'd0;
      if ((status_at[offset] & ~(FEAT_WAIT | FEAT_LATE)) !== (RUNNING | LOADED)
          || (status_at[offset] & FEAT_WAIT) !== expected_wait || (status_at[offset] & FEAT_LATE) !== expected_late)
        fail($sformatf("STATUS reads %08h %0d edges after START, expected %08h, with FEAT_WAIT set from edge %0d",
                       status_at[offset], offset, RUNNING | LOADED | expected_wait | expected_late, wait_edge));
    end
    $display("FEAT_WAIT set %0d edges after START, FEAT_LATE %0d edges after START", wait_edge, wait_edge + 1);
  endfunction

  task automatic test_feat_late();
    int first_frame;
    longint reference;
    longint start_edge;
    longint appear_delay;
    longint run_delay [2];
    longint window_first;
    longint taken;
    logic [31:0] value;
    bit write_early;
    power_up($urandom_range(8, 4));
    status_expect(0, 32'hFF, "after the first reset");
    load_all(0);
    program_case(SHORT);
    ready_mode = READY_ALWAYS;
    first_frame = frame_len[SHORT];

    // only the first frame late
    hb_enable = 1'b1;
    offer_features(SHORT, 0, 1'b0);
    start_run(SHORT, START);
    wait_status(RUNNING | FEAT_WAIT, RUNNING | FEAT_WAIT, 3000, "with the first frame missing");
    wait_cycles($urandom_range(200, 50));
    status_expect(RUNNING | LOADED | FEAT_WAIT, 32'hFF, "while the first frame job waits");
    feat_allowed = feature_words[SHORT];
    finish_run(SHORT, LOADED | DONE);
    hb_enable = 1'b0;

    // second frame late, then a refused START, the end of the run, STOP and LOAD_RESTART
    offer_features(SHORT, 0, 1'b0);
    feat_allowed = FRAME_WORDS;
    prepare_run(SHORT, START);
    port_claim();
    reference = cycle + 2;
    port_wait_edge(reference);
    port_request(1'b1, ADDR_CTRL, START, taken, value);
    port_release();
    guard_run();
    wait (pcm_appeared == first_frame);
    appear_delay = last_appear_cycle - reference;
    wait_status(RUNNING | FEAT_WAIT, RUNNING | FEAT_WAIT, 3000, "with the second frame missing");
    status_expect(RUNNING | LOADED | FEAT_WAIT | FEAT_LATE, 32'hFF, "after a wait for the second frame");
    reg_write(ADDR_CTRL, START);
    status_expect(RUNNING | LOADED | FEAT_WAIT | CFG_ERROR | FEAT_LATE, 32'hFF, "after START while running");
    wait_cycles($urandom_range(200, 50));
    feat_allowed = feature_words[SHORT];
    finish_run(SHORT, LOADED | DONE | CFG_ERROR | FEAT_LATE);
    reg_write(ADDR_CTRL, STOP);
    status_expect(LOADED | DONE | CFG_ERROR | FEAT_LATE, 32'hFF, "after STOP with no run in progress");
    load_target = 0;
    reg_write(ADDR_CTRL, LOAD_RESTART);
    load_next = 0;
    reg_expect(ADDR_LOAD_COUNT, 32'd0, "after LOAD_RESTART");
    status_expect(DONE | CFG_ERROR | FEAT_LATE, 32'hFF, "after LOAD_RESTART");
    load_target = LOAD_WORDS;
    wait (load_next == LOAD_WORDS);
    wait_cycles(2);
    status_expect(LOADED | DONE | CFG_ERROR | FEAT_LATE, 32'hFF, "after the reload");

    // the set, in two runs stopped in the wait for the second frame
    status_at.delete();
    window_first = appear_delay - 40;
    for (int phase = 0; phase < 2; phase++) begin
      offer_features(SHORT, 0, 1'b0);
      feat_allowed = FRAME_WORDS;
      prepare_run(SHORT, START);
      pcm_limit = first_frame;
      forget_watched();
      port_claim();
      start_edge = aligned_edge(reference) + 8;
      port_wait_edge(start_edge - 4);
      watch_status(2, 1'b0);
      port_request(1'b1, ADDR_CTRL, START, taken, value);
      guard_run();
      watch_status(1, 1'b0);
      port_release();
      check_reads(0, 1, FEAT_LATE, FEAT_LATE, "before START");
      check_reads(2, 2, RUNNING | LOADED, 32'hEF, "in the first read after START with FEAT_LATE set");

      forget_watched();
      port_claim();
      port_wait_edge(start_edge + window_first + phase);
      watch_status(40, 1'b0);
      port_release();
      foreach (watched[i])
        status_at[watched_edges[i] - start_edge] = watched[i];
      wait (pcm_appeared == first_frame);
      run_delay[phase] = last_appear_cycle - start_edge;

      feat_live = 1'b0;
      reg_write(ADDR_CTRL, STOP);
      settle_run(first_frame, LOADED | DONE | STOPPED | FEAT_LATE, "after STOP while waiting for the second frame");
    end
    if (run_delay[0] != run_delay[1])
      fail($sformatf("PCM word %0d came %0d and %0d edges after START in runs meant to be alike", first_frame - 1,
                     run_delay[0], run_delay[1]));
    check_late_set(window_first, window_first + 79);

    // START with STOP while FEAT_LATE is set, then a reset while it is set
    offer_features(SHORT, 0, 1'b0);
    feat_allowed = FRAME_WORDS;
    prepare_run(SHORT, START | STOP);
    forget_watched();
    port_claim();
    port_request(1'b1, ADDR_CTRL, START | STOP, taken, value);
    guard_run();
    watch_status(1, 1'b0);
    port_release();
    check_reads(0, 0, 32'd0, DONE | CFG_ERROR | STOPPED | FEAT_LATE,
                "in the first read after START and STOP in one write with FEAT_LATE set");
    wait (pcm_appeared == first_frame);
    wait_status(RUNNING | FEAT_WAIT, RUNNING | FEAT_WAIT, 3000, "with the second frame missing");
    status_expect(RUNNING | LOADED | FEAT_WAIT | FEAT_LATE, 32'hFF, "after a wait for the second frame");
    apply_reset($urandom_range(12, 4), 1'b0, 32'd0, 1'b0, TRIGGER_NONE, write_early);
    status_expect(0, 32'hFF, "after a reset with FEAT_LATE set");
    check_reset_values("after a reset with FEAT_LATE set");
  endtask

  // watchdog
  initial begin
    wait (watchdog_cycles > 0);
    repeat (watchdog_cycles) @(posedge clk);
    keep_going = 1'b0;
    fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, watchdog_cycles));
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    scan_in = 24'($urandom);
    read_cases();
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = (test_name == "workload" || test_name == "backpressure" || test_name == "stopped") ? 160000 : 80000;
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "regs_during_run": test_regs_during_run();
      "load_overlap": test_load_overlap();
      "idle_access": test_idle_access();
      "reset_load": test_reset_load();
      "reset_traffic": test_reset_traffic();
      "stopped": test_stopped();
      "feat_late": test_feat_late();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(50);
    if (failures != 0) begin
      $display("BENCH FAIL %0d failures", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
