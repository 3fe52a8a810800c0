Release 1.1 testbench: the model's run control decides every START, test mode is an event with
its own delay guesses, and two runs cover START and run states in test mode and its resets.

--- a/tb/fmt_bench_pkg.sv
+++ b/tb/fmt_bench_pkg.sv
@@ -16,7 +16,7 @@
   logic [63:0] set_image[CHANNELS][256];
   bit          set_known[CHANNELS][256];
 
-  typedef enum int {ACTION_START, ACTION_STOP, ACTION_AXI_STOP} action_kind_t;
+  typedef enum int {ACTION_START, ACTION_STOP, ACTION_AXI_STOP, ACTION_TEST_MODE, ACTION_TEST_CLEAR} action_kind_t;
 
   typedef struct {
     action_kind_t kind;
@@ -34,10 +34,12 @@
   class fmt_candidate;
     fmt_model model;
     fmt_sequencer sequencer;
+    fmt_run_control control;
     action_t actions[$];
     int start_delay;
     int stop_delay;
     int axi_stop_delay;
+    int test_delay;
     longint first_issue;
     longint last_issue;
     int issued;
@@ -47,9 +49,11 @@
     function new();
       model = new();
       sequencer = new();
+      control = new();
       start_delay = UNKNOWN;
       stop_delay = UNKNOWN;
       axi_stop_delay = UNKNOWN;
+      test_delay = UNKNOWN;
       first_issue = -1;
       last_issue = -1;
       issued = 0;
@@ -62,10 +66,12 @@
       other = new();
       other.model = model.copy();
       other.sequencer = sequencer.copy();
+      other.control = control.copy();
       other.actions = actions;
       other.start_delay = start_delay;
       other.stop_delay = stop_delay;
       other.axi_stop_delay = axi_stop_delay;
+      other.test_delay = test_delay;
       other.first_issue = first_issue;
       other.last_issue = last_issue;
       other.issued = issued;
@@ -74,8 +80,8 @@
     endfunction
 
     function string label();
-      return $sformatf("start delay %0d, stop delay %0d, axi stop delay %0d",
-                       start_delay, stop_delay, axi_stop_delay);
+      return $sformatf("start delay %0d, stop delay %0d, axi stop delay %0d, test mode delay %0d",
+                       start_delay, stop_delay, axi_stop_delay, test_delay);
     endfunction
 
     function void add(action_t action);
@@ -94,7 +100,7 @@
         if (actions[a].cycle == cycle) begin
           case (actions[a].kind)
             ACTION_START: begin
-              if (!sequencer.running && !model.draining(cycle)) begin
+              if (control.start(!sequencer.running && !model.draining(cycle)) == START_TAKEN) begin
                 sequencer.start(actions[a].period, actions[a].loop_start, actions[a].loop_end,
                                 actions[a].loop_count);
                 model.start(actions[a].enables);
@@ -105,6 +111,25 @@
                 start_delay = actions[a].prior;
               end
             end
+            ACTION_TEST_MODE: begin
+              if (!control.enter_test_mode()) begin
+                test_delay = actions[a].prior;
+              end else if (sequencer.running) begin
+                sequencer.stop();
+                model.finish();
+              end else begin
+                // Before the first vector every guess at either delay leaves the same
+                // state, so the guesses are dropped and the candidates merge
+                foreach (actions[b]) begin
+                  if (actions[b].kind == ACTION_START && actions[b].cycle > cycle) start_delay = actions[b].prior;
+                end
+                void'(cancel_start(cycle));
+                test_delay = actions[a].prior;
+              end
+            end
+            ACTION_TEST_CLEAR: begin
+              control.leave_test_mode();
+            end
             ACTION_STOP: begin
               if (sequencer.running) begin
                 sequencer.stop();
@@ -148,7 +173,8 @@
     endfunction
 
     // A stop that comes after a START but before its first vector ends the run with no
-    // vector. The START still clears the sticky bits.
+    // vector. The START still clears the sticky bits. Test mode that comes there ends it
+    // the same way.
     function bit cancel_start(longint cycle);
       for (int a = 0; a < actions.size(); a++) begin
         if (actions[a].kind == ACTION_START && actions[a].cycle > cycle) begin
--- a/tb/fmt_tb.sv
+++ b/tb/fmt_tb.sv
@@ -53,6 +53,7 @@
   localparam int START_DELAY_MAX = 24;
   localparam int STOP_DELAY_MAX = 16;
   localparam int AXI_STOP_DELAY_MAX = 16;
+  localparam int TEST_MODE_DELAY_MAX = 8;
   localparam int RESET_GRACE = 6;
 
   // Core cycles from the clk_axi edge that takes START to the first slice of the first
@@ -185,10 +186,15 @@
   bit axi_test_clock;
   logic response_phase;
 
-  // Clocks
+  // Clocks. clk_core can be held low, so that test mode is set between two known edges.
+  bit clock_held = 1'b0;
+
   initial begin
     clk_core = 1'b0;
-    forever #(period_ns / 2.0) clk_core = !clk_core;
+    forever begin
+      #(period_ns / 2.0) clk_core = !clk_core;
+      wait (clk_core || !clock_held);
+    end
   end
 
   initial begin
@@ -324,6 +330,7 @@
         fresh.start_delay = candidates[0].start_delay;
         fresh.stop_delay = candidates[0].stop_delay;
         fresh.axi_stop_delay = candidates[0].axi_stop_delay;
+        fresh.control = candidates[0].control.copy();
       end
       candidates.delete();
       candidates.push_back(fresh);
@@ -433,6 +440,14 @@
             known = candidates[i].stop_delay;
             limit = STOP_DELAY_MAX;
           end
+          ACTION_TEST_MODE: begin
+            known = UNKNOWN;
+            limit = TEST_MODE_DELAY_MAX;
+          end
+          ACTION_TEST_CLEAR: begin
+            known = UNKNOWN;
+            limit = 0;
+          end
           default: begin
             known = candidates[i].axi_stop_delay;
             limit = AXI_STOP_DELAY_MAX;
@@ -449,6 +464,8 @@
           case (event_item.kind)
             ACTION_START: child.start_delay = d;
             ACTION_STOP: child.stop_delay = d;
+            ACTION_TEST_MODE: child.test_delay = d;
+            ACTION_TEST_CLEAR: ;
             default: child.axi_stop_delay = d;
           endcase
           child.add(action);
@@ -2500,6 +2517,307 @@
     check_register_image();
   endtask
 
+  // Test mode on through the TAP, with clk_core already at the test clock. With settle
+  // set we wait until the model has taken test mode as well, so that it can be asked
+  // what a START does.
+  task automatic enter_test_mode(input bit settle = 1'b1);
+    @(negedge clk_core);
+    period_ns = TEST_PERIOD_NS;
+    wait_cycles(2);
+    write_test_control(2'b01);
+    push_event(ACTION_TEST_MODE, cycle - 3);
+    @(negedge clk_core);
+    axi_test_clock = 1'b1;
+    if (settle) wait_cycles(LATENCY + TEST_MODE_DELAY_MAX);
+  endtask
+
+  task automatic leave_test_mode(input real functional_period);
+    write_test_control(2'b00);
+    push_event(ACTION_TEST_CLEAR, cycle + 2);
+    @(negedge clk_core);
+    axi_test_clock = 1'b0;
+    period_ns = functional_period;
+    wait_cycles(4);
+  endtask
+
+  // START written in test mode; the model says whether it reaches the core and what it
+  // does there
+  task automatic start_in_test_mode(input bit stopped);
+    write_register(REG_CONTROL, 32'h1);
+    $display("cycle %0d: START in test mode, axi_phase %b with the response", cycle, response_phase);
+    if (!control_acts(1'b1, response_phase)) return;
+    if (candidates[0].control.start(stopped) == START_REFUSED) expected_error |= ERROR_START_REFUSED;
+    push_event(ACTION_START, write_handshake_cycle);
+  endtask
+
+  // START with BREADY high from the outset, then test mode set with clk_core held low,
+  // offset cycles after the response cycle in which axi_phase is high. The divider and
+  // the start pulse keep their timing across the hold, so the START acts as in
+  // functional mode, and the core first sees test mode at the third edge after the
+  // release. The TAP must already hold TEST_CTRL as its instruction.
+  task automatic start_then_test_mode(input int offset);
+    bit phase;
+    longint handshake;
+    logic [31:0] unused;
+    phase = 1'b0;
+    while (!phase) begin
+      @(negedge clk_core);
+      phase = axi_phase && axi_rst_n;
+    end
+    @(negedge clk_core);
+    write_waiting = 1'b1;
+    s_axi_awaddr = REG_CONTROL;
+    s_axi_wdata = 32'h1;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    handshake = -1;
+    do begin
+      @(negedge clk_core);
+      if (handshake < 0 && s_axi_awready && s_axi_wready && axi_phase) handshake = cycle + 1;
+    end while (s_axi_bvalid !== 1'b1);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    if (axi_phase) fail("BVALID rose in a core cycle with axi_phase high");
+    if (s_axi_bresp !== OKAY) fail($sformatf("START answered with response %0d", s_axi_bresp));
+    write_handshake_cycle = handshake;
+    foreach (candidates[i]) candidates[i].start_delay = UNKNOWN;
+    push_event(ACTION_START, handshake);
+
+    // the clock stops at the next falling edge
+    wait_cycles(offset);
+    clock_held = 1'b1;
+    @(negedge clk_core);
+    tap_scan(1'b0, 2, 32'h1, unused);
+    push_event(ACTION_TEST_MODE, cycle);
+    axi_test_clock = 1'b1;
+    period_ns = TEST_PERIOD_NS;
+    clock_held = 1'b0;
+
+    while (s_axi_bvalid === 1'b1) @(negedge clk_core);
+    s_axi_bready = 1'b0;
+    write_waiting = 1'b0;
+  endtask
+
+  // Guesses at the test mode delay no longer tell apart once the run has stopped
+  task automatic forget_test_delay();
+    foreach (candidates[i]) candidates[i].test_delay = UNKNOWN;
+  endtask
+
+  // Two vectors that set sticky bits on every channel, at loop-buffer addresses 100 and 101
+  task automatic load_sticky_loop();
+    logic [95:0] vectors[$];
+    for (int c = 0; c < CHANNELS; c++) load_set(c, 10, timing_set(0, 4, 0, 0, 5, 5, 0, 0, 0, 0, 2, 9, FORMAT_NRZ));
+    for (int v = 0; v < 2; v++) vectors.push_back({CHANNELS{field(10, 1, 1, 0, 0)}});
+    fill_vectors(100, vectors);
+  endtask
+
+  // START in test mode while stopped, and test mode met by a run in each of its states
+  task automatic test_test_mode();
+    logic [31:0] sticky;
+    logic [31:0] status;
+    logic [95:0] vectors[$];
+    bit alignment_seen[2];
+    bit landed;
+    real functional_period;
+    int normal_delay;
+    int outcome[$];
+
+    functional_period = period_ns;
+    load_sticky_loop();
+    run_pattern(16, 100, 101, 1, 8'hFF);
+    read_register(REG_STICKY, sticky);
+    if ((sticky & 32'h0F0F_0F0F) == 0 || (sticky & 32'hF0F0_F0F0) == 0) begin
+      fail($sformatf("STICKY %08h: the run set no bit in one of the halves", sticky));
+    end
+
+    // new run settings, then STARTs in test mode on both alignments of axi_phase: refused
+    // with the ERROR bit, or no effect. A START that loaded the settings or cleared STICKY
+    // shows in STICKY, which is masked by the channels of the run.
+    program_run(24, 3, 9, 2, 8'h0F);
+    enter_test_mode();
+    alignment_seen = '{1'b0, 1'b0};
+    for (int attempt = 0; attempt < 12 && !(alignment_seen[0] && alignment_seen[1]); attempt++) begin
+      start_in_test_mode(1'b1);
+      alignment_seen[response_phase] = 1'b1;
+      expect_error_bits();
+      expect_register(REG_STATUS, 32'h0);
+      expect_register(REG_STICKY, sticky);
+      clear_errors();
+    end
+    if (!alignment_seen[0] || !alignment_seen[1]) fail("START in test mode did not meet both alignments of axi_phase");
+    wait_cycles(40);
+    expect_register(REG_STICKY, sticky);
+
+    // test mode cleared: the core stays stopped
+    leave_test_mode(functional_period);
+    wait_cycles(60);
+    expect_register(REG_STATUS, 32'h0);
+    expect_register(REG_STICKY, sticky);
+
+    // test mode met in RUN: stop and drain, and a START in that drain is ignored
+    program_run(16, 100, 101, 0, 8'hFF);
+    start_run();
+    wait_cycles(120);
+    expect_register(REG_STATUS, STATUS_RUNNING);
+    enter_test_mode(1'b0);
+    landed = 1'b0;
+    for (int attempt = 0; attempt < 3 && !landed; attempt++) begin
+      start_in_test_mode(1'b0);
+      landed = response_phase;
+    end
+    if (!landed) fail("no START in the drain met axi_phase high");
+    expect_register(REG_STATUS, STATUS_DRAINING);
+    expect_error_bits();
+    wait_stopped();
+    check_start_latency();
+    check_sticky();
+    forget_test_delay();
+    check_set(3, 10);
+    expect_error_bits();
+    leave_test_mode(functional_period);
+
+    // test mode met in DRAIN: the drain runs to its end
+    start_run();
+    wait_cycles(100);
+    @(negedge clk_core);
+    period_ns = TEST_PERIOD_NS;
+    tap_instruction(IR_TEST_CTRL);
+    stop_run();
+    begin
+      logic [31:0] unused;
+      tap_scan(1'b0, 2, 32'h1, unused);
+    end
+    push_event(ACTION_TEST_MODE, cycle - 3);
+    @(negedge clk_core);
+    axi_test_clock = 1'b1;
+    expect_register(REG_STATUS, STATUS_DRAINING);
+    wait_stopped();
+    check_sticky();
+    forget_test_delay();
+    check_set(5, 10);
+    expect_error_bits();
+    leave_test_mode(functional_period);
+
+    // Test mode set a growing number of cycles after a START that met a stream vector.
+    // The core sees it first in WAIT_ACCESS, which stops with no drain, then in WAKE or
+    // PREP, which drain with no vector, then in RUN, which drains after some vectors.
+    normal_delay = resolved_start_delay;
+    for (int offset = 0; offset < 12; offset++) begin
+      int words_before;
+      int kind;
+      longint started;
+      logic [95:0] stream[$];
+
+      if (model_sticky() == 0) run_pattern(16, 100, 101, 1, 8'hFF);
+      program_run(16, 100, 101, 0, 8'hFF);
+      write_register(REG_FILL_ADDR, 32'd150);
+      for (int v = 0; v < 16; v++) stream.push_back(random_vector(4, '0));
+      tap_instruction(IR_TEST_CTRL);
+      words_before = stream_completions;
+      fork
+        stream_vectors(stream);
+        begin
+          wait (stream_completions >= words_before + 2);
+          start_then_test_mode(offset);
+          started = write_handshake_cycle;
+          wait_cycles(4);
+          read_register(REG_STATUS, status);
+          status &= STATUS_RUNNING | STATUS_DRAINING;
+        end
+      join
+      wait_stopped();
+      check_sticky();
+      if (status == 32'h0) kind = 0;
+      else if (status == STATUS_DRAINING && candidates[0].last_issue < started) kind = 1;
+      else if (status == STATUS_DRAINING) kind = 2;
+      else begin
+        kind = 3;
+        fail($sformatf("STATUS %08h just after test mode", status));
+      end
+      $display("cycle %0d: test mode %0d cycles after the START response: %s", cycle, offset,
+               kind == 0 ? "stopped, no drain" : kind == 1 ? "drained, no vector" : "drained after vectors");
+      if (outcome.size() != 0 && kind < outcome[$]) fail("test mode later after START gave an earlier outcome");
+      outcome.push_back(kind);
+      foreach (candidates[i]) candidates[i].start_delay = normal_delay;
+      forget_test_delay();
+      expect_error_bits();
+      leave_test_mode(functional_period);
+    end
+    for (int kind = 0; kind < 3; kind++) begin
+      bit found;
+      found = 1'b0;
+      foreach (outcome[i]) if (outcome[i] == kind) found = 1'b1;
+      if (!found) fail($sformatf("no offset gave outcome %0d of test mode after START", kind));
+    end
+    run_pattern(16, 100, 101, 2, 8'hFF);
+    check_register_image();
+  endtask
+
+  // A core reset in test mode, and the reset that ends scan
+  task automatic test_test_mode_reset();
+    logic [31:0] sticky;
+    bit released;
+    real functional_period;
+
+    functional_period = period_ns;
+    load_sticky_loop();
+    run_pattern(16, 100, 101, 1, 8'hFF);
+    read_register(REG_STICKY, sticky);
+    if (sticky == 0) fail("the run before test mode set no sticky bit");
+    program_run(16, 100, 101, 1, 8'h0F);
+    enter_test_mode();
+
+    // a START written during a core reset in test mode, which reaches the core in the
+    // first cycle after the release: refused
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    wait_cycles(4);
+    expect_register(REG_STICKY, sticky);
+    released = 1'b0;
+    for (int attempt = 0; attempt < 8 && !released; attempt++) begin
+      fork
+        write_register(REG_CONTROL, 32'h1);
+        begin
+          while (s_axi_bvalid !== 1'b1) @(negedge clk_core);
+          if (axi_phase) begin
+            @(negedge clk_core);
+            rst_core_n = 1'b1;
+            released = 1'b1;
+          end
+        end
+      join
+    end
+    if (!released) fail("no START during the core reset met axi_phase high");
+    if (candidates[0].control.start(1'b1) == START_REFUSED) expected_error |= ERROR_START_REFUSED;
+    push_event(ACTION_START, write_handshake_cycle);
+    wait_cycles(40);
+    expect_error_bits();
+    expect_register(REG_STATUS, 32'h0);
+    clear_errors();
+
+    // end of scan: both resets pulsed while test mode is set, run settings written, test
+    // mode cleared, and START as the first access after: a run that passes
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    axi_rst_n = 1'b0;
+    wait_cycles(3);
+    rst_core_n = 1'b1;
+    axi_rst_n = 1'b1;
+    reset_register_image();
+    wait_cycles(4);
+    expect_register(REG_STICKY, 32'h0);
+    program_run(17, 100, 101, 3, 8'hFF);
+    leave_test_mode(functional_period);
+    start_run();
+    wait_stopped();
+    check_start_latency();
+    check_sticky();
+    expect_error_bits();
+    check_register_image();
+  endtask
+
   // Main
   initial begin
     errors = 0;
@@ -2654,9 +2972,25 @@
 
   initial begin
     wait (bench_started);
+    if (test_name == "test_mode") begin
+      test_test_mode();
+      end_of_test();
+    end
+  end
+
+  initial begin
+    wait (bench_started);
+    if (test_name == "test_mode_reset") begin
+      test_test_mode_reset();
+      end_of_test();
+    end
+  end
+
+  initial begin
+    wait (bench_started);
     case (test_name)
       "workload", "two_partitions", "idle", "control", "edges", "random", "reset_core", "reset_axi",
-      "reset_tap", "bist": ;
+      "reset_tap", "bist", "test_mode", "test_mode_reset": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_bench();
