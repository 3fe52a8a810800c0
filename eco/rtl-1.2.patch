Release 1.2: STICKY kept through a core reset and a refused START. The sequencer gives its
accept term to the register block as start_accepted, which alone ends the STICKY freeze,
and the view's load is held while the core reset is low. Applied with patch -p1 after the
release 1.1 patches, to a copy of the tree of its own under the build folder.

--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -45,6 +45,7 @@
   input  logic [9:0]  bist_done,
   input  logic [7:0]  fill_addr,
   input  logic        start_refused,
+  input  logic        start_accepted,
   input  logic        bist_refused,
   input  logic        tsm_done,
   input  logic [1:0]  tsm_code,
@@ -146,7 +147,7 @@
       view_fill_partial <= fill_partial;
       view_bridge_busy <= bridge_busy;
       view_bist_running <= bist_running;
-      if (!sticky_frozen) begin
+      if (!sticky_frozen && core_rst_n) begin
         view_sticky <= sticky;
       end
       view_fail <= bist_fail;
@@ -156,7 +157,9 @@
   end
 
   // A core reset clears the channels' sticky bits, but STICKY keeps the last run's
-  // bits until the next START
+  // bits until the next accepted START. The core reset clears the sticky mask in the
+  // cycle it asserts, one edge before this flag sets, so the view's load above is held
+  // by the core reset itself. A refused START leaves the freeze on.
   logic sticky_frozen;
 
   always_ff @(posedge clk_core or negedge rst_n) begin
@@ -164,7 +167,7 @@
       sticky_frozen <= 1'b0;
     end else if (!core_rst_n) begin
       sticky_frozen <= 1'b1;
-    end else if (start_pulse) begin
+    end else if (start_accepted) begin
       sticky_frozen <= 1'b0;
     end
   end
--- a/rtl/top/fmt_top.sv
+++ b/rtl/top/fmt_top.sv
@@ -120,6 +120,7 @@
   logic [31:0] sticky;
   logic [7:0]  fill_addr;
   logic        start_refused;
+  logic        start_accepted;
   logic        bist_refused;
   logic        tsm_done;
   logic [1:0]  tsm_code;
@@ -171,6 +172,7 @@
     .bist_done(bist_done),
     .fill_addr(fill_addr),
     .start_refused(start_refused),
+    .start_accepted(start_accepted),
     .bist_refused(bist_refused),
     .tsm_done(tsm_done),
     .tsm_code(tsm_code),
@@ -237,6 +239,7 @@
     .channel_active(channel_active),
     .sticky_mask(sticky_mask),
     .start_refused(start_refused),
+    .start_accepted(start_accepted),
     .run_start(run_start),
     .run(run),
     .step(step),
--- a/rtl/top/sequencer.sv
+++ b/rtl/top/sequencer.sv
@@ -33,6 +33,7 @@
   output logic [7:0]  channel_active,
   output logic [7:0]  sticky_mask,
   output logic        start_refused,
+  output logic        start_accepted,
   output logic        run_start,
   output logic        run,
   output logic [15:0] step,
@@ -88,6 +89,7 @@
   assign run = (state == RUN);
   assign run_start = (state == PREP) & (count == 5'(PREP_CYCLES - 1));
   assign start_refused = idle & start_pulse & axi_rst_n & ~accept;
+  assign start_accepted = accept;
   assign sticky_mask = channel_en & {8{sticky_valid}};
 
   // Run state
