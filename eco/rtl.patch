Release 1.1: no pattern in test mode. The sequencer takes the core's copy of test mode
(test_mode_core) into one accept term for START and into its stop request, and the
test-mode synchronizer is cleared by the TAP's reset. Applied with patch -p1 to a copy of
the tree under the build folder (make eco-src); the tree itself stays as released.

diff -ruN a/rtl/top/clock_reset.sv b/rtl/top/clock_reset.sv
--- a/rtl/top/clock_reset.sv
+++ b/rtl/top/clock_reset.sv
@@ -78,10 +78,15 @@
     .clk_out(clk_axi)
   );
 
-  // Test mode as the core sees it, for the TAP's status register
+  // Test mode as the core sees it, for the TAP's status register and the sequencer. The
+  // TAP's reset clears it, not the core's: in test mode a core reset bypasses its own
+  // synchronizer, and clearing this one too would hide test mode for two cycles after
+  // the core reset ends. Test mode is itself a TAP register cleared by the same reset,
+  // so the input is low whenever the TAP's reset ends, and the release needs no
+  // synchronizing into clk_core.
   sync_cell u_test_mode_sync (
     .clk(clk_core),
-    .rst_n(core_rst_n),
+    .rst_n(tap_rst_n),
     .data_in(test_mode),
     .data_out(test_mode_core)
   );
diff -ruN a/rtl/top/fmt_top.sv b/rtl/top/fmt_top.sv
--- a/rtl/top/fmt_top.sv
+++ b/rtl/top/fmt_top.sv
@@ -223,6 +223,7 @@
     .fill_busy(fill_busy),
     .tsm_busy(bridge_busy),
     .bist_active(bist_active),
+    .test_mode(test_mode_core),
     .lbs_open(lbs_open),
     .dist_open(dist_open),
     .part_open(part_open),
diff -ruN a/rtl/top/sequencer.sv b/rtl/top/sequencer.sv
--- a/rtl/top/sequencer.sv
+++ b/rtl/top/sequencer.sv
@@ -1,8 +1,9 @@
 // Run control of the pattern. START latches the run settings, waits for a fill write
 // or timing-set access to end, opens the gates of the loop buffer and of the partitions
 // with enabled channels, raises cyc_active and then sends one start cycle. A run ends
-// on STOP, an AXI reset or its last pass, and we then drain for a fixed time in which
-// cyc_active falls first and the gates close last.
+// on STOP, an AXI reset, test mode or its last pass, and we then drain for a fixed time
+// in which cyc_active falls first and the gates close last. START while stopped is
+// refused during BIST and in test mode.
 module sequencer (
   input  logic        clk_core,
   input  logic        clk_lbs,
@@ -18,6 +19,7 @@
   input  logic        fill_busy,
   input  logic        tsm_busy,
   input  logic        bist_active,
+  input  logic        test_mode,
   input  logic        lbs_open,
   input  logic [3:0]  dist_open,
   input  logic [3:0]  part_open,
@@ -65,12 +67,17 @@
   logic [15:0] loop_count;
   logic        sticky_valid;
   logic        stop_request;
+  logic        accept;
   logic        gates_open;
   logic        last_vector;
   logic [15:0] passes_left;
   logic [2:0]  since_issue;
 
-  assign stop_request = stop_pulse | ~axi_rst_n;
+  // Test mode (the core's copy of the TAP bit) stops a run as STOP does, and keeps the
+  // core from starting. One accept term drives the state change, the load of the run
+  // settings and the clear of STICKY, and its complement while stopped is the refusal.
+  assign stop_request = stop_pulse | ~axi_rst_n | test_mode;
+  assign accept = idle & start_pulse & axi_rst_n & ~bist_active & ~test_mode;
   assign gates_open = lbs_open & (&(dist_open | ~part_needed)) & (&(part_open | ~part_needed));
   assign last_vector = issue & (read_addr == loop_end) & (passes_left == 16'd1);
 
@@ -80,7 +87,7 @@
   assign gate_request = (state == WAKE) | (state == PREP) | (state == RUN) | (state == DRAIN);
   assign run = (state == RUN);
   assign run_start = (state == PREP) & (count == 5'(PREP_CYCLES - 1));
-  assign start_refused = idle & start_pulse & axi_rst_n & bist_active;
+  assign start_refused = idle & start_pulse & axi_rst_n & ~accept;
   assign sticky_mask = channel_en & {8{sticky_valid}};
 
   // Run state
@@ -92,7 +99,7 @@
     end else begin
       case (state)
         IDLE: begin
-          if (start_pulse && axi_rst_n && !bist_active) begin
+          if (accept) begin
             state <= (fill_busy || tsm_busy) ? WAIT_ACCESS : WAKE;
           end
         end
@@ -143,7 +150,7 @@
     end
   end
 
-  // Run settings, taken at START
+  // Run settings, taken at an accepted START
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       channel_en <= '0;
@@ -153,7 +160,7 @@
       step <= '0;
       part_needed <= '0;
       read_high <= 1'b0;
-    end else if (idle && start_pulse && axi_rst_n && !bist_active) begin
+    end else if (accept) begin
       channel_en <= cfg_channel_en;
       loop_start <= cfg_loop_start;
       loop_end <= cfg_loop_end;
@@ -174,7 +181,7 @@
     if (!rst_n) begin
       sticky_valid <= 1'b0;
       sticky_count <= '0;
-    end else if (idle && start_pulse && axi_rst_n && !bist_active) begin
+    end else if (accept) begin
       sticky_valid <= 1'b0;
       sticky_count <= '0;
     end else if (run_start) begin
