Release 1.3 reference model: a CONTROL write in test mode reaches the core as in
functional mode, so the rule that it acts only when axi_phase is high in its first
response cycle is removed. Applied with patch -p1 after eco/rtl-1.3.patch.

--- a/model/fmt_model.sv
+++ b/model/fmt_model.sv
@@ -620,12 +620,6 @@
   // which a core reset leaves alone, since its synchronizer is cleared by the TAP's reset.
   typedef enum int {START_TAKEN, START_REFUSED, START_IGNORED} start_outcome_t;
 
-  // In test mode clk_axi is clk_core, and a CONTROL write reaches the core only if
-  // axi_phase is high in the first core cycle in which BVALID is high, as FILL_ADDR does
-  function automatic bit control_acts(bit test_clock, bit response_phase);
-    return !test_clock || response_phase;
-  endfunction
-
   class fmt_run_control;
     bit test_mode;
 
