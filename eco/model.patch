Release 1.1 reference model: START is refused while stopped in test mode, test mode stops a
run as STOP does, and a CONTROL write in test mode acts only on axi_phase high with BVALID.

--- a/model/fmt_model.sv
+++ b/model/fmt_model.sv
@@ -589,4 +589,48 @@
     endfunction
   endclass
 
+  // Run control as the commands see it. test_mode is the core's copy of the TAP bit,
+  // which a core reset leaves alone, since its synchronizer is cleared by the TAP's reset.
+  typedef enum int {START_TAKEN, START_REFUSED, START_IGNORED} start_outcome_t;
+
+  // In test mode clk_axi is clk_core, and a CONTROL write reaches the core only if
+  // axi_phase is high in the first core cycle in which BVALID is high, as FILL_ADDR does
+  function automatic bit control_acts(bit test_clock, bit response_phase);
+    return !test_clock || response_phase;
+  endfunction
+
+  class fmt_run_control;
+    bit test_mode;
+
+    function new();
+      test_mode = 1'b0;
+    endfunction
+
+    function fmt_run_control copy();
+      fmt_run_control other;
+      other = new();
+      other.test_mode = test_mode;
+      return other;
+    endfunction
+
+    function start_outcome_t start(bit stopped);
+      if (!stopped) return START_IGNORED;
+      if (test_mode) return START_REFUSED;
+      return START_TAKEN;
+    endfunction
+
+    // Returns 1 when test mode is first seen, where a run under way stops as for STOP
+    function bit enter_test_mode();
+      bit first;
+      first = !test_mode;
+      test_mode = 1'b1;
+      return first;
+    endfunction
+
+    // The core stays stopped until the next START
+    function void leave_test_mode();
+      test_mode = 1'b0;
+    endfunction
+  endclass
+
 endpackage
