`timescale 1ns/1ps

module nvc_command_tb;

  import nvc_pkg::*;

  localparam real PERIOD_NS = 0.8;
  localparam int WATCHDOG_CYCLES = 1000000;
  localparam int CONFIG_REGS = 9;
  localparam int CASE_FEATURE_WORDS = 10;
  localparam int TEST_FRAME_LEN = 4;
  localparam int SHORT_RUN = 4;
  localparam int LONG_RUN = 12;
  localparam int RUN_CYCLES = 60000;
  localparam int END_CYCLES = 4000;
  localparam int QUIET_CYCLES = 400;

  // status bits and commands
  localparam logic [31:0] RUNNING = 32'h01;
  localparam logic [31:0] LOADED = 32'h02;
  localparam logic [31:0] START_PENDING = 32'h04;
  localparam logic [31:0] DONE = 32'h08;
  localparam logic [31:0] FEAT_WAIT = 32'h10;
  localparam logic [31:0] CFG_ERROR = 32'h20;
  localparam logic [31:0] STOPPED = 32'h40;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] STOP = 32'h2;
  localparam logic [31:0] LOAD_RESTART = 32'h4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic feat_valid = 1'b0;
  logic feat_ready;
  logic [63:0] feat_data = '0;
  logic pcm_valid;
  logic pcm_ready = 1'b1;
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Cycle n is the cycle after edge n. The bench drives and decides at falling edges.
  longint edge_count = 0;

  always @(posedge clk)
    edge_count++;

  // results
  string case_name = "setup";
  int checks = 0;
  int failures = 0;

  function automatic void check(input bit passed, input string message);
    checks++;
    if (passed) begin
      $display("PASS case %s: %s", case_name, message);
    end else begin
      failures++;
      $display("FAIL case %s: %s", case_name, message);
    end
  endfunction

  function automatic void fault(input string message);
    check(1'b0, message);
  endfunction

  function automatic void expect_number(input string what, input longint seen, input longint expected);
    check(seen == expected, $sformatf("%s: %0d, expected %0d", what, seen, expected));
  endfunction

  function automatic void expect_status(input string when, input logic [31:0] seen, input logic [31:0] mask,
                                        input logic [31:0] expected);
    if (mask == 32'hFF)
      check(seen[7:0] === expected[7:0], $sformatf("STATUS %02h %s, expected %02h", seen[7:0], when, expected[7:0]));
    else
      check((seen & mask) === (expected & mask), $sformatf("STATUS %02h %s, expected %02h in the bits %02h", seen[7:0],
                                                            when, expected[7:0] & mask[7:0], mask[7:0]));
  endfunction

  // case files
  logic [127:0] load_image [LOAD_WORDS];
  logic [31:0] case_regs [CONFIG_REGS];
  logic [63:0] features [CASE_FEATURE_WORDS];
  string cases_dir;

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case_files();
    string folder;
    folder = {cases_dir, "/short"};
    if (!readable({folder, "/load.hex"}) || !readable({folder, "/regs.hex"}) || !readable({folder, "/features.hex"})) begin
      fault($sformatf("cannot read the case files in %s", folder));
      $fatal(1, "case files missing");
    end
    $readmemh({folder, "/load.hex"}, load_image);
    $readmemh({folder, "/regs.hex"}, case_regs);
    $readmemh({folder, "/features.hex"}, features);
    if ($isunknown(load_image[LOAD_WORDS - 1]) || $isunknown(case_regs[CONFIG_REGS - 1])
        || $isunknown(features[CASE_FEATURE_WORDS - 1])) begin
      fault($sformatf("the case files in %s are short", folder));
      $fatal(1, "case files short");
    end
  endtask

  // BASE_CONV to BASE_DFC, SCALE, FRAME_LEN, NUM_SAMPLES and SEED, the order of regs.hex
  function automatic logic [9:0] config_address(input int index);
    case (index)
      5: return REG_SCALE;
      6: return REG_FRAME_LEN;
      7: return REG_NUM_SAMPLES;
      8: return REG_SEED;
      default: return REG_BASE_FIRST + 10'(index);
    endcase
  endfunction

  // register port
  function automatic longint soonest();
    return edge_count + (reg_ack === 1'b1 ? 2 : 1);
  endfunction

  task automatic wait_cycle(input longint target);
    while (edge_count < target)
      @(negedge clk);
  endtask

  // A request sampled at edge `at`: reg_ack must be low in the cycle before and high in the cycle after.
  task automatic request(input logic write, input logic [9:0] address, input logic [31:0] data, input longint at,
                         output logic [31:0] read_data);
    if (edge_count >= at) begin
      fault($sformatf("a request meant for edge %0d is raised in cycle %0d", at, edge_count));
      at = soonest();
    end
    wait_cycle(at - 1);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    if (reg_ack !== 1'b0)
      fault($sformatf("reg_ack %b in cycle %0d, so the request cannot be sampled at edge %0d", reg_ack, at - 1, at));
    @(negedge clk);
    if (reg_ack !== 1'b1)
      fault($sformatf("reg_ack %b in cycle %0d, after the request sampled at edge %0d", reg_ack, at, at));
    read_data = reg_rdata;
    reg_req = 1'b0;
  endtask

  task automatic write_at(input logic [9:0] address, input logic [31:0] data, input longint at);
    logic [31:0] unused;
    request(1'b1, address, data, at, unused);
  endtask

  task automatic write_soon(input logic [9:0] address, input logic [31:0] data);
    write_at(address, data, soonest());
  endtask

  task automatic read_at(input logic [9:0] address, input longint at, output logic [31:0] value);
    request(1'b0, address, '0, at, value);
  endtask

  task automatic read_soon(input logic [9:0] address, output logic [31:0] value);
    read_at(address, soonest(), value);
  endtask

  // status reads
  bit seen_running;
  int seen_running_pending;
  int seen_running_unloaded;

  function automatic void forget_status();
    seen_running = 1'b0;
    seen_running_pending = 0;
    seen_running_unloaded = 0;
  endfunction

  task automatic read_status_at(input longint at, output logic [31:0] value);
    read_at(REG_STATUS, at, value);
    if ((value & RUNNING) != 0)
      seen_running = 1'b1;
    if ((value & (RUNNING | START_PENDING)) == (RUNNING | START_PENDING))
      seen_running_pending++;
    if ((value & (RUNNING | LOADED)) == RUNNING)
      seen_running_unloaded++;
  endtask

  task automatic read_status(output logic [31:0] value);
    read_status_at(soonest(), value);
  endtask

  task automatic wait_idle(input longint first, input int gap, input int limit, input string what,
                           output logic [31:0] value);
    longint began;
    began = edge_count;
    read_status_at(first, value);
    while ((value & (RUNNING | START_PENDING)) !== 0 && edge_count - began < limit) begin
      wait_cycle(edge_count + gap - 2);
      read_status(value);
    end
    if ((value & (RUNNING | START_PENDING)) !== 0)
      fault($sformatf("%s had not ended %0d cycles later (STATUS %02h)", what, limit, value[7:0]));
  endtask

  task automatic watch_status(input int cycles);
    longint finish;
    logic [31:0] value;
    finish = edge_count + cycles;
    while (edge_count < finish)
      read_status(value);
  endtask

  // weight load
  int load_index = 0;

  task automatic load_words(input int target);
    int stalled;
    stalled = 0;
    while (load_index < target && stalled <= 16) begin
      wld_valid = 1'b1;
      wld_data = load_image[load_index];
      if (wld_ready === 1'b1) begin
        load_index++;
        stalled = 0;
      end else begin
        stalled++;
      end
      @(negedge clk);
    end
    wld_valid = 1'b0;
    if (load_index < target)
      fault($sformatf("wld_ready low for 16 cycles at load word %0d", load_index));
  endtask

  task automatic load_last_at(input longint at);
    wait_cycle(at - 1);
    wld_valid = 1'b1;
    wld_data = load_image[load_index];
    if (wld_ready !== 1'b1)
      fault($sformatf("wld_ready %b in cycle %0d, so load word %0d is not taken at edge %0d", wld_ready, at - 1,
                      load_index, at));
    @(negedge clk);
    wld_valid = 1'b0;
    load_index++;
  endtask

  // feature supply, restarted from the first word of the case
  int feature_words = 0;
  int feature_next = 0;
  bit feature_restart = 1'b0;

  always @(negedge clk) begin
    if (feature_restart) begin
      feature_next = 0;
      feature_restart = 1'b0;
    end
    feat_valid = feature_next < feature_words;
    feat_data = features[feature_next % CASE_FEATURE_WORDS];
    if (feat_valid && feat_ready === 1'b1)
      feature_next++;
  end

  function automatic void offer_features(input int words);
    feature_words = words;
    feature_restart = 1'b1;
  endfunction

  // PCM words and feat_ready, late in each cycle
  // pcm_ready stays high, so every cycle with pcm_valid high holds a new word.
  longint pcm_edges [$];
  longint feat_watch_first = -1;
  longint feat_watch_last = -1;
  longint feat_high_edge = -1;

  always begin
    @(negedge clk);
    #(PERIOD_NS / 4.0);
    if (pcm_valid === 1'b1)
      pcm_edges.push_back(edge_count);
    if (edge_count >= feat_watch_first && edge_count <= feat_watch_last && feat_ready !== 1'b0 && feat_high_edge < 0)
      feat_high_edge = edge_count;
  end

  // reset, load and configuration
  task automatic reset_block();
    rst_n = 1'b0;
    reg_req = 1'b0;
    wld_valid = 1'b0;
    offer_features(0);
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    load_index = 0;
  endtask

  task automatic configure(input int num_samples);
    for (int index = 0; index < CONFIG_REGS; index++)
      write_soon(config_address(index), case_regs[index]);
    write_soon(REG_FRAME_LEN, TEST_FRAME_LEN);
    write_soon(REG_NUM_SAMPLES, num_samples);
  endtask

  task automatic prepare(input int num_samples, input int words);
    logic [31:0] value;
    reset_block();
    load_words(LOAD_WORDS);
    configure(num_samples);
    offer_features(words);
    pcm_edges.delete();
    forget_status();
    read_soon(REG_STATUS, value);
    if (value[7:0] !== 8'(LOADED))
      fault($sformatf("STATUS %02h after the load, expected %02h", value[7:0], LOADED[7:0]));
  endtask

  function automatic int frame_words(input int num_samples);
    return FRAME_WORDS * ((num_samples + TEST_FRAME_LEN - 1) / TEST_FRAME_LEN);
  endfunction

  // STOP during a sample
  longint sample_delay = -1;

  task automatic stopped_run(input string name, input int num_samples, input int offset, input int words,
                             input logic [31:0] expected);
    longint start;
    logic [31:0] value;
    case_name = name;
    prepare(num_samples, frame_words(num_samples));
    start = soonest();
    write_at(REG_CTRL, START, start);
    write_at(REG_CTRL, STOP, start + sample_delay + offset);
    wait_idle(soonest(), 16, RUN_CYCLES, "the run", value);
    wait_cycle(edge_count + 20);
    if (pcm_edges.size() > 2)
      check(pcm_edges[2] - start == sample_delay, $sformatf("sample 2's PCM word at START + %0d, START + %0d in the first run",
                                                            pcm_edges[2] - start, sample_delay));
    expect_number($sformatf("PCM words with NUM_SAMPLES %0d and STOP at edge W%s", num_samples, offset == 0 ? "" : "-1"),
                  pcm_edges.size(), words);
    read_soon(REG_SAMPLE_COUNT, value);
    expect_number("SAMPLE_COUNT", value, words);
    read_status(value);
    expect_status("after the run", value, 32'hFF, expected);
  endtask

  task automatic case_a();
    longint start;
    logic [31:0] value;
    case_name = "A";
    prepare(SHORT_RUN, frame_words(SHORT_RUN));
    start = soonest();
    write_at(REG_CTRL, START, start);
    wait_idle(soonest(), 16, RUN_CYCLES, "the first run", value);
    wait_cycle(edge_count + 20);
    expect_number("PCM words of the first run", pcm_edges.size(), SHORT_RUN);
    expect_status("after the first run", value, 32'hFF, LOADED | DONE);
    if (pcm_edges.size() < 3) begin
      fault("no edge W, so the stopped runs are skipped");
      return;
    end
    sample_delay = pcm_edges[2] - start;
    $display("case A: W, the edge of sample 2's PCM word, is START + %0d", sample_delay);

    stopped_run("A1", SHORT_RUN, -1, 3, LOADED | DONE | STOPPED);
    stopped_run("A2", LONG_RUN, -1, 3, LOADED | DONE | STOPPED);
    stopped_run("A3", LONG_RUN, 0, 4, LOADED | DONE | STOPPED);
    stopped_run("A4", SHORT_RUN, 0, 4, LOADED | DONE);
  endtask

  // STOP during a wait for features
  task automatic case_b(input int index);
    longint start;
    longint stop_edge;
    logic [31:0] value;
    case_name = $sformatf("B%0d", index);
    prepare(SHORT_RUN, 0);
    start = soonest();
    write_at(REG_CTRL, START, start);
    do
      read_soon(REG_STATUS, value);
    while ((value & FEAT_WAIT) == 0 && edge_count - start < END_CYCLES);
    if ((value & FEAT_WAIT) == 0) begin
      fault($sformatf("no FEAT_WAIT %0d cycles after START with no features offered (STATUS %02h)", END_CYCLES,
                      value[7:0]));
      return;
    end

    stop_edge = soonest();
    feat_high_edge = -1;
    feat_watch_first = stop_edge + 1;
    feat_watch_last = stop_edge + (index == 1 ? 2 : 40);
    write_at(REG_CTRL, STOP, stop_edge);
    case (index)
      1: begin
        write_at(REG_CTRL, START, stop_edge + 2);
        read_status(value);
        expect_status("after START at E+2", value, RUNNING | START_PENDING | DONE | CFG_ERROR | STOPPED, RUNNING);
      end
      2: begin
        write_at(REG_NUM_SAMPLES, 32'd7, stop_edge + 2);
        read_soon(REG_NUM_SAMPLES, value);
        expect_number("NUM_SAMPLES written at E+2", value, 7);
        read_status(value);
        expect_status("after the NUM_SAMPLES write", value, RUNNING | CFG_ERROR, 32'd0);
      end
      3: begin
        read_at(REG_STATUS, stop_edge + 2, value);
        expect_status("read at E+2", value, RUNNING | DONE | STOPPED, DONE | STOPPED);
      end
      default: begin
        write_at(REG_CTRL, LOAD_RESTART, stop_edge + 2);
        read_status(value);
        expect_status("after LOAD_RESTART at E+2", value, RUNNING | LOADED | CFG_ERROR, 32'd0);
        read_soon(REG_LOAD_COUNT, value);
        expect_number("LOAD_COUNT after LOAD_RESTART at E+2", value, 0);
      end
    endcase
    wait_cycle(feat_watch_last + 1);
    if (feat_high_edge < 0)
      check(1'b1, $sformatf("feat_ready low in cycles E+1 to E+%0d", feat_watch_last - stop_edge));
    else
      fault($sformatf("feat_ready high in cycle E+%0d", feat_high_edge - stop_edge));
    feat_watch_first = -1;
    feat_watch_last = -1;
  endtask

  // a START that begins a run at the next edge
  // The status reads come every other cycle, so the cases that must never show a state run twice, with the reads
  // on either phase, to cover every cycle.
  function automatic string read_cycles(input string edge_name, input longint offset);
    return $sformatf("(cycles %s+%0d, %s+%0d and on)", edge_name, offset, edge_name, offset + 2);
  endfunction

  task automatic case_c(input int index, input int phase);
    longint first;
    longint poll;
    logic [31:0] command;
    logic [31:0] value;
    case_name = $sformatf("C%0d", index);
    prepare(SHORT_RUN, frame_words(SHORT_RUN));
    case (index)
      1: command = STOP | LOAD_RESTART;
      2: command = START | STOP;
      3: command = START | STOP | LOAD_RESTART;
      default: command = START;
    endcase
    first = soonest();
    write_at(REG_CTRL, START | STOP, first);
    write_at(REG_CTRL, command, first + 2);
    forget_status();
    poll = soonest() + phase;
    if (index == 4) begin
      read_status_at(poll, value);
      expect_status("after START at E+2", value, RUNNING | START_PENDING | CFG_ERROR | STOPPED, RUNNING | CFG_ERROR);
      wait_idle(soonest(), 16, RUN_CYCLES, "the first run", value);
      wait_cycle(edge_count + 20);
      expect_number("PCM words of the first run", pcm_edges.size(), SHORT_RUN);
      expect_status("after the first run", value, 32'hFF, LOADED | DONE | CFG_ERROR);
      return;
    end

    wait_idle(poll, 2, END_CYCLES, "the run", value);
    expect_status("after the run", value, 32'hFF, LOADED | DONE | CFG_ERROR | STOPPED);
    if (index != 1)
      expect_number({"STATUS reads with RUNNING and START_PENDING set ", read_cycles("E", poll - first)},
                    seen_running_pending, 0);
    if (index != 2) begin
      expect_number({"STATUS reads with RUNNING set and LOADED clear ", read_cycles("E", poll - first)},
                    seen_running_unloaded, 0);
      read_soon(REG_LOAD_COUNT, value);
      expect_number("LOAD_COUNT", value, LOAD_WORDS);
    end
    if (index != 1) begin
      forget_status();
      watch_status(QUIET_CYCLES);
      check(!seen_running, $sformatf("RUNNING %s in the %0d cycles after the run", seen_running ? "set" : "clear",
                                     QUIET_CYCLES));
    end
  endtask

  // a held start
  task automatic case_d(input int index, input int phase);
    longint last;
    longint poll;
    logic [31:0] value;
    case_name = $sformatf("D%0d", index);
    reset_block();
    load_words(LOAD_WORDS - 1);
    configure(SHORT_RUN);
    write_soon(REG_CTRL, START);
    read_soon(REG_STATUS, value);
    if (value[7:0] !== 8'(START_PENDING))
      fault($sformatf("STATUS %02h after START with the load incomplete, expected %02h", value[7:0],
                      START_PENDING[7:0]));

    last = soonest() + 4;
    forget_status();
    fork
      load_last_at(last);
      write_at(REG_CTRL, STOP | LOAD_RESTART, index == 1 ? last + 1 : last);
    join
    poll = soonest() + phase;
    wait_idle(poll, 2, END_CYCLES, "the held run", value);
    watch_status(QUIET_CYCLES);
    read_status(value);
    if (index == 1) begin
      check(seen_running, $sformatf("RUNNING %s after STOP and LOAD_RESTART at L+1", seen_running ? "set" : "never set"));
      expect_number({"STATUS reads with RUNNING set and LOADED clear ", read_cycles("L", poll - last)},
                    seen_running_unloaded, 0);
      expect_status("after the held run", value, 32'hFF, LOADED | DONE | CFG_ERROR | STOPPED);
      read_soon(REG_LOAD_COUNT, value);
      expect_number("LOAD_COUNT", value, LOAD_WORDS);
    end else begin
      check(!seen_running, $sformatf("RUNNING %s after STOP and LOAD_RESTART at L", seen_running ? "set" : "never set"));
      expect_status("after STOP and LOAD_RESTART at L", value, 32'hFF, 32'd0);
      read_soon(REG_LOAD_COUNT, value);
      expect_number("LOAD_COUNT", value, 0);
    end
  endtask

  initial begin
    #(PERIOD_NS * WATCHDOG_CYCLES);
    fault($sformatf("the bench did not finish in %0d cycles", WATCHDOG_CYCLES));
    $fatal(1, "watchdog");
  end

  initial begin
    string test_name;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all";
    read_case_files();
    @(negedge clk);

    if (test_name == "all" || test_name == "A")
      case_a();
    for (int index = 1; index <= 4; index++)
      if (test_name == "all" || test_name == "B")
        case_b(index);
    for (int index = 1; index <= 4; index++)
      for (int phase = 0; phase < (index == 4 ? 1 : 2); phase++)
        if (test_name == "all" || test_name == "C")
          case_c(index, phase);
    for (int index = 1; index <= 2; index++)
      for (int phase = 0; phase < 3 - index; phase++)
        if (test_name == "all" || test_name == "D")
          case_d(index, phase);

    $display("command tests: %0d checks, %0d failed", checks, failures);
    if (checks == 0 || failures != 0)
      $error("command tests failed");
    $finish;
  end

endmodule
