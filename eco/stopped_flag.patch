diff -ru a/rtl/nvc.sv b/rtl/nvc.sv
--- a/rtl/nvc.sv	2026-12-25 08:49:26.402706857 +0000
+++ b/rtl/nvc.sv	2026-12-25 08:49:38.383325076 +0000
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
diff -ru a/rtl/nvc_pkg.sv b/rtl/nvc_pkg.sv
--- a/rtl/nvc_pkg.sv	2026-12-25 08:49:26.403103532 +0000
+++ b/rtl/nvc_pkg.sv	2026-12-25 08:49:26.526334425 +0000
@@ -70,6 +70,6 @@
   localparam logic [9:0] REG_LAST_CODE    = 10'h009;
   localparam logic [9:0] REG_BASE_FIRST   = 10'h010;
   localparam logic [9:0] REG_HB_FIRST     = 10'h020;
-  localparam logic [31:0] BLOCK_ID        = 32'h4E56_4301;
+  localparam logic [31:0] BLOCK_ID        = 32'h4E56_4302;
 
 endpackage
diff -ru a/rtl/nvc_regs.sv b/rtl/nvc_regs.sv
--- a/rtl/nvc_regs.sv	2026-12-25 08:49:26.403137115 +0000
+++ b/rtl/nvc_regs.sv	2026-12-25 08:49:52.832786998 +0000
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
diff -ru a/rtl/nvc_seq.sv b/rtl/nvc_seq.sv
--- a/rtl/nvc_seq.sv	2026-12-25 08:49:26.403276406 +0000
+++ b/rtl/nvc_seq.sv	2026-12-25 08:49:26.526580978 +0000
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
