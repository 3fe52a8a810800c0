Releases 1.3 and 2.2: clk_axi from a clock gate in place of the test clock mux. The mux
switched between the divider and clk_core on the TAP's own test mode bit, asynchronously
to clk_core, so a change of test mode could add or cut a clk_axi edge. The gate passes
clk_core in the cycles in which the AXI phase is high, in functional and test mode alike,
and on every edge in shift. Applied with patch -p1 after release 1.2's patches (2.2 Gb/s
grade) and after release 2.1's (2.5 Gb/s grade).

diff -ruN a/rtl/top/clock_reset.sv b/rtl/top/clock_reset.sv
--- a/rtl/top/clock_reset.sv
+++ b/rtl/top/clock_reset.sv
@@ -1,4 +1,4 @@
-// AXI clock divider, test clock mux and reset synchronizers
+// AXI clock gate, its divider and the reset synchronizers
 module clock_reset (
   input  logic clk_core,
   input  logic tck,
@@ -6,6 +6,7 @@
   input  logic axi_rst_pin_n,
   input  logic trst_pin_n,
   input  logic test_mode,
+  input  logic test_enable,
   output logic clk_axi,
   output logic axi_phase,
   output logic axi_phase_internal,
@@ -71,11 +72,15 @@
     axi_phase_internal <= axi_quiesce_n & (divider | ~axi_rst_n);
   end
 
-  clock_mux u_axi_clock_mux (
-    .clk_func(divider),
-    .clk_test(clk_core),
-    .select_test(test_mode),
-    .clk_out(clk_axi)
+  // clk_axi is clk_core behind a clock gate that opens in the cycles marked by the AXI
+  // phase, in test mode too, so the master can follow axi_phase in every mode. Only
+  // shift opens it on every edge. Test mode reaches the gate through the shift enable
+  // alone, so a change of test mode while scan_en is low adds or removes no edge.
+  clock_gate u_axi_clock_gate (
+    .clk(clk_core),
+    .enable(axi_phase_internal),
+    .test_enable(test_enable),
+    .gated_clk(clk_axi)
   );
 
   // Test mode as the core sees it, for the TAP's status register and the sequencer. The
diff -ruN a/rtl/top/fmt_top.sv b/rtl/top/fmt_top.sv
--- a/rtl/top/fmt_top.sv
+++ b/rtl/top/fmt_top.sv
@@ -80,6 +80,7 @@
     .axi_rst_pin_n(axi_rst_n),
     .trst_pin_n(trst_n),
     .test_mode(test_mode),
+    .test_enable(test_enable),
     .clk_axi(clk_axi),
     .axi_phase(axi_phase),
     .axi_phase_internal(axi_phase_internal),
