diff -ruN a/model/nvc_model.py b/model/nvc_model.py
--- a/model/nvc_model.py
+++ b/model/nvc_model.py
@@ -124,13 +124,14 @@
     gru_b_state: np.ndarray
 
 
-# the samples of a run, with DONE, STOPPED and SAMPLE_COUNT as STATUS shows them at its end
+# the samples of a run, with DONE, STOPPED, FEAT_LATE and SAMPLE_COUNT as STATUS shows them at its end
 class RunResults(list):
-    def __init__(self, samples, num_samples):
+    def __init__(self, samples, num_samples, feat_late=False):
         super().__init__(samples)
         self.done = True
         self.sample_count = len(samples)
         self.stopped = self.sample_count < num_samples
+        self.feat_late = feat_late
 
 
 class Engine:
@@ -251,11 +252,13 @@
         self.record("exponents", exponents)
         return SampleResult(code, pcm, self.gru_b_state.copy())
 
-    def run(self, frames, frame_len, num_samples, seed, stop_after=None):
+    def run(self, frames, frame_len, num_samples, seed, stop_after=None, late_frames=()):
         if frame_len < 1:
             raise ValueError("FRAME_LEN must be 1 or more")
         if stop_after is not None and stop_after < 0:
             raise ValueError("stop_after must be 0 or more")
+        if any(frame < 0 for frame in late_frames):
+            raise ValueError("late frame indices must be 0 or more")
 
         # a stop at or after the last sample leaves a finished run
         written = num_samples if stop_after is None else min(stop_after, num_samples)
@@ -268,13 +271,22 @@
             if index % frame_len == 0:
                 self.frame_job(frames[index // frame_len])
             results.append(self.sample())
-        return RunResults(results, num_samples)
 
+        # late features
+        # A stopped run that ends on the boundary of a late frame is taken to end in that frame's wait, since the
+        # wait lasts until its features arrive.
+        if written < num_samples and written % frame_len == 0:
+            reached = written // frame_len
+        else:
+            reached = (written - 1) // frame_len
+        feat_late = any(1 <= frame <= reached for frame in late_frames)
+        return RunResults(results, num_samples, feat_late)
 
-def run(network, frames, frame_len, num_samples, seed, trace=None, stop_after=None):
+
+def run(network, frames, frame_len, num_samples, seed, trace=None, stop_after=None, late_frames=()):
     engine = Engine(network)
     engine.trace = trace
-    return engine.run(frames, frame_len, num_samples, seed, stop_after)
+    return engine.run(frames, frame_len, num_samples, seed, stop_after, late_frames)
 
 
 def read_hex(path):
diff -ruN a/rtl/nvc.sv b/rtl/nvc.sv
--- a/rtl/nvc.sv
+++ b/rtl/nvc.sv
@@ -57,6 +57,7 @@
   logic        feat_wait;
   logic        run_stopped;
   logic [23:0] sample_count;
+  logic        sample_nonzero;
   logic [7:0]  last_code;
   logic        loaded;
   logic [12:0] load_count;
@@ -303,6 +304,7 @@
     .feat_wait        (feat_wait),
     .run_stopped      (run_stopped),
     .sample_count     (sample_count),
+    .sample_nonzero   (sample_nonzero),
     .load_count       (load_count),
     .last_code        (last_code),
     .hb_state         (hb_state)
@@ -359,6 +361,7 @@
     .feat_wait        (feat_wait),
     .run_stopped      (run_stopped),
     .sample_count     (sample_count),
+    .sample_nonzero   (sample_nonzero),
     .last_code        (last_code),
     .wld_ready        (wld_ready),
     .write_valid      (write_valid),
diff -ruN a/rtl/nvc_pkg.sv b/rtl/nvc_pkg.sv
--- a/rtl/nvc_pkg.sv
+++ b/rtl/nvc_pkg.sv
@@ -70,6 +70,7 @@
   localparam logic [9:0] REG_LAST_CODE    = 10'h009;
   localparam logic [9:0] REG_BASE_FIRST   = 10'h010;
   localparam logic [9:0] REG_HB_FIRST     = 10'h020;
-  localparam logic [31:0] BLOCK_ID        = 32'h4E56_4302;
+  localparam logic [31:0] BLOCK_ID        = 32'h4E56_4303;
+  localparam logic [31:0] BLOCK_ID_1_2    = 32'h4E56_4302;
 
 endpackage
diff -ruN a/rtl/nvc_regs.sv b/rtl/nvc_regs.sv
--- a/rtl/nvc_regs.sv
+++ b/rtl/nvc_regs.sv
@@ -26,6 +26,7 @@
   input  logic         feat_wait,
   input  logic         run_stopped,
   input  logic [23:0]  sample_count,
+  input  logic         sample_nonzero,
   input  logic [12:0]  load_count,
   input  logic [7:0]   last_code,
   input  logic [255:0] hb_state
@@ -66,9 +67,11 @@
   logic                start_delayed;
   logic                cfg_error;
   logic                stopped;
+  logic                feat_late;
   logic [SELECTS-1:0]  address_select;
   logic [SELECTS-1:0]  read_select;
   logic [31:0]         read_value;
+  logic [31:0]         read_data_1_2;
 
   // request sampling
   assign sample = reg_req & ~acknowledge;
@@ -173,6 +176,18 @@
       stopped <= 1'b1;
   end
 
+  // late features
+  // The registered start clears the flag one or two edges after the accepting write, which no read can see. Every
+  // term comes from a register, because the start decode is on the port's worst paths.
+  always_ff @(posedge clk) begin
+    if (rst)
+      feat_late <= 1'b0;
+    else if (cmd_start)
+      feat_late <= 1'b0;
+    else if (feat_wait && sample_nonzero)
+      feat_late <= 1'b1;
+  end
+
   // read select
   always_comb begin
     address_select = '0;
@@ -205,7 +220,7 @@
   always_comb begin
     read_value = '0;
     if (read_select[SELECT_ID])
-      read_value = read_value | BLOCK_ID;
+      read_value = read_value | BLOCK_ID_1_2;
     if (read_select[SELECT_STATUS])
       read_value = read_value | {25'd0, stopped, cfg_error, feat_wait, done, start_pending, loaded, running};
     if (read_select[SELECT_FRAME_LEN])
@@ -232,7 +247,16 @@
     end
   end
 
-  assign reg_rdata = reg_ack ? read_value : 32'd0;
+  assign read_data_1_2 = reg_ack ? read_value : 32'd0;
+
+  // release 1.3 terms
+  // The new bits are ORed in after release 1.2's read data, so that the metal change leaves the existing cones as
+  // they are.
+  always_comb begin
+    reg_rdata = read_data_1_2;
+    reg_rdata[0] = read_data_1_2[0] | (reg_ack & read_select[SELECT_ID] & BLOCK_ID[0]);
+    reg_rdata[7] = read_data_1_2[7] | (reg_ack & read_select[SELECT_STATUS] & feat_late);
+  end
 
   // invariants
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(reg_ack) || !reg_ack);
@@ -243,5 +267,6 @@
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(running || start_pending) || {frame_len, num_samples, seed, scale1, scale2} == $past({frame_len, num_samples, seed, scale1, scale2}));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) frame_len != 16'd0);
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !$rose(stopped) || (running === 1'b0 && $past(running)));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$rose(feat_late) || $past(feat_wait && sample_nonzero));
 
 endmodule
diff -ruN a/rtl/nvc_seq.sv b/rtl/nvc_seq.sv
--- a/rtl/nvc_seq.sv
+++ b/rtl/nvc_seq.sv
@@ -18,6 +18,7 @@
   output logic        feat_wait,
   output logic        run_stopped,
   output logic [23:0] sample_count,
+  output logic        sample_nonzero,
   output logic [7:0]  last_code,
 
   input  logic        wld_ready,
@@ -509,6 +510,7 @@
       frame_position <= '0;
       settle_count <= '0;
       sample_count <= '0;
+      sample_nonzero <= 1'b0;
       last_code <= ZERO_CODE;
       half <= 1'b0;
       pcm_write <= 1'b0;
@@ -547,6 +549,7 @@
             clear_count <= '0;
             frame_position <= '0;
             sample_count <= '0;
+            sample_nonzero <= 1'b0;
             last_code <= ZERO_CODE;
             half <= 1'b0;
             front_clear <= 1'b1;
@@ -625,6 +628,7 @@
             run_state <= RUN_SAMPLE;
             pcm_write <= 1'b1;
             sample_count <= sample_count + 24'd1;
+            sample_nonzero <= 1'b1;
             last_code <= result_code;
             half <= ~half;
             frame_position <= frame_position + 16'd1 >= frame_len ? 16'd0 : frame_position + 16'd1;
@@ -763,6 +767,7 @@
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !(layer_start && active));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !active || current.bias || (step != STEP_BIAS0 && step != STEP_BIAS1));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) run_state != RUN_CLEAR || (!gate_busy0 && !gate_busy1));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) sample_nonzero == (sample_count != 24'd0));
 
   // dump registers
   // The last word's dump lands at the edge after the seventh tag stage, so the port must have a free register then.
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -430,6 +430,68 @@
         assert outcome(results) == (True, False, 0), stop_after
 
 
+# FEAT_LATE at the end of a run
+
+def late_run(late_frames, stop_after=None):
+    case = gen_cases.CASES[2]
+    frames = gen_cases.case_frames(case)
+    return nvc_model.run(NETWORK, frames, case.frame_len, case.num_samples, case.seed, stop_after=stop_after, late_frames=late_frames)
+
+
+def test_no_late_frames():
+    assert not late_run(()).feat_late
+    assert not late_run((), stop_after=gen_cases.CASES[2].frame_len).feat_late
+
+
+def test_first_frame_late():
+    case = gen_cases.CASES[2]
+    assert not late_run({0}).feat_late
+    for stop_after in (0, 1, case.frame_len):
+        assert not late_run({0}, stop_after).feat_late, stop_after
+
+
+def test_later_frame_late():
+    case = gen_cases.CASES[2]
+    frame_count = -(-case.num_samples // case.frame_len)
+    assert frame_count >= 2
+    for frame in range(1, frame_count):
+        results = late_run({frame})
+        assert results.feat_late, frame
+        assert outcome(results) == (True, False, case.num_samples), frame
+    assert late_run({0, 1}).feat_late
+
+
+def test_stop_before_late_frame():
+    case = gen_cases.CASES[2]
+    first = case.frame_len
+    for stop_after in range(first):
+        assert not late_run({1}, stop_after).feat_late, stop_after
+
+    # a stop on the late frame's boundary ends the run in its wait, and later stops find the wait behind them
+    assert late_run({1}, first).feat_late
+    assert late_run({1}, first + 1).feat_late
+
+
+def test_late_frame_after_run_end():
+    case = gen_cases.CASES[2]
+    frame_count = -(-case.num_samples // case.frame_len)
+    assert not late_run({frame_count}).feat_late
+    assert not late_run({frame_count}, case.num_samples).feat_late
+
+
+def test_late_frames_at_frame_length_one():
+    frames = gen_cases.random_features(3, 4)
+    assert not nvc_model.run(NETWORK, frames, 1, 4, 1, late_frames={0}).feat_late
+    assert not nvc_model.run(NETWORK, frames, 1, 4, 1, stop_after=0, late_frames={1}).feat_late
+    assert nvc_model.run(NETWORK, frames, 1, 4, 1, stop_after=1, late_frames={1}).feat_late
+    assert nvc_model.run(NETWORK, frames, 1, 4, 1, late_frames={3}).feat_late
+
+
+def test_zero_samples_not_late():
+    for late_frames in ({0}, {1}):
+        assert not nvc_model.run(NETWORK, [], 8, 0, 1, late_frames=late_frames).feat_late
+
+
 # test cases
 
 def test_case_files_match_model():
