Release 1.2 testbench: the model keeps STICKY through a core reset. The run reset_core goes
on with the STICKY cases (core resets at four cycle offsets in functional mode and on both
axi_phase alignments in test mode, STARTs refused in test mode and during BIST, then an
accepted START), reset_axi with an AXI reset during the freeze, and test_mode_reset reads
STICKY after its refused START. reset_core also writes a timing set whose handshake is the
first clk_axi edge after the core reset pin rises. The sign-off command allows twelve
runs, so the cases join the reset runs rather than runs of their own.

--- a/tb/fmt_bench_pkg.sv
+++ b/tb/fmt_bench_pkg.sv
@@ -179,7 +179,7 @@
       for (int a = 0; a < actions.size(); a++) begin
         if (actions[a].kind == ACTION_START && actions[a].cycle > cycle) begin
           actions.delete(a);
-          for (int c = 0; c < CHANNELS; c++) model.channel[c].clear_sticky();
+          model.clear_sticky();
           return 1'b1;
         end
       end
--- a/tb/fmt_tb.sv
+++ b/tb/fmt_tb.sv
@@ -322,7 +322,8 @@
     seen = observed();
     window = cycle - LATENCY;
 
-    // Core reset empties the pipeline, so a fresh model stands from here
+    // Core reset empties the pipeline, so a fresh model stands from here, with STICKY
+    // kept. A reset in mid-run keeps the bits of the first guess.
     if (!rst_core_n) begin
       fmt_candidate fresh;
       fresh = new();
@@ -331,12 +332,17 @@
         fresh.stop_delay = candidates[0].stop_delay;
         fresh.axi_stop_delay = candidates[0].axi_stop_delay;
         fresh.control = candidates[0].control.copy();
+        fresh.model = candidates[0].model.copy();
+        fresh.model.core_reset();
       end
       candidates.delete();
       candidates.push_back(fresh);
       events.delete();
       if (compare_from < cycle + RESET_GRACE) compare_from = cycle + RESET_GRACE;
     end
+    if (!axi_rst_n) begin
+      foreach (candidates[i]) candidates[i].model.axi_reset();
+    end
 
     branch_events();
 
@@ -1031,6 +1037,12 @@
     return candidates[0].model.sticky();
   endfunction
 
+  // STICKY against the model, which must still show the bits that the last run left
+  task automatic check_kept_sticky(input logic [31:0] kept);
+    if (model_sticky() !== kept) fail($sformatf("model STICKY %08h, the last run left %08h", model_sticky(), kept));
+    check_sticky();
+  endtask
+
   // First-slice latency from the START, resolved once the outputs have chosen a guess
   task automatic check_start_latency();
     int delay;
@@ -1951,6 +1963,7 @@
   // Core reset alone, in mid-traffic
   task automatic test_reset_core();
     logic [31:0] value;
+    logic [63:0] set;
     logic [95:0] vectors[$];
     logic [1:0] response;
     bit aborted;
@@ -2045,6 +2058,31 @@
     check_set(1, 7);
     check_set(3, 5);
     expect_error_bits();
+
+    // A timing-set write whose handshake is the first clk_axi edge after the reset pin
+    // rises. The reset is still in its synchronizer when the bridge sees the command, and
+    // the write must be carried out all the same.
+    set = timing_set(1, 9, 3, 7, 4, 12, 1, 2, 3, 4, 5, 6, FORMAT_RZ);
+    write_register(REG_TSM_WDATA_LO, set[31:0]);
+    write_register(REG_TSM_WDATA_HI, set[63:32]);
+    write_register(REG_TSM_ADDR, 32'h0000_0209);
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    wait_cycles(6);
+    axi_steady = 1'b1;
+    fork
+      write_register(REG_TSM_COMMAND, 32'h1);
+      begin
+        do @(negedge clk_core);
+        while (!(axi_phase && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
+        rst_core_n = 1'b1;
+      end
+    join
+    axi_steady = 1'b0;
+    set_image[2][9] = set;
+    set_known[2][9] = 1'b1;
+    check_set(2, 9);
+    expect_error_bits();
     run_pattern(16, 0, 99, 1, 8'hFF);
     check_register_image();
   endtask
@@ -2795,6 +2833,7 @@
     wait_cycles(40);
     expect_error_bits();
     expect_register(REG_STATUS, 32'h0);
+    check_kept_sticky(sticky);
     clear_errors();
 
     // end of scan: both resets pulsed while test mode is set, run settings written, test
@@ -2818,6 +2857,129 @@
     check_register_image();
   endtask
 
+  // Core reset asserted at a falling edge, offset cycles after a core cycle with axi_phase
+  // high, and released after eight cycles
+  task automatic pulse_core_reset(input int offset);
+    bit phase;
+    phase = 1'b0;
+    while (!phase) begin
+      @(negedge clk_core);
+      phase = axi_phase;
+    end
+    wait_cycles(offset);
+    $display("cycle %0d: core reset, axi_phase %b", cycle, axi_phase);
+    rst_core_n = 1'b0;
+    wait_cycles(8);
+    rst_core_n = 1'b1;
+    wait_cycles(8);
+  endtask
+
+  // STICKY through core resets on both alignments of axi_phase and through refused STARTs,
+  // up to the next accepted START
+  task automatic test_sticky_reset();
+    logic [31:0] sticky;
+    logic [95:0] vectors[$];
+    real functional_period;
+    bit landed;
+
+    functional_period = period_ns;
+    load_sticky_loop();
+
+    // a run with sticky bits before each reset, so that every reset meets STICKY unfrozen
+    for (int offset = 0; offset < 4; offset++) begin
+      run_pattern(16, 100, 101, 1, 8'hFF);
+      sticky = model_sticky();
+      if (sticky == 0) fail("the run before the core reset set no sticky bit");
+      pulse_core_reset(offset);
+      check_kept_sticky(sticky);
+    end
+
+    // in test mode the reset pin acts directly
+    for (int offset = 1; offset >= 0; offset--) begin
+      run_pattern(16, 100, 101, 1, 8'hF0 >> (4 * offset));
+      sticky = model_sticky();
+      enter_test_mode();
+      pulse_core_reset(offset);
+      check_kept_sticky(sticky);
+      leave_test_mode(functional_period);
+    end
+
+    // START refused in test mode
+    enter_test_mode();
+    landed = 1'b0;
+    for (int attempt = 0; attempt < 4 && !landed; attempt++) begin
+      start_in_test_mode(1'b1);
+      landed = response_phase;
+    end
+    if (!landed) fail("no START in test mode met axi_phase high");
+    expect_error_bits();
+    check_kept_sticky(sticky);
+    clear_errors();
+    leave_test_mode(functional_period);
+    check_kept_sticky(sticky);
+
+    // START refused during BIST after another run and core reset. BIST is aborted after it.
+    run_pattern(16, 100, 101, 1, 8'hC3);
+    sticky = model_sticky();
+    pulse_core_reset(1);
+    check_kept_sticky(sticky);
+    write_test_control(2'b10);
+    tap_idle(4);
+    forget_memories();
+    expect_register(REG_STATUS, STATUS_BIST_RUNNING);
+    start_run(1'b0);
+    expected_error |= ERROR_START_REFUSED;
+    expect_error_bits();
+    check_kept_sticky(sticky);
+    write_test_control(2'b00);
+    wait_bist_end(400);
+    clear_errors();
+    check_kept_sticky(sticky);
+
+    // An accepted START: its first vector sets no bit and the second comes 64 cycles
+    // later, so STICKY reads 0 in between
+    load_sticky_loop();
+    for (int c = 0; c < CHANNELS; c++) load_set(c, 11, timing_set(0, 8, 2, 4, 3, 9, 0, 0, 0, 0, 0, 0, FORMAT_NRZ));
+    vectors.push_back({CHANNELS{field(11, 1, 1, 0, 0)}});
+    vectors.push_back({CHANNELS{field(10, 1, 1, 0, 0)}});
+    fill_vectors(102, vectors);
+    program_run(1024, 102, 103, 1, 8'h5A);
+    start_run();
+    wait_cycles(FIRST_SLICE_FROM_START + 8);
+    if (model_sticky() != 0) fail($sformatf("model STICKY %08h after the first vector of the run", model_sticky()));
+    check_sticky();
+    wait_stopped();
+    check_start_latency();
+    check_sticky();
+    if (model_sticky() == 0 || model_sticky() == sticky) begin
+      fail($sformatf("model STICKY %08h after the run, %08h before it", model_sticky(), sticky));
+    end
+    check_register_image();
+  endtask
+
+  // An AXI reset ends the freeze that a core reset began
+  task automatic test_sticky_axi_reset();
+    logic [31:0] sticky;
+
+    load_sticky_loop();
+    run_pattern(16, 100, 101, 1, 8'hFF);
+    sticky = model_sticky();
+    pulse_core_reset(0);
+    check_kept_sticky(sticky);
+
+    @(negedge clk_core);
+    axi_rst_n = 1'b0;
+    wait_cycles(6);
+    axi_rst_n = 1'b1;
+    reset_register_image();
+    check_sticky();
+    if (model_sticky() != 0) fail($sformatf("model STICKY %08h after the AXI reset", model_sticky()));
+
+    // STICKY follows the channels again
+    run_pattern(16, 100, 101, 1, 8'h3C);
+    check_register_image();
+  endtask
+
   // Main
   initial begin
     errors = 0;
@@ -2942,6 +3104,7 @@
     wait (bench_started);
     if (test_name == "reset_core") begin
       test_reset_core();
+      test_sticky_reset();
       end_of_test();
     end
   end
@@ -2950,6 +3113,7 @@
     wait (bench_started);
     if (test_name == "reset_axi") begin
       test_reset_axi();
+      test_sticky_axi_reset();
       end_of_test();
     end
   end
