diff -ruN a/model/nvc_model.py b/model/nvc_model.py
--- a/model/nvc_model.py
+++ b/model/nvc_model.py
@@ -124,6 +124,15 @@
     gru_b_state: np.ndarray
 
 
+# the samples of a run, with DONE, STOPPED and SAMPLE_COUNT as STATUS shows them at its end
+class RunResults(list):
+    def __init__(self, samples, num_samples):
+        super().__init__(samples)
+        self.done = True
+        self.sample_count = len(samples)
+        self.stopped = self.sample_count < num_samples
+
+
 class Engine:
     def __init__(self, network, fill_seed=None):
         self.network = network
@@ -242,25 +251,30 @@
         self.record("exponents", exponents)
         return SampleResult(code, pcm, self.gru_b_state.copy())
 
-    def run(self, frames, frame_len, num_samples, seed):
+    def run(self, frames, frame_len, num_samples, seed, stop_after=None):
         if frame_len < 1:
             raise ValueError("FRAME_LEN must be 1 or more")
-        needed = -(-num_samples // frame_len)
+        if stop_after is not None and stop_after < 0:
+            raise ValueError("stop_after must be 0 or more")
+
+        # a stop at or after the last sample leaves a finished run
+        written = num_samples if stop_after is None else min(stop_after, num_samples)
+        needed = -(-written // frame_len)
         if len(frames) < needed:
-            raise ValueError(f"{num_samples} samples at FRAME_LEN {frame_len} need {needed} frames, {len(frames)} given")
+            raise ValueError(f"{written} samples at FRAME_LEN {frame_len} need {needed} frames, {len(frames)} given")
         self.start(seed)
         results = []
-        for index in range(num_samples):
+        for index in range(written):
             if index % frame_len == 0:
                 self.frame_job(frames[index // frame_len])
             results.append(self.sample())
-        return results
+        return RunResults(results, num_samples)
 
 
-def run(network, frames, frame_len, num_samples, seed, trace=None):
+def run(network, frames, frame_len, num_samples, seed, trace=None, stop_after=None):
     engine = Engine(network)
     engine.trace = trace
-    return engine.run(frames, frame_len, num_samples, seed)
+    return engine.run(frames, frame_len, num_samples, seed, stop_after)
 
 
 def read_hex(path):
diff -ruN a/rtl/nvc.sv b/rtl/nvc.sv
--- a/rtl/nvc.sv
+++ b/rtl/nvc.sv
@@ -55,6 +55,7 @@
   logic        start_pending;
   logic        done;
   logic        feat_wait;
+  logic        run_stopped;
   logic [23:0] sample_count;
   logic [7:0]  last_code;
   logic        loaded;
@@ -300,6 +301,7 @@
     .loaded           (loaded),
     .done             (done),
     .feat_wait        (feat_wait),
+    .run_stopped      (run_stopped),
     .sample_count     (sample_count),
     .load_count       (load_count),
     .last_code        (last_code),
@@ -355,6 +357,7 @@
     .start_pending    (start_pending),
     .done             (done),
     .feat_wait        (feat_wait),
+    .run_stopped      (run_stopped),
     .sample_count     (sample_count),
     .last_code        (last_code),
     .wld_ready        (wld_ready),
diff -ruN a/rtl/nvc_pkg.sv b/rtl/nvc_pkg.sv
--- a/rtl/nvc_pkg.sv
+++ b/rtl/nvc_pkg.sv
@@ -70,6 +70,6 @@
   localparam logic [9:0] REG_LAST_CODE    = 10'h009;
   localparam logic [9:0] REG_BASE_FIRST   = 10'h010;
   localparam logic [9:0] REG_HB_FIRST     = 10'h020;
-  localparam logic [31:0] BLOCK_ID        = 32'h4E56_4301;
+  localparam logic [31:0] BLOCK_ID        = 32'h4E56_4302;
 
 endpackage
diff -ruN a/rtl/nvc_regs.sv b/rtl/nvc_regs.sv
--- a/rtl/nvc_regs.sv
+++ b/rtl/nvc_regs.sv
@@ -24,6 +24,7 @@
   input  logic         loaded,
   input  logic         done,
   input  logic         feat_wait,
+  input  logic         run_stopped,
   input  logic [23:0]  sample_count,
   input  logic [12:0]  load_count,
   input  logic [7:0]   last_code,
@@ -64,6 +65,7 @@
   logic                command_refused;
   logic                start_delayed;
   logic                cfg_error;
+  logic                stopped;
   logic [SELECTS-1:0]  address_select;
   logic [SELECTS-1:0]  read_select;
   logic [31:0]         read_value;
@@ -162,6 +164,15 @@
       cfg_error <= 1'b1;
   end
 
+  always_ff @(posedge clk) begin
+    if (rst)
+      stopped <= 1'b0;
+    else if (start_accepted)
+      stopped <= 1'b0;
+    else if (run_stopped)
+      stopped <= 1'b1;
+  end
+
   // read select
   always_comb begin
     address_select = '0;
@@ -196,7 +207,7 @@
     if (read_select[SELECT_ID])
       read_value = read_value | BLOCK_ID;
     if (read_select[SELECT_STATUS])
-      read_value = read_value | {26'd0, cfg_error, feat_wait, done, start_pending, loaded, running};
+      read_value = read_value | {25'd0, stopped, cfg_error, feat_wait, done, start_pending, loaded, running};
     if (read_select[SELECT_FRAME_LEN])
       read_value = read_value | {16'd0, frame_len};
     if (read_select[SELECT_NUM_SAMPLES])
@@ -231,5 +242,6 @@
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !cmd_load_restart || (!running && (!start_pending || cmd_stop)));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(running || start_pending) || {frame_len, num_samples, seed, scale1, scale2} == $past({frame_len, num_samples, seed, scale1, scale2}));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) frame_len != 16'd0);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$rose(stopped) || (running === 1'b0 && $past(running)));
 
 endmodule
diff -ruN a/rtl/nvc_seq.sv b/rtl/nvc_seq.sv
--- a/rtl/nvc_seq.sv
+++ b/rtl/nvc_seq.sv
@@ -16,6 +16,7 @@
   output logic        start_pending,
   output logic        done,
   output logic        feat_wait,
+  output logic        run_stopped,
   output logic [23:0] sample_count,
   output logic [7:0]  last_code,
 
@@ -493,6 +494,10 @@
       && !drain_valid0 && !drain_valid1 && !gate_busy0 && !gate_busy1;
 
   // run control
+  // A stopped run ends in the sample or frame state. Where the last sample has been written as the stop arrives,
+  // the run counts as finished.
+  assign run_stopped = stop_request && sample_count != num_samples && (run_state == RUN_SAMPLE || run_state == RUN_FRAME);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       run_state <= RUN_IDLE;
diff -ruN a/tb/nvc_tb.sv b/tb/nvc_tb.sv
--- a/tb/nvc_tb.sv
+++ b/tb/nvc_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [9:0] ADDR_LAST_CODE = 10'h009;
   localparam logic [9:0] ADDR_BASE = 10'h010;
   localparam logic [9:0] ADDR_HB = 10'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4E56_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4E56_4302;
 
   // status bits and commands
   localparam logic [31:0] RUNNING = 32'h01;
@@ -34,6 +34,7 @@
   localparam logic [31:0] DONE = 32'h08;
   localparam logic [31:0] FEAT_WAIT = 32'h10;
   localparam logic [31:0] CFG_ERROR = 32'h20;
+  localparam logic [31:0] STOPPED = 32'h40;
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] STOP = 32'h2;
   localparam logic [31:0] LOAD_RESTART = 32'h4;
@@ -444,6 +445,79 @@
     repeat (count) @(negedge clk);
   endtask
 
+  // A request held through its acknowledge is sampled again two cycles later, so a held port runs at its full rate.
+  logic [31:0] watched [$];
+  longint watched_edges [$];
+
+  task automatic port_claim();
+    do
+      @(negedge clk);
+    while (reg_busy || reg_urgent);
+    reg_busy = 1'b1;
+  endtask
+
+  task automatic port_wait_edge(input longint edge_number);
+    while (cycle < edge_number - 1)
+      @(negedge clk);
+    if (cycle != edge_number - 1)
+      fail($sformatf("a request meant for edge %0d could only be sampled at edge %0d", edge_number, cycle + 1));
+  endtask
+
+  task automatic port_request(input logic write, input logic [9:0] address, input logic [31:0] data, output longint taken,
+                              output logic [31:0] read_data);
+    int waited;
+    reg_req = 1'b1;
+    reg_we = write;
+    reg_addr = address;
+    reg_wdata = write ? data : $urandom;
+    waited = 0;
+    do begin
+      @(negedge clk);
+      waited++;
+    end while (reg_ack !== 1'b1 && waited < 4);
+    if (reg_ack !== 1'b1)
+      fail($sformatf("no reg_ack for the %s of %s", write ? "write" : "read", register_name(address)));
+    taken = cycle;
+    read_data = reg_rdata;
+  endtask
+
+  // the next request is sampled one cycle later than a held one
+  task automatic port_skip();
+    reg_req = 1'b0;
+    register_port_idle();
+    repeat (2) @(negedge clk);
+  endtask
+
+  task automatic port_release();
+    reg_req = 1'b0;
+    register_port_idle();
+    reg_busy = 1'b0;
+  endtask
+
+  task automatic watch_status(input int reads, input bit until_idle);
+    longint taken;
+    logic [31:0] value;
+    int tail;
+    tail = 2;
+    while (reads > 0 && tail > 0) begin
+      port_request(1'b0, ADDR_STATUS, '0, taken, value);
+      watched.push_back(value);
+      watched_edges.push_back(taken);
+      reads--;
+      if (until_idle && (value & (RUNNING | START_PENDING)) == 0)
+        tail--;
+    end
+  endtask
+
+  task automatic reg_write_at(input logic [9:0] address, input logic [31:0] data, input longint edge_number);
+    longint taken;
+    logic [31:0] unused;
+    port_claim();
+    port_wait_edge(edge_number);
+    port_request(1'b1, address, data, taken, unused);
+    port_release();
+  endtask
+
   // weight load stream
   int load_next = 0;
   int load_target = 0;
@@ -859,6 +933,12 @@
   endtask
 
   task automatic start_run(input int index, input logic [31:0] command);
+    prepare_run(index, command);
+    reg_write(ADDR_CTRL, command);
+    guard_run();
+  endtask
+
+  function automatic void prepare_run(input int index, input logic [31:0] command);
     pcm_case = index;
     pcm_limit = num_samples[index];
     pcm_received = 0;
@@ -870,12 +950,14 @@
     else
       start_pending_model = 1'b1;
     start_cycle = cycle;
-    reg_write(ADDR_CTRL, command);
+  endfunction
+
+  function automatic void guard_run();
     if (!start_pending_model) begin
       run_guard = 1'b1;
       run_guard_from = cycle + 2;
     end
-  endtask
+  endfunction
 
   task automatic end_run(input int index, input int words, input logic [31:0] expected_status, input logic [31:0] mask);
     wait (pcm_received == words);
@@ -891,7 +973,7 @@
   endtask
 
   task automatic finish_run(input int index, input logic [31:0] expected_status);
-    end_run(index, num_samples[index], expected_status, 32'h3F);
+    end_run(index, num_samples[index], expected_status, 32'h7F);
     if (feat_next != feature_words[index])
       fail($sformatf("case %s ended with %0d of its %0d feature words taken", case_name(index), feat_next, feature_words[index]));
   endtask
@@ -940,7 +1022,7 @@
           expected = config_value(index, i);
       end
       if (10'(address) == ADDR_STATUS)
-        status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR, when);
+        status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED, when);
       else if (10'(address) == ADDR_SAMPLE_COUNT)
         reg_expect(ADDR_SAMPLE_COUNT, 32'(pcm_appeared), when);
       else if (10'(address) == ADDR_LOAD_COUNT)
@@ -950,6 +1032,102 @@
     end
   endtask
 
+  // stopped runs
+  // Runs whose timing is compared start at the same phase of eight cycles, because the state RAM schedule follows a
+  // free-running counter.
+  function automatic longint aligned_edge(input longint reference);
+    longint edge_number;
+    edge_number = cycle + 2;
+    while ((edge_number - reference) % 8 != 0)
+      edge_number++;
+    return edge_number;
+  endfunction
+
+  function automatic void forget_watched();
+    watched.delete();
+    watched_edges.delete();
+  endfunction
+
+  function automatic void check_reads(input int first, input int last, input logic [31:0] expected, input logic [31:0] mask,
+                                      input string when);
+    if (last >= watched.size()) begin
+      fail($sformatf("only %0d STATUS reads %s, %0d expected", watched.size(), when, last + 1));
+      return;
+    end
+    for (int i = first; i <= last; i++) begin
+      if ((watched[i] & mask) !== (expected & mask))
+        fail($sformatf("STATUS reads %08h at edge %0d %s, expected %08h in the bits %08h", watched[i], watched_edges[i], when,
+                       expected & mask, mask));
+    end
+  endfunction
+
+  // STOPPED must change with DONE, in the same read, and DONE must not clear again.
+  function automatic void check_run_end(input logic [31:0] expected, input string when);
+    bit ended;
+    ended = 1'b0;
+    foreach (watched[i]) begin
+      if ((watched[i] & DONE) != 0)
+        ended = 1'b1;
+      else if (ended)
+        fail($sformatf("STATUS reads %08h at edge %0d %s, DONE cleared after a read that showed it", watched[i],
+                       watched_edges[i], when));
+      if (ended && (watched[i] & RUNNING) != 0)
+        fail($sformatf("STATUS reads %08h at edge %0d %s, RUNNING with DONE", watched[i], watched_edges[i], when));
+      if ((watched[i] & STOPPED) !== (ended ? expected & STOPPED : 32'd0))
+        fail($sformatf("STATUS reads %08h at edge %0d %s, STOPPED %0d with DONE %0d", watched[i], watched_edges[i], when,
+                       (watched[i] & STOPPED) != 0, ended));
+    end
+    if (!ended)
+      fail($sformatf("STATUS never showed DONE in %0d reads %s", watched.size(), when));
+    else if ((watched[$] & 32'h7F) !== expected)
+      fail($sformatf("STATUS reads %08h at edge %0d %s, expected %08h in the bits 0000007f", watched[$], watched_edges[$],
+                     when, expected));
+  endfunction
+
+  function automatic void check_at_once(input longint stop_edge, input string when);
+    foreach (watched[i]) begin
+      if ((watched[i] & DONE) != 0) begin
+        if (watched_edges[i] - stop_edge > 8)
+          fail($sformatf("the run ended %0d edges after STOP %s, expected at once", watched_edges[i] - stop_edge, when));
+        return;
+      end
+    end
+  endfunction
+
+  task automatic settle_run(input int words, input logic [31:0] expected, input string when);
+    longint deadline;
+    deadline = cycle + 4000;
+    wait (pcm_received >= words || cycle > deadline);
+    if (pcm_received != words)
+      fail($sformatf("%0d PCM words transferred %s, expected %0d", pcm_received, when, words));
+    wait_status(RUNNING | START_PENDING, 32'd0, 64, when);
+    expect_no_run = 1'b1;
+    run_guard = 1'b0;
+    status_expect(expected, 32'h7F, when);
+    reg_expect(ADDR_SAMPLE_COUNT, 32'(words), when);
+    reg_expect(ADDR_LAST_CODE, words > 0 ? {24'd0, case_codes[pcm_case * MAX_SAMPLES + words - 1][7:0]} : 32'd128, when);
+    withdraw_features();
+  endtask
+
+  function automatic void check_last_edge(input longint start_edge, input longint delay, input string when);
+    if (last_appear_cycle != start_edge + delay)
+      fail($sformatf("the last PCM word came %0d edges after START, not %0d as in the finished run (STOP %s)",
+                     last_appear_cycle - start_edge, delay, when));
+  endfunction
+
+  // STOP at an offset from the edge in which the last PCM word is written
+  task automatic stop_near_last(input longint reference, input longint delay, input longint offset, input string when);
+    longint start_edge;
+    offer_features(SHORT, 0, 1'b1);
+    prepare_run(SHORT, START);
+    start_edge = aligned_edge(reference);
+    reg_write_at(ADDR_CTRL, START, start_edge);
+    guard_run();
+    reg_write_at(ADDR_CTRL, STOP, start_edge + delay + offset);
+    settle_run(num_samples[SHORT], LOADED | DONE, when);
+    check_last_edge(start_edge, delay, when);
+  endtask
+
   // tests
   task automatic test_workload();
     realtime idle_start;
@@ -1029,17 +1207,19 @@
         default: reg_write(10'h3FF, $urandom);
       endcase
     end
-    reg_expect(ADDR_ID, 32'h4E56_4301, "after writes to read-only addresses during a run");
+    reg_expect(ADDR_ID, ID_VALUE, "after writes to read-only addresses during a run");
 
     // ignored requests during a run
     status_expect(0, CFG_ERROR, "before any ignored request");
     violate(WORKLOAD, CONFIG_REGS, "during a run");
-    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR, "after START during a run");
+    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED,
+                  "after START during a run");
     for (int i = 0; i <= CONFIG_REGS + 1; i++) begin
       if (i != CONFIG_REGS)
         violate(WORKLOAD, i, "during a run");
     end
-    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR, "after ignored requests");
+    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED,
+                  "after ignored requests");
 
     // STOP in mid-utterance
     stop_word = $urandom_range(num_samples[WORKLOAD] / 2, num_samples[WORKLOAD] / 4);
@@ -1053,23 +1233,24 @@
     wait_status(RUNNING | START_PENDING, 32'd0, 2000, "after STOP");
     expect_no_run = 1'b1;
     run_guard = 1'b0;
-    status_expect(LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | CFG_ERROR, "after STOP");
+    status_expect(LOADED | DONE | CFG_ERROR | STOPPED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED,
+                  "after STOP");
     reg_expect(ADDR_SAMPLE_COUNT, 32'(stop_word + 2), "after STOP");
     withdraw_features();
     wait_cycles(200);
 
     // fresh start after STOP
     program_case(SHORT);
-    status_expect(CFG_ERROR, CFG_ERROR, "before the next START");
+    status_expect(CFG_ERROR | STOPPED, CFG_ERROR | STOPPED, "before the next START");
     offer_features(SHORT, 10, 1'b1);
     start_run(SHORT, START);
-    status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR, "after START");
+    status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED, "after START");
     wait_cycles(400);
     for (int k = 0; k < 8; k++)
       reg_expect(ADDR_HB + 10'(k), 32'd0, "before the first sample of a new run");
     kind = seed % (CONFIG_REGS + 2);
     violate(SHORT, kind, "during a run");
-    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR,
+    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED,
                   $sformatf("after the %s during a run", violation_name(kind)));
     finish_run(SHORT, LOADED | DONE | CFG_ERROR);
   endtask
@@ -1077,7 +1258,7 @@
   task automatic test_load_overlap();
     int pause;
     power_up($urandom_range(8, 4));
-    status_expect(0, 32'h3F, "after reset");
+    status_expect(0, 32'h7F, "after reset");
     program_case(SHORT);
     ready_mode = READY_ALWAYS;
     hb_enable = 1'b1;
@@ -1090,19 +1271,19 @@
     wait_cycles(2);
     offer_features(SHORT, 0, 1'b1);
     start_run(SHORT, START);
-    status_expect(START_PENDING, 32'h3F, "after START with the load incomplete");
+    status_expect(START_PENDING, 32'h7F, "after START with the load incomplete");
     reg_expect(ADDR_LOAD_COUNT, 32'(pause), "after START with the load incomplete");
 
     // ignored requests while held
     for (int kind = 0; kind <= CONFIG_REGS + 1; kind++) begin
       violate(SHORT, kind, "while START is held");
-      status_expect(START_PENDING | CFG_ERROR, 32'h3F, $sformatf("after the %s while START is held", violation_name(kind)));
+      status_expect(START_PENDING | CFG_ERROR, 32'h7F, $sformatf("after the %s while START is held", violation_name(kind)));
       reg_write(ADDR_CTRL, STOP);
       start_pending_model = 1'b0;
-      status_expect(CFG_ERROR, 32'h3F, "after STOP cleared the held START");
+      status_expect(CFG_ERROR, 32'h7F, "after STOP cleared the held START");
       start_pending_model = 1'b1;
       reg_write(ADDR_CTRL, START);
-      status_expect(START_PENDING, 32'h3F, "after START with the load incomplete");
+      status_expect(START_PENDING, 32'h7F, "after START with the load incomplete");
     end
 
     // run after the last word
@@ -1122,7 +1303,7 @@
     load_target = 0;
     load_next = 0;
     start_run(SHORT, START | STOP | LOAD_RESTART);
-    status_expect(START_PENDING, 32'h3F, "after START, STOP and LOAD_RESTART in one write");
+    status_expect(START_PENDING, 32'h7F, "after START, STOP and LOAD_RESTART in one write");
     reg_expect(ADDR_LOAD_COUNT, 32'd0, "after START, STOP and LOAD_RESTART in one write");
     load_gap = 50;
     load_target = LOAD_WORDS;
@@ -1183,7 +1364,7 @@
     wait_status(RUNNING | START_PENDING, 32'd0, 2000, "after START with NUM_SAMPLES zero");
     expect_no_run = 1'b1;
     run_guard = 1'b0;
-    status_expect(LOADED | DONE, 32'h3F, "after a run of no samples");
+    status_expect(LOADED | DONE, 32'h7F, "after a run of no samples");
     reg_expect(ADDR_SAMPLE_COUNT, 32'd0, "after a run of no samples");
     reg_write(ADDR_NUM_SAMPLES, config_value(SHORT, 7));
 
@@ -1198,7 +1379,7 @@
     reg_write(ADDR_CTRL, LOAD_RESTART);
     load_next = 0;
     reg_expect(ADDR_LOAD_COUNT, 32'd0, "after LOAD_RESTART");
-    status_expect(DONE, 32'h3F, "after LOAD_RESTART");
+    status_expect(DONE, 32'h7F, "after LOAD_RESTART");
     load_all(30);
     reg_read(ADDR_STATUS, value);
     if (value !== (LOADED | DONE))
@@ -1238,7 +1419,7 @@
     wait (load_next >= pause);
     apply_reset($urandom_range(40, 5), 1'b0, 32'd0, 1'b0, TRIGGER_LOAD, write_early);
     reg_expect(ADDR_LOAD_COUNT, 32'd0, "after a reset in mid-load");
-    status_expect(0, 32'h3F, "after a reset in mid-load");
+    status_expect(0, 32'h7F, "after a reset in mid-load");
 
     // full load and run
     load_all(0);
@@ -1289,6 +1470,214 @@
     finish_run(SHORT, LOADED | DONE);
   endtask
 
+  task automatic test_stopped();
+    int words;
+    longint reference;
+    longint first_delay;
+    longint last_delay;
+    longint last_interval;
+    longint start_edge;
+    longint stop_edge;
+    longint offset;
+    longint taken;
+    logic [31:0] value;
+    bit write_early;
+    power_up($urandom_range(8, 4));
+    status_expect(0, 32'h7F, "after the first reset");
+    load_all(0);
+    program_case(SHORT);
+    ready_mode = READY_ALWAYS;
+    words = num_samples[SHORT];
+
+    // finished run, which also times the samples
+    offer_features(SHORT, 0, 1'b1);
+    start_run(SHORT, START);
+    reference = cycle;
+    wait (pcm_appeared == 1);
+    first_delay = last_appear_cycle - reference;
+    wait (pcm_appeared == words - 1);
+    last_interval = last_appear_cycle;
+    settle_run(words, LOADED | DONE, "after a run that finished");
+    last_delay = last_appear_cycle - reference;
+    last_interval = last_appear_cycle - last_interval;
+    reg_write(ADDR_CTRL, STOP);
+    status_expect(LOADED | DONE, 32'h7F, "after STOP with no run in progress and STOPPED clear");
+
+    // START while running, then STOP in mid-run
+    offer_features(SHORT, 0, 1'b1);
+    prepare_run(SHORT, START);
+    start_edge = aligned_edge(reference);
+    reg_write_at(ADDR_CTRL, START, start_edge);
+    guard_run();
+    reg_write(ADDR_CTRL, START);
+    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED,
+                  "after START while running");
+    pcm_limit = 2;
+    wait (pcm_appeared == 1);
+    feat_live = 1'b0;
+    forget_watched();
+    port_claim();
+    port_wait_edge(start_edge + first_delay + 100);
+    port_request(1'b1, ADDR_CTRL, STOP, stop_edge, value);
+    watch_status(2000, 1'b1);
+    port_release();
+    check_run_end(LOADED | DONE | CFG_ERROR | STOPPED, "across the end of a run stopped in mid-run");
+    settle_run(2, LOADED | DONE | CFG_ERROR | STOPPED, "after STOP in mid-run");
+    reg_write(ADDR_CTRL, STOP);
+    status_expect(LOADED | DONE | CFG_ERROR | STOPPED, 32'h7F, "after STOP with no run in progress and STOPPED set");
+
+    // reads across the accepted START, then STOP in the edge of the last PCM word
+    offer_features(SHORT, 0, 1'b1);
+    prepare_run(SHORT, START);
+    start_edge = aligned_edge(reference) + 8;
+    forget_watched();
+    port_claim();
+    port_wait_edge(start_edge - 6);
+    watch_status(3, 1'b0);
+    port_request(1'b1, ADDR_CTRL, START, taken, value);
+    guard_run();
+    watch_status(6, 1'b0);
+    port_release();
+    check_reads(0, 2, LOADED | DONE | CFG_ERROR | STOPPED, 32'h7F, "before START after a stopped run");
+    check_reads(3, 3, RUNNING | LOADED, 32'h6F, "in the first read after START with STOPPED set");
+    check_reads(4, 8, RUNNING | LOADED, 32'h6F, "in the reads after START with STOPPED set");
+    reg_write_at(ADDR_CTRL, STOP, start_edge + last_delay);
+    settle_run(words, LOADED | DONE, "after STOP in the edge of the last PCM word");
+    check_last_edge(start_edge, last_delay, "in the edge of the last PCM word");
+
+    // STOP around the last sample
+    stop_near_last(reference, last_delay, -1, "one edge before the last PCM word");
+    stop_near_last(reference, last_delay, -2, "two edges before the last PCM word");
+    offset = -longint'($urandom_range(last_interval - 100, 3));
+    stop_near_last(reference, last_delay, offset, "while the last sample is in progress");
+    stop_near_last(reference, last_delay, 1, "one edge after the last PCM word");
+
+    // STOP while the run waits for its second frame
+    offer_features(SHORT, 0, 1'b0);
+    feat_allowed = FRAME_WORDS;
+    start_run(SHORT, START);
+    pcm_limit = frame_len[SHORT];
+    wait (pcm_appeared == frame_len[SHORT]);
+    wait_status(RUNNING | FEAT_WAIT, RUNNING | FEAT_WAIT, 3000, "with the second frame missing");
+    feat_live = 1'b0;
+    forget_watched();
+    port_claim();
+    port_request(1'b1, ADDR_CTRL, STOP, stop_edge, value);
+    port_skip();
+    watch_status(40, 1'b1);
+    port_release();
+    check_run_end(LOADED | DONE | STOPPED, "after STOP while waiting for the second frame");
+    check_at_once(stop_edge, "while waiting for the second frame");
+    settle_run(frame_len[SHORT], LOADED | DONE | STOPPED, "after STOP while waiting for the second frame");
+
+    // runs of no samples, after a stopped run and with STOP during the clear
+    reg_write(ADDR_NUM_SAMPLES, 32'd0);
+    offer_features(SHORT, 0, 1'b0);
+    prepare_run(SHORT, START);
+    pcm_limit = 0;
+    forget_watched();
+    port_claim();
+    port_request(1'b1, ADDR_CTRL, START, start_edge, value);
+    watch_status(2000, 1'b1);
+    port_release();
+    check_run_end(LOADED | DONE, "in a run of no samples after a stopped run");
+    settle_run(0, LOADED | DONE, "after a run of no samples that followed a stopped run");
+
+    offer_features(SHORT, 0, 1'b0);
+    prepare_run(SHORT, START);
+    pcm_limit = 0;
+    forget_watched();
+    port_claim();
+    port_request(1'b1, ADDR_CTRL, START, start_edge, value);
+    port_request(1'b1, ADDR_CTRL, STOP, stop_edge, value);
+    watch_status(2000, 1'b1);
+    port_release();
+    if ((watched[0] & RUNNING) == 0)
+      fail($sformatf("a run of no samples had ended %0d edges after START, before the STOP could meet its clear",
+                     watched_edges[0] - start_edge));
+    check_run_end(LOADED | DONE, "in a run of no samples with STOP during the clear");
+    settle_run(0, LOADED | DONE, "after a run of no samples with STOP during the clear");
+    reg_write(ADDR_NUM_SAMPLES, config_value(SHORT, 7));
+
+    // START, STOP and LOAD_RESTART in one write, during a run and with none
+    offer_features(SHORT, 0, 1'b1);
+    prepare_run(SHORT, START);
+    start_edge = aligned_edge(reference);
+    reg_write_at(ADDR_CTRL, START, start_edge);
+    guard_run();
+    pcm_limit = 2;
+    wait (pcm_appeared == 1);
+    feat_live = 1'b0;
+    forget_watched();
+    port_claim();
+    port_wait_edge(start_edge + first_delay + 101);
+    port_request(1'b1, ADDR_CTRL, START | STOP | LOAD_RESTART, stop_edge, value);
+    watch_status(2000, 1'b1);
+    port_release();
+    check_reads(0, watched.size() - 1, LOADED | CFG_ERROR, LOADED | START_PENDING | CFG_ERROR,
+                "after START, STOP and LOAD_RESTART in one write during a run");
+    check_run_end(LOADED | DONE | CFG_ERROR | STOPPED, "across the end of a run stopped by START, STOP and LOAD_RESTART");
+    settle_run(2, LOADED | DONE | CFG_ERROR | STOPPED, "after START, STOP and LOAD_RESTART in one write during a run");
+    reg_expect(ADDR_LOAD_COUNT, LOAD_WORDS, "after START, STOP and LOAD_RESTART in one write during a run");
+
+    load_target = 0;
+    load_next = 0;
+    offer_features(SHORT, 0, 1'b0);
+    prepare_run(SHORT, START | STOP | LOAD_RESTART);
+    forget_watched();
+    port_claim();
+    port_request(1'b1, ADDR_CTRL, START | STOP | LOAD_RESTART, start_edge, value);
+    watch_status(4, 1'b0);
+    port_release();
+    check_reads(0, 0, START_PENDING, 32'h7F, "in the first read after START, STOP and LOAD_RESTART with STOPPED set");
+    check_reads(1, 3, START_PENDING, 32'h7F, "in the reads after START, STOP and LOAD_RESTART with STOPPED set");
+    reg_expect(ADDR_LOAD_COUNT, 32'd0, "after START, STOP and LOAD_RESTART in one write with no run in progress");
+
+    // STOP with the start held
+    reg_write(ADDR_CTRL, STOP);
+    start_pending_model = 1'b0;
+    status_expect(0, 32'h7F, "after STOP with the start held");
+    load_all(0);
+    status_expect(LOADED, 32'h7F, "after a load that follows a cleared held start");
+
+    // STOP while the run waits for its first frame
+    offer_features(SHORT, 0, 1'b0);
+    start_run(SHORT, START);
+    pcm_limit = 0;
+    wait_status(RUNNING | FEAT_WAIT, RUNNING | FEAT_WAIT, 2000, "with no features offered");
+    forget_watched();
+    port_claim();
+    port_request(1'b1, ADDR_CTRL, STOP, stop_edge, value);
+    watch_status(40, 1'b1);
+    port_release();
+    check_run_end(LOADED | DONE | STOPPED, "after STOP while waiting for the first frame");
+    check_at_once(stop_edge, "while waiting for the first frame");
+    settle_run(0, LOADED | DONE | STOPPED, "after STOP while waiting for the first frame");
+    offer_features(SHORT, 0, 1'b1);
+    wait_cycles(40);
+    if (feat_next != 0)
+      fail($sformatf("%0d feature words taken after a run stopped in its wait for features", feat_next));
+    withdraw_features();
+
+    // resets after a stopped run and in mid-run
+    apply_reset($urandom_range(12, 4), 1'b0, 32'd0, 1'b0, TRIGGER_NONE, write_early);
+    status_expect(0, 32'h7F, "after a reset that follows a stopped run");
+    check_reset_values("after a reset that follows a stopped run");
+
+    load_all(0);
+    program_case(SHORT);
+    offer_features(SHORT, 0, 1'b1);
+    start_run(SHORT, START);
+    wait (pcm_appeared == 1);
+    wait_cycles(100);
+    reg_write(ADDR_CTRL, STOP);
+    wait_cycles(20);
+    apply_reset($urandom_range(12, 4), 1'b0, 32'd0, 1'b0, TRIGGER_NONE, write_early);
+    status_expect(0, 32'h7F, "after a reset in mid-run with a STOP in progress");
+    wait_cycles(int'(last_interval) + 200);
+    status_expect(0, 32'h7F, "a sample time after a reset in mid-run with a STOP in progress");
+  endtask
+
   // watchdog
   initial begin
     wait (watchdog_cycles > 0);
@@ -1309,7 +1698,7 @@
     scan_in = 24'($urandom);
     read_cases();
     if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
-      watchdog_cycles = (test_name == "workload" || test_name == "backpressure") ? 160000 : 80000;
+      watchdog_cycles = (test_name == "workload" || test_name == "backpressure" || test_name == "stopped") ? 160000 : 80000;
     $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
     case (test_name)
       "workload": test_workload();
@@ -1319,6 +1708,7 @@
       "idle_access": test_idle_access();
       "reset_load": test_reset_load();
       "reset_traffic": test_reset_traffic();
+      "stopped": test_stopped();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(50);
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -384,6 +384,52 @@
     assert nvc_model.run(NETWORK, [], 8, 0, 1) == []
 
 
+# run outcome with STOP
+
+def short_run(stop_after=None):
+    case = gen_cases.CASES[2]
+    return nvc_model.run(NETWORK, gen_cases.case_frames(case), case.frame_len, case.num_samples, case.seed, stop_after=stop_after)
+
+
+def outcome(results):
+    return results.done, results.stopped, results.sample_count
+
+
+def test_finished_run_outcome():
+    results = short_run()
+    assert outcome(results) == (True, False, gen_cases.CASES[2].num_samples)
+
+
+def test_stop_before_end():
+    full = short_run()
+    for count in range(len(full)):
+        results = short_run(count)
+        assert outcome(results) == (True, True, count), count
+        assert [result.code for result in results] == [result.code for result in full[:count]]
+        assert all(np.array_equal(one.gru_b_state, other.gru_b_state) for one, other in zip(results, full))
+
+
+def test_stop_at_or_after_last_sample():
+    full = short_run()
+    for count in (len(full), len(full) + 1, 1000):
+        results = short_run(count)
+        assert outcome(results) == (True, False, len(full)), count
+        assert [result.code for result in results] == [result.code for result in full]
+
+
+def test_stop_needs_only_the_frames_it_uses():
+    case = gen_cases.CASES[2]
+    frames = gen_cases.case_frames(case)[:1]
+    results = nvc_model.run(NETWORK, frames, case.frame_len, case.num_samples, case.seed, stop_after=case.frame_len)
+    assert outcome(results) == (True, True, case.frame_len)
+
+
+def test_zero_samples_not_stopped():
+    for stop_after in (None, 0, 3):
+        results = nvc_model.run(NETWORK, [], 8, 0, 1, stop_after=stop_after)
+        assert outcome(results) == (True, False, 0), stop_after
+
+
 # test cases
 
 def test_case_files_match_model():
