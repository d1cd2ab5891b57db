diff -ruN a/tb/nvc_tb.sv b/tb/nvc_tb.sv
--- a/tb/nvc_tb.sv
+++ b/tb/nvc_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [9:0] ADDR_LAST_CODE = 10'h009;
   localparam logic [9:0] ADDR_BASE = 10'h010;
   localparam logic [9:0] ADDR_HB = 10'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4E56_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4E56_4303;
 
   // status bits and commands
   localparam logic [31:0] RUNNING = 32'h01;
@@ -35,6 +35,7 @@
   localparam logic [31:0] FEAT_WAIT = 32'h10;
   localparam logic [31:0] CFG_ERROR = 32'h20;
   localparam logic [31:0] STOPPED = 32'h40;
+  localparam logic [31:0] FEAT_LATE = 32'h80;
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] STOP = 32'h2;
   localparam logic [31:0] LOAD_RESTART = 32'h4;
@@ -909,7 +910,7 @@
     wait (load_next == LOAD_WORDS);
     wait_cycles(2);
     reg_expect(ADDR_LOAD_COUNT, LOAD_WORDS, "after a full load");
-    status_expect(LOADED, LOADED | RUNNING | START_PENDING, "after a full load");
+    status_expect(LOADED, LOADED | RUNNING | START_PENDING | FEAT_LATE, "after a full load");
   endtask
 
   task automatic program_case(input int index);
@@ -973,7 +974,7 @@
   endtask
 
   task automatic finish_run(input int index, input logic [31:0] expected_status);
-    end_run(index, num_samples[index], expected_status, 32'h7F);
+    end_run(index, num_samples[index], expected_status, 32'hFF);
     if (feat_next != feature_words[index])
       fail($sformatf("case %s ended with %0d of its %0d feature words taken", case_name(index), feat_next, feature_words[index]));
   endtask
@@ -985,7 +986,8 @@
         wait (pcm_appeared >= frame * frame_len[index]);
       delay = frame == 0 ? $urandom_range(300, 150) : $urandom_range(200, 60);
       wait_cycles(delay);
-      status_expect(RUNNING | FEAT_WAIT, RUNNING | FEAT_WAIT, $sformatf("%0d cycles before frame %0d is offered", delay, frame));
+      status_expect(RUNNING | FEAT_WAIT | (frame > 0 ? FEAT_LATE : 32'd0), RUNNING | FEAT_WAIT | FEAT_LATE,
+                    $sformatf("%0d cycles before frame %0d is offered", delay, frame));
       feat_allowed = feat_allowed + FRAME_WORDS;
     end
   endtask
@@ -1022,7 +1024,7 @@
           expected = config_value(index, i);
       end
       if (10'(address) == ADDR_STATUS)
-        status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED, when);
+        status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE, when);
       else if (10'(address) == ADDR_SAMPLE_COUNT)
         reg_expect(ADDR_SAMPLE_COUNT, 32'(pcm_appeared), when);
       else if (10'(address) == ADDR_LOAD_COUNT)
@@ -1079,8 +1081,8 @@
     end
     if (!ended)
       fail($sformatf("STATUS never showed DONE in %0d reads %s", watched.size(), when));
-    else if ((watched[$] & 32'h7F) !== expected)
-      fail($sformatf("STATUS reads %08h at edge %0d %s, expected %08h in the bits 0000007f", watched[$], watched_edges[$],
+    else if ((watched[$] & 32'hFF) !== expected)
+      fail($sformatf("STATUS reads %08h at edge %0d %s, expected %08h in the bits 000000ff", watched[$], watched_edges[$],
                      when, expected));
   endfunction
 
@@ -1103,7 +1105,7 @@
     wait_status(RUNNING | START_PENDING, 32'd0, 64, when);
     expect_no_run = 1'b1;
     run_guard = 1'b0;
-    status_expect(expected, 32'h7F, when);
+    status_expect(expected, 32'hFF, when);
     reg_expect(ADDR_SAMPLE_COUNT, 32'(words), when);
     reg_expect(ADDR_LAST_CODE, words > 0 ? {24'd0, case_codes[pcm_case * MAX_SAMPLES + words - 1][7:0]} : 32'd128, when);
     withdraw_features();
@@ -1180,7 +1182,7 @@
     fork
       feed_late(WORKLOAD);
     join_none
-    finish_run(WORKLOAD, LOADED | DONE);
+    finish_run(WORKLOAD, LOADED | DONE | FEAT_LATE);
   endtask
 
   task automatic test_regs_during_run();
@@ -1210,15 +1212,15 @@
     reg_expect(ADDR_ID, ID_VALUE, "after writes to read-only addresses during a run");
 
     // ignored requests during a run
-    status_expect(0, CFG_ERROR, "before any ignored request");
+    status_expect(0, CFG_ERROR | FEAT_LATE, "before any ignored request");
     violate(WORKLOAD, CONFIG_REGS, "during a run");
-    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED,
+    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE,
                   "after START during a run");
     for (int i = 0; i <= CONFIG_REGS + 1; i++) begin
       if (i != CONFIG_REGS)
         violate(WORKLOAD, i, "during a run");
     end
-    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED,
+    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE,
                   "after ignored requests");
 
     // STOP in mid-utterance
@@ -1233,7 +1235,7 @@
     wait_status(RUNNING | START_PENDING, 32'd0, 2000, "after STOP");
     expect_no_run = 1'b1;
     run_guard = 1'b0;
-    status_expect(LOADED | DONE | CFG_ERROR | STOPPED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED,
+    status_expect(LOADED | DONE | CFG_ERROR | STOPPED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE,
                   "after STOP");
     reg_expect(ADDR_SAMPLE_COUNT, 32'(stop_word + 2), "after STOP");
     withdraw_features();
@@ -1241,16 +1243,16 @@
 
     // fresh start after STOP
     program_case(SHORT);
-    status_expect(CFG_ERROR | STOPPED, CFG_ERROR | STOPPED, "before the next START");
+    status_expect(CFG_ERROR | STOPPED, CFG_ERROR | STOPPED | FEAT_LATE, "before the next START");
     offer_features(SHORT, 10, 1'b1);
     start_run(SHORT, START);
-    status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED, "after START");
+    status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE, "after START");
     wait_cycles(400);
     for (int k = 0; k < 8; k++)
       reg_expect(ADDR_HB + 10'(k), 32'd0, "before the first sample of a new run");
     kind = seed % (CONFIG_REGS + 2);
     violate(SHORT, kind, "during a run");
-    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED,
+    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE,
                   $sformatf("after the %s during a run", violation_name(kind)));
     finish_run(SHORT, LOADED | DONE | CFG_ERROR);
   endtask
@@ -1258,7 +1260,7 @@
   task automatic test_load_overlap();
     int pause;
     power_up($urandom_range(8, 4));
-    status_expect(0, 32'h7F, "after reset");
+    status_expect(0, 32'hFF, "after reset");
     program_case(SHORT);
     ready_mode = READY_ALWAYS;
     hb_enable = 1'b1;
@@ -1271,26 +1273,26 @@
     wait_cycles(2);
     offer_features(SHORT, 0, 1'b1);
     start_run(SHORT, START);
-    status_expect(START_PENDING, 32'h7F, "after START with the load incomplete");
+    status_expect(START_PENDING, 32'hFF, "after START with the load incomplete");
     reg_expect(ADDR_LOAD_COUNT, 32'(pause), "after START with the load incomplete");
 
     // ignored requests while held
     for (int kind = 0; kind <= CONFIG_REGS + 1; kind++) begin
       violate(SHORT, kind, "while START is held");
-      status_expect(START_PENDING | CFG_ERROR, 32'h7F, $sformatf("after the %s while START is held", violation_name(kind)));
+      status_expect(START_PENDING | CFG_ERROR, 32'hFF, $sformatf("after the %s while START is held", violation_name(kind)));
       reg_write(ADDR_CTRL, STOP);
       start_pending_model = 1'b0;
-      status_expect(CFG_ERROR, 32'h7F, "after STOP cleared the held START");
+      status_expect(CFG_ERROR, 32'hFF, "after STOP cleared the held START");
       start_pending_model = 1'b1;
       reg_write(ADDR_CTRL, START);
-      status_expect(START_PENDING, 32'h7F, "after START with the load incomplete");
+      status_expect(START_PENDING, 32'hFF, "after START with the load incomplete");
     end
 
     // run after the last word
     load_target = LOAD_WORDS + 1;
     wait (load_next == LOAD_WORDS);
     wait_cycles(1);
-    status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING, "right after the last load word");
+    status_expect(RUNNING | LOADED, RUNNING | LOADED | START_PENDING | FEAT_LATE, "right after the last load word");
     finish_run(SHORT, LOADED | DONE);
     wait_cycles(50);
     reg_expect(ADDR_LOAD_COUNT, LOAD_WORDS, "with a word offered after a complete load");
@@ -1303,7 +1305,7 @@
     load_target = 0;
     load_next = 0;
     start_run(SHORT, START | STOP | LOAD_RESTART);
-    status_expect(START_PENDING, 32'h7F, "after START, STOP and LOAD_RESTART in one write");
+    status_expect(START_PENDING, 32'hFF, "after START, STOP and LOAD_RESTART in one write");
     reg_expect(ADDR_LOAD_COUNT, 32'd0, "after START, STOP and LOAD_RESTART in one write");
     load_gap = 50;
     load_target = LOAD_WORDS;
@@ -1364,7 +1366,7 @@
     wait_status(RUNNING | START_PENDING, 32'd0, 2000, "after START with NUM_SAMPLES zero");
     expect_no_run = 1'b1;
     run_guard = 1'b0;
-    status_expect(LOADED | DONE, 32'h7F, "after a run of no samples");
+    status_expect(LOADED | DONE, 32'hFF, "after a run of no samples");
     reg_expect(ADDR_SAMPLE_COUNT, 32'd0, "after a run of no samples");
     reg_write(ADDR_NUM_SAMPLES, config_value(SHORT, 7));
 
@@ -1379,7 +1381,7 @@
     reg_write(ADDR_CTRL, LOAD_RESTART);
     load_next = 0;
     reg_expect(ADDR_LOAD_COUNT, 32'd0, "after LOAD_RESTART");
-    status_expect(DONE, 32'h7F, "after LOAD_RESTART");
+    status_expect(DONE, 32'hFF, "after LOAD_RESTART");
     load_all(30);
     reg_read(ADDR_STATUS, value);
     if (value !== (LOADED | DONE))
@@ -1403,7 +1405,7 @@
     wait (load_next >= pause);
     offer_features(SHORT, 0, 1'b0);
     start_run(SHORT, START);
-    status_expect(START_PENDING, START_PENDING | RUNNING, "after START in mid-load");
+    status_expect(START_PENDING, START_PENDING | RUNNING | FEAT_LATE, "after START in mid-load");
     apply_reset(4, 1'b1, 32'h5EED_0001, 1'b0, TRIGGER_LOAD, write_early);
     reg_read(ADDR_SEED, value);
     if (value !== (write_early ? 32'd1 : 32'h5EED_0001))
@@ -1419,7 +1421,7 @@
     wait (load_next >= pause);
     apply_reset($urandom_range(40, 5), 1'b0, 32'd0, 1'b0, TRIGGER_LOAD, write_early);
     reg_expect(ADDR_LOAD_COUNT, 32'd0, "after a reset in mid-load");
-    status_expect(0, 32'h7F, "after a reset in mid-load");
+    status_expect(0, 32'hFF, "after a reset in mid-load");
 
     // full load and run
     load_all(0);
@@ -1483,7 +1485,7 @@
     logic [31:0] value;
     bit write_early;
     power_up($urandom_range(8, 4));
-    status_expect(0, 32'h7F, "after the first reset");
+    status_expect(0, 32'hFF, "after the first reset");
     load_all(0);
     program_case(SHORT);
     ready_mode = READY_ALWAYS;
@@ -1501,7 +1503,7 @@
     last_delay = last_appear_cycle - reference;
     last_interval = last_appear_cycle - last_interval;
     reg_write(ADDR_CTRL, STOP);
-    status_expect(LOADED | DONE, 32'h7F, "after STOP with no run in progress and STOPPED clear");
+    status_expect(LOADED | DONE, 32'hFF, "after STOP with no run in progress and STOPPED clear");
 
     // START while running, then STOP in mid-run
     offer_features(SHORT, 0, 1'b1);
@@ -1510,7 +1512,7 @@
     reg_write_at(ADDR_CTRL, START, start_edge);
     guard_run();
     reg_write(ADDR_CTRL, START);
-    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED,
+    status_expect(RUNNING | LOADED | CFG_ERROR, RUNNING | LOADED | START_PENDING | DONE | CFG_ERROR | STOPPED | FEAT_LATE,
                   "after START while running");
     pcm_limit = 2;
     wait (pcm_appeared == 1);
@@ -1524,7 +1526,7 @@
     check_run_end(LOADED | DONE | CFG_ERROR | STOPPED, "across the end of a run stopped in mid-run");
     settle_run(2, LOADED | DONE | CFG_ERROR | STOPPED, "after STOP in mid-run");
     reg_write(ADDR_CTRL, STOP);
-    status_expect(LOADED | DONE | CFG_ERROR | STOPPED, 32'h7F, "after STOP with no run in progress and STOPPED set");
+    status_expect(LOADED | DONE | CFG_ERROR | STOPPED, 32'hFF, "after STOP with no run in progress and STOPPED set");
 
     // reads across the accepted START, then STOP in the edge of the last PCM word
     offer_features(SHORT, 0, 1'b1);
@@ -1538,9 +1540,9 @@
     guard_run();
     watch_status(6, 1'b0);
     port_release();
-    check_reads(0, 2, LOADED | DONE | CFG_ERROR | STOPPED, 32'h7F, "before START after a stopped run");
-    check_reads(3, 3, RUNNING | LOADED, 32'h6F, "in the first read after START with STOPPED set");
-    check_reads(4, 8, RUNNING | LOADED, 32'h6F, "in the reads after START with STOPPED set");
+    check_reads(0, 2, LOADED | DONE | CFG_ERROR | STOPPED, 32'hFF, "before START after a stopped run");
+    check_reads(3, 3, RUNNING | LOADED, 32'hEF, "in the first read after START with STOPPED set");
+    check_reads(4, 8, RUNNING | LOADED, 32'hEF, "in the reads after START with STOPPED set");
     reg_write_at(ADDR_CTRL, STOP, start_edge + last_delay);
     settle_run(words, LOADED | DONE, "after STOP in the edge of the last PCM word");
     check_last_edge(start_edge, last_delay, "in the edge of the last PCM word");
@@ -1566,9 +1568,9 @@
     port_skip();
     watch_status(40, 1'b1);
     port_release();
-    check_run_end(LOADED | DONE | STOPPED, "after STOP while waiting for the second frame");
+    check_run_end(LOADED | DONE | STOPPED | FEAT_LATE, "after STOP while waiting for the second frame");
     check_at_once(stop_edge, "while waiting for the second frame");
-    settle_run(frame_len[SHORT], LOADED | DONE | STOPPED, "after STOP while waiting for the second frame");
+    settle_run(frame_len[SHORT], LOADED | DONE | STOPPED | FEAT_LATE, "after STOP while waiting for the second frame");
 
     // runs of no samples, after a stopped run and with STOP during the clear
     reg_write(ADDR_NUM_SAMPLES, 32'd0);
@@ -1614,7 +1616,7 @@
     port_request(1'b1, ADDR_CTRL, START | STOP | LOAD_RESTART, stop_edge, value);
     watch_status(2000, 1'b1);
     port_release();
-    check_reads(0, watched.size() - 1, LOADED | CFG_ERROR, LOADED | START_PENDING | CFG_ERROR,
+    check_reads(0, watched.size() - 1, LOADED | CFG_ERROR, LOADED | START_PENDING | CFG_ERROR | FEAT_LATE,
                 "after START, STOP and LOAD_RESTART in one write during a run");
     check_run_end(LOADED | DONE | CFG_ERROR | STOPPED, "across the end of a run stopped by START, STOP and LOAD_RESTART");
     settle_run(2, LOADED | DONE | CFG_ERROR | STOPPED, "after START, STOP and LOAD_RESTART in one write during a run");
@@ -1629,16 +1631,16 @@
     port_request(1'b1, ADDR_CTRL, START | STOP | LOAD_RESTART, start_edge, value);
     watch_status(4, 1'b0);
     port_release();
-    check_reads(0, 0, START_PENDING, 32'h7F, "in the first read after START, STOP and LOAD_RESTART with STOPPED set");
-    check_reads(1, 3, START_PENDING, 32'h7F, "in the reads after START, STOP and LOAD_RESTART with STOPPED set");
+    check_reads(0, 0, START_PENDING, 32'hFF, "in the first read after START, STOP and LOAD_RESTART with STOPPED set");
+    check_reads(1, 3, START_PENDING, 32'hFF, "in the reads after START, STOP and LOAD_RESTART with STOPPED set");
     reg_expect(ADDR_LOAD_COUNT, 32'd0, "after START, STOP and LOAD_RESTART in one write with no run in progress");
 
     // STOP with the start held
     reg_write(ADDR_CTRL, STOP);
     start_pending_model = 1'b0;
-    status_expect(0, 32'h7F, "after STOP with the start held");
+    status_expect(0, 32'hFF, "after STOP with the start held");
     load_all(0);
-    status_expect(LOADED, 32'h7F, "after a load that follows a cleared held start");
+    status_expect(LOADED, 32'hFF, "after a load that follows a cleared held start");
 
     // STOP while the run waits for its first frame
     offer_features(SHORT, 0, 1'b0);
@@ -1661,7 +1663,7 @@
 
     // resets after a stopped run and in mid-run
     apply_reset($urandom_range(12, 4), 1'b0, 32'd0, 1'b0, TRIGGER_NONE, write_early);
-    status_expect(0, 32'h7F, "after a reset that follows a stopped run");
+    status_expect(0, 32'hFF, "after a reset that follows a stopped run");
     check_reset_values("after a reset that follows a stopped run");
 
     load_all(0);
@@ -1673,9 +1675,160 @@
     reg_write(ADDR_CTRL, STOP);
     wait_cycles(20);
     apply_reset($urandom_range(12, 4), 1'b0, 32'd0, 1'b0, TRIGGER_NONE, write_early);
-    status_expect(0, 32'h7F, "after a reset in mid-run with a STOP in progress");
+    status_expect(0, 32'hFF, "after a reset in mid-run with a STOP in progress");
     wait_cycles(int'(last_interval) + 200);
-    status_expect(0, 32'h7F, "a sample time after a reset in mid-run with a STOP in progress");
+    status_expect(0, 32'hFF, "a sample time after a reset in mid-run with a STOP in progress");
+  endtask
+
+  // FEAT_LATE around the wait for the second frame
+  // Two runs with the same timing are read on alternate edges, so that STATUS is known in every cycle of the window.
+  logic [31:0] status_at [longint];
+
+  function automatic void check_late_set(input longint first, input longint last);
+    longint wait_edge;
+    logic [31:0] expected_wait;
+    logic [31:0] expected_late;
+    wait_edge = -1;
+    for (longint offset = first; offset <= last; offset++) begin
+      if (!status_at.exists(offset)) begin
+        fail($sformatf("no STATUS read %0d edges after START in the window of the second frame", offset));
+        return;
+      end
+      if (wait_edge < 0 && (status_at[offset] & FEAT_WAIT) != 0)
+        wait_edge = offset;
+    end
+    if (wait_edge <= first) begin
+      fail($sformatf("FEAT_WAIT was not set between %0d and %0d edges after START, where the second frame job begins",
+                     first + 1, last));
+      return;
+    end
+    for (longint offset = first; offset <= last; offset++) begin
+      expected_wait = offset >= wait_edge ? FEAT_WAIT : 32'd0;
+      expected_late = offset > wait_edge ? FEAT_LATE : 32'd0;
+      if ((status_at[offset] & ~(FEAT_WAIT | FEAT_LATE)) !== (RUNNING | LOADED)
+          || (status_at[offset] & FEAT_WAIT) !== expected_wait || (status_at[offset] & FEAT_LATE) !== expected_late)
+        fail($sformatf("STATUS reads %08h %0d edges after START, expected %08h, with FEAT_WAIT set from edge %0d",
+                       status_at[offset], offset, RUNNING | LOADED | expected_wait | expected_late, wait_edge));
+    end
+    $display("FEAT_WAIT set %0d edges after START, FEAT_LATE %0d edges after START", wait_edge, wait_edge + 1);
+  endfunction
+
+  task automatic test_feat_late();
+    int first_frame;
+    longint reference;
+    longint start_edge;
+    longint appear_delay;
+    longint run_delay [2];
+    longint window_first;
+    longint taken;
+    logic [31:0] value;
+    bit write_early;
+    power_up($urandom_range(8, 4));
+    status_expect(0, 32'hFF, "after the first reset");
+    load_all(0);
+    program_case(SHORT);
+    ready_mode = READY_ALWAYS;
+    first_frame = frame_len[SHORT];
+
+    // only the first frame late
+    hb_enable = 1'b1;
+    offer_features(SHORT, 0, 1'b0);
+    start_run(SHORT, START);
+    wait_status(RUNNING | FEAT_WAIT, RUNNING | FEAT_WAIT, 3000, "with the first frame missing");
+    wait_cycles($urandom_range(200, 50));
+    status_expect(RUNNING | LOADED | FEAT_WAIT, 32'hFF, "while the first frame job waits");
+    feat_allowed = feature_words[SHORT];
+    finish_run(SHORT, LOADED | DONE);
+    hb_enable = 1'b0;
+
+    // second frame late, then a refused START, the end of the run, STOP and LOAD_RESTART
+    offer_features(SHORT, 0, 1'b0);
+    feat_allowed = FRAME_WORDS;
+    prepare_run(SHORT, START);
+    port_claim();
+    reference = cycle + 2;
+    port_wait_edge(reference);
+    port_request(1'b1, ADDR_CTRL, START, taken, value);
+    port_release();
+    guard_run();
+    wait (pcm_appeared == first_frame);
+    appear_delay = last_appear_cycle - reference;
+    wait_status(RUNNING | FEAT_WAIT, RUNNING | FEAT_WAIT, 3000, "with the second frame missing");
+    status_expect(RUNNING | LOADED | FEAT_WAIT | FEAT_LATE, 32'hFF, "after a wait for the second frame");
+    reg_write(ADDR_CTRL, START);
+    status_expect(RUNNING | LOADED | FEAT_WAIT | CFG_ERROR | FEAT_LATE, 32'hFF, "after START while running");
+    wait_cycles($urandom_range(200, 50));
+    feat_allowed = feature_words[SHORT];
+    finish_run(SHORT, LOADED | DONE | CFG_ERROR | FEAT_LATE);
+    reg_write(ADDR_CTRL, STOP);
+    status_expect(LOADED | DONE | CFG_ERROR | FEAT_LATE, 32'hFF, "after STOP with no run in progress");
+    load_target = 0;
+    reg_write(ADDR_CTRL, LOAD_RESTART);
+    load_next = 0;
+    reg_expect(ADDR_LOAD_COUNT, 32'd0, "after LOAD_RESTART");
+    status_expect(DONE | CFG_ERROR | FEAT_LATE, 32'hFF, "after LOAD_RESTART");
+    load_target = LOAD_WORDS;
+    wait (load_next == LOAD_WORDS);
+    wait_cycles(2);
+    status_expect(LOADED | DONE | CFG_ERROR | FEAT_LATE, 32'hFF, "after the reload");
+
+    // the set, in two runs stopped in the wait for the second frame
+    status_at.delete();
+    window_first = appear_delay - 40;
+    for (int phase = 0; phase < 2; phase++) begin
+      offer_features(SHORT, 0, 1'b0);
+      feat_allowed = FRAME_WORDS;
+      prepare_run(SHORT, START);
+      pcm_limit = first_frame;
+      forget_watched();
+      port_claim();
+      start_edge = aligned_edge(reference) + 8;
+      port_wait_edge(start_edge - 4);
+      watch_status(2, 1'b0);
+      port_request(1'b1, ADDR_CTRL, START, taken, value);
+      guard_run();
+      watch_status(1, 1'b0);
+      port_release();
+      check_reads(0, 1, FEAT_LATE, FEAT_LATE, "before START");
+      check_reads(2, 2, RUNNING | LOADED, 32'hEF, "in the first read after START with FEAT_LATE set");
+
+      forget_watched();
+      port_claim();
+      port_wait_edge(start_edge + window_first + phase);
+      watch_status(40, 1'b0);
+      port_release();
+      foreach (watched[i])
+        status_at[watched_edges[i] - start_edge] = watched[i];
+      wait (pcm_appeared == first_frame);
+      run_delay[phase] = last_appear_cycle - start_edge;
+
+      feat_live = 1'b0;
+      reg_write(ADDR_CTRL, STOP);
+      settle_run(first_frame, LOADED | DONE | STOPPED | FEAT_LATE, "after STOP while waiting for the second frame");
+    end
+    if (run_delay[0] != run_delay[1])
+      fail($sformatf("PCM word %0d came %0d and %0d edges after START in runs meant to be alike", first_frame - 1,
+                     run_delay[0], run_delay[1]));
+    check_late_set(window_first, window_first + 79);
+
+    // START with STOP while FEAT_LATE is set, then a reset while it is set
+    offer_features(SHORT, 0, 1'b0);
+    feat_allowed = FRAME_WORDS;
+    prepare_run(SHORT, START | STOP);
+    forget_watched();
+    port_claim();
+    port_request(1'b1, ADDR_CTRL, START | STOP, taken, value);
+    guard_run();
+    watch_status(1, 1'b0);
+    port_release();
+    check_reads(0, 0, 32'd0, DONE | CFG_ERROR | STOPPED | FEAT_LATE,
+                "in the first read after START and STOP in one write with FEAT_LATE set");
+    wait (pcm_appeared == first_frame);
+    wait_status(RUNNING | FEAT_WAIT, RUNNING | FEAT_WAIT, 3000, "with the second frame missing");
+    status_expect(RUNNING | LOADED | FEAT_WAIT | FEAT_LATE, 32'hFF, "after a wait for the second frame");
+    apply_reset($urandom_range(12, 4), 1'b0, 32'd0, 1'b0, TRIGGER_NONE, write_early);
+    status_expect(0, 32'hFF, "after a reset with FEAT_LATE set");
+    check_reset_values("after a reset with FEAT_LATE set");
   endtask
 
   // watchdog
@@ -1709,6 +1862,7 @@
       "reset_load": test_reset_load();
       "reset_traffic": test_reset_traffic();
       "stopped": test_stopped();
+      "feat_late": test_feat_late();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(50);
