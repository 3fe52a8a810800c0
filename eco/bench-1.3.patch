Release 1.3 testbench (the 2.2 Gb/s grade): clk_axi rises only at the core edges that end
a cycle with axi_phase high, in test mode as in functional mode, so the AXI4-Lite master
follows axi_phase in every mode. The master that drove and sampled on every clk_core edge
in test mode is removed, and with it the checks of the old test-mode rule: FILL_ADDR and
CONTROL writes in test mode act as in functional mode, a START refused in test mode is
written once instead of until it meets both axi_phase alignments, and the START written
during a core reset in test mode has the pin released two core cycles after BVALID rises.
The new run axi_test_mode writes and reads registers back to back at the functional clock
while TEST_CTRL sets and clears test mode and trst_n clears it, with a protocol check at
the ports on every clk_axi edge, axi_phase checked in every core cycle, a START refused in
test mode and an AXI reset in test mode. Applied with patch -p1 after eco/rtl-1.3.patch and
eco/model-1.3.patch.

--- a/tb/fmt_tb.sv
+++ b/tb/fmt_tb.sv
@@ -183,8 +183,7 @@
   bit read_waiting;
   bit axi_steady;
   longint write_handshake_cycle;
-  bit axi_test_clock;
-  logic response_phase;
+  bit test_mode_set;
 
   // Clocks. clk_core can be held low, so that test mode is set between two known edges.
   bit clock_held = 1'b0;
@@ -376,7 +375,7 @@
 
     // AXI outputs from the clear of the AXI registers to the release, which in test mode
     // follow the pin, and responses nobody asked for
-    if (checking && (axi_test_clock ? axi_high_edges == 0 : axi_reset_clear())) begin
+    if (checking && (test_mode_set ? axi_high_edges == 0 : axi_reset_clear())) begin
       if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
         fail($sformatf("AXI ready or valid high %0d clk_core edges after axi_rst_n fell: awready %b wready %b arready %b bvalid %b rvalid %b",
                        axi_fall_edges, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
@@ -392,7 +391,7 @@
 
     // axi_phase in test mode: low from the first edge of an AXI reset, high again at the
     // second edge after the release and then in every second core cycle
-    if (checking && axi_test_clock) begin
+    if (checking && test_mode_set) begin
       if (axi_high_edges < 2 && axi_phase !== 1'b0) begin
         fail($sformatf("axi_phase high in test mode %0d clk_core edges after axi_rst_n rose", axi_high_edges));
       end
@@ -501,9 +500,10 @@
              item.period, item.loop_start, item.loop_end, item.loop_count, item.enables);
   endfunction
 
-  // AXI4-Lite master: inputs change only in the core cycle after a clk_axi edge. One
-  // process per channel does the handshakes, and the tasks below hand it a request, so
-  // that the simulator does not copy the handshake loop into every caller.
+  // AXI4-Lite master: inputs change only in the core cycle after a clk_axi edge, which
+  // axi_phase marks in functional and test mode alike. One process per channel does the
+  // handshakes, and the tasks below hand it a request, so that the simulator does not
+  // copy the handshake loop into every caller.
   logic [7:0]  write_slot_address;
   logic [31:0] write_slot_data;
   logic [3:0]  write_slot_strobe;
@@ -528,10 +528,6 @@
 
   task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit aborted);
-    if (axi_test_clock) begin
-      test_clock_write(address, data, strobe, response, aborted);
-      return;
-    end
     write_slot_address = address;
     write_slot_data = data;
     write_slot_strobe = strobe;
@@ -543,10 +539,6 @@
 
   task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit aborted);
-    if (axi_test_clock) begin
-      test_clock_read(address, data, response, aborted);
-      return;
-    end
     read_slot_address = address;
     read_requests++;
     wait (read_completions == read_requests);
@@ -728,139 +720,6 @@
     end
   end
 
-  // AXI4-Lite master in test mode, where clk_axi is clk_core itself: inputs change after
-  // every clk_core edge and every edge is a handshake. These run in the caller, since
-  // only the test mode case uses them.
-  task automatic test_clock_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                                  output logic [1:0] response, output bit aborted);
-    int address_wait;
-    int data_wait;
-    int response_wait;
-    bit address_done;
-    bit data_done;
-    bit response_seen;
-    longint limit;
-
-    address_wait = int'($urandom % 3);
-    data_wait = int'($urandom % 3);
-    response_wait = int'($urandom % 3);
-    response = 2'b11;
-    aborted = 1'b0;
-    address_done = 1'b0;
-    data_done = 1'b0;
-    response_seen = 1'b0;
-    limit = cycle + AXI_TIMEOUT;
-    @(negedge clk_core);
-    write_waiting = 1'b1;
-    s_axi_awaddr = address;
-    s_axi_wdata = data;
-    s_axi_wstrb = strobe;
-    s_axi_awvalid = address_wait == 0;
-    s_axi_wvalid = data_wait == 0;
-    forever begin
-      bit address_taken;
-      bit data_taken;
-      bit response_taken;
-      address_taken = s_axi_awvalid && s_axi_awready;
-      data_taken = s_axi_wvalid && s_axi_wready;
-      response_taken = s_axi_bready && s_axi_bvalid;
-      if (s_axi_bvalid === 1'b1 && !response_seen) begin
-        response_seen = 1'b1;
-        response_phase = axi_phase;
-      end
-      if (response_taken) response = s_axi_bresp;
-      @(negedge clk_core);
-      if (!axi_rst_n) begin
-        aborted = 1'b1;
-        break;
-      end
-      if (address_taken) begin
-        s_axi_awvalid = 1'b0;
-        address_done = 1'b1;
-      end
-      if (data_taken) begin
-        s_axi_wvalid = 1'b0;
-        data_done = 1'b1;
-      end
-      if (address_taken || data_taken) write_handshake_cycle = cycle;
-      if (!address_done && !s_axi_awvalid) begin
-        address_wait--;
-        s_axi_awvalid = address_wait == 0;
-      end
-      if (!data_done && !s_axi_wvalid) begin
-        data_wait--;
-        s_axi_wvalid = data_wait == 0;
-      end
-      if (response_taken) begin
-        s_axi_bready = 1'b0;
-        break;
-      end
-      if (address_done && data_done && !s_axi_bready) begin
-        if (response_wait <= 0) s_axi_bready = 1'b1;
-        else response_wait--;
-      end
-      if (cycle > limit) begin
-        fail($sformatf("AXI write to %02h in test mode got no response", address));
-        aborted = 1'b1;
-        break;
-      end
-    end
-    if (aborted) axi_idle_outputs();
-    write_waiting = 1'b0;
-  endtask
-
-  task automatic test_clock_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
-                                 output bit aborted);
-    int response_wait;
-    bit address_done;
-    longint limit;
-
-    response_wait = int'($urandom % 3);
-    response = 2'b11;
-    data = 'x;
-    aborted = 1'b0;
-    address_done = 1'b0;
-    limit = cycle + AXI_TIMEOUT;
-    @(negedge clk_core);
-    read_waiting = 1'b1;
-    s_axi_araddr = address;
-    s_axi_arvalid = 1'b1;
-    forever begin
-      bit address_taken;
-      bit response_taken;
-      address_taken = s_axi_arvalid && s_axi_arready;
-      response_taken = s_axi_rready && s_axi_rvalid;
-      if (response_taken) begin
-        response = s_axi_rresp;
-        data = s_axi_rdata;
-      end
-      @(negedge clk_core);
-      if (!axi_rst_n) begin
-        aborted = 1'b1;
-        break;
-      end
-      if (address_taken) begin
-        s_axi_arvalid = 1'b0;
-        address_done = 1'b1;
-      end
-      if (response_taken) begin
-        s_axi_rready = 1'b0;
-        break;
-      end
-      if (address_done && !s_axi_rready) begin
-        if (response_wait <= 0) s_axi_rready = 1'b1;
-        else response_wait--;
-      end
-      if (cycle > limit) begin
-        fail($sformatf("AXI read of %02h in test mode got no response", address));
-        aborted = 1'b1;
-        break;
-      end
-    end
-    if (aborted) axi_idle_outputs();
-    read_waiting = 1'b0;
-  endtask
-
   // Register access with the bench's image of every register
   function automatic logic [31:0] field_mask(logic [7:0] address);
     case (address)
@@ -2219,7 +2078,7 @@
 
     write_test_control(2'b01);
     @(negedge clk_core);
-    axi_test_clock = 1'b1;
+    test_mode_set = 1'b1;
     functional_period = period_ns;
     period_ns = TEST_PERIOD_NS;
     wait_cycles(4);
@@ -2246,20 +2105,16 @@
     expect_error_bits();
     check_set(3, 9);
 
-    // a command acts only if axi_phase is high in the first cycle of its response
+    // FILL_ADDR writes act as in functional mode
     for (int k = 0; k < 4; k++) begin
-      int previous_address;
-      previous_address = fill_address;
       write_register(REG_FILL_ADDR, 32'(8'h30 + k));
-      if (!response_phase) fill_address = previous_address;
-      $display("cycle %0d: FILL_ADDR write in test mode, axi_phase %b with the response", cycle, response_phase);
       expect_register(REG_FILL_ADDR, 32'(fill_address));
     end
 
     // the AXI reset pin clears the slave at once, in the middle of a write
     fork
       begin
-        test_clock_write(REG_LOOP_END, 32'h77, 4'hF, response, aborted);
+        axi_write(REG_LOOP_END, 32'h77, 4'hF, response, aborted);
         if (!aborted) fail("write across the AXI reset in test mode completed");
       end
       begin
@@ -2283,7 +2138,7 @@
     // back to the functional clock
     write_test_control(2'b00);
     @(negedge clk_core);
-    axi_test_clock = 1'b0;
+    test_mode_set = 1'b0;
     period_ns = functional_period;
     tap_idle(4);
     read_bist_status(status);
@@ -2565,7 +2420,7 @@
     write_test_control(2'b01);
     push_event(ACTION_TEST_MODE, cycle - 3);
     @(negedge clk_core);
-    axi_test_clock = 1'b1;
+    test_mode_set = 1'b1;
     if (settle) wait_cycles(LATENCY + TEST_MODE_DELAY_MAX);
   endtask
 
@@ -2573,17 +2428,15 @@
     write_test_control(2'b00);
     push_event(ACTION_TEST_CLEAR, cycle + 2);
     @(negedge clk_core);
-    axi_test_clock = 1'b0;
+    test_mode_set = 1'b0;
     period_ns = functional_period;
     wait_cycles(4);
   endtask
 
-  // START written in test mode; the model says whether it reaches the core and what it
-  // does there
+  // START written in test mode; the model says what it does at the core
   task automatic start_in_test_mode(input bit stopped);
     write_register(REG_CONTROL, 32'h1);
-    $display("cycle %0d: START in test mode, axi_phase %b with the response", cycle, response_phase);
-    if (!control_acts(1'b1, response_phase)) return;
+    $display("cycle %0d: START in test mode", cycle);
     if (candidates[0].control.start(stopped) == START_REFUSED) expected_error |= ERROR_START_REFUSED;
     push_event(ACTION_START, write_handshake_cycle);
   endtask
@@ -2629,7 +2482,7 @@
     @(negedge clk_core);
     tap_scan(1'b0, 2, 32'h1, unused);
     push_event(ACTION_TEST_MODE, cycle);
-    axi_test_clock = 1'b1;
+    test_mode_set = 1'b1;
     period_ns = TEST_PERIOD_NS;
     clock_held = 1'b0;
 
@@ -2656,8 +2509,6 @@
     logic [31:0] sticky;
     logic [31:0] status;
     logic [95:0] vectors[$];
-    bit alignment_seen[2];
-    bit landed;
     real functional_period;
     int normal_delay;
     int outcome[$];
@@ -2670,21 +2521,18 @@
       fail($sformatf("STICKY %08h: the run set no bit in one of the halves", sticky));
     end
 
-    // new run settings, then STARTs in test mode on both alignments of axi_phase: refused
-    // with the ERROR bit, or no effect. A START that loaded the settings or cleared STICKY
-    // shows in STICKY, which is masked by the channels of the run.
+    // new run settings, then STARTs in test mode, each refused with the ERROR bit. A START
+    // that loaded the settings or cleared STICKY shows in STICKY, which is masked by the
+    // channels of the run.
     program_run(24, 3, 9, 2, 8'h0F);
     enter_test_mode();
-    alignment_seen = '{1'b0, 1'b0};
-    for (int attempt = 0; attempt < 12 && !(alignment_seen[0] && alignment_seen[1]); attempt++) begin
+    for (int attempt = 0; attempt < 2; attempt++) begin
       start_in_test_mode(1'b1);
-      alignment_seen[response_phase] = 1'b1;
       expect_error_bits();
       expect_register(REG_STATUS, 32'h0);
       expect_register(REG_STICKY, sticky);
       clear_errors();
     end
-    if (!alignment_seen[0] || !alignment_seen[1]) fail("START in test mode did not meet both alignments of axi_phase");
     wait_cycles(40);
     expect_register(REG_STICKY, sticky);
 
@@ -2700,12 +2548,7 @@
     wait_cycles(120);
     expect_register(REG_STATUS, STATUS_RUNNING);
     enter_test_mode(1'b0);
-    landed = 1'b0;
-    for (int attempt = 0; attempt < 3 && !landed; attempt++) begin
-      start_in_test_mode(1'b0);
-      landed = response_phase;
-    end
-    if (!landed) fail("no START in the drain met axi_phase high");
+    start_in_test_mode(1'b0);
     expect_register(REG_STATUS, STATUS_DRAINING);
     expect_error_bits();
     wait_stopped();
@@ -2729,7 +2572,7 @@
     end
     push_event(ACTION_TEST_MODE, cycle - 3);
     @(negedge clk_core);
-    axi_test_clock = 1'b1;
+    test_mode_set = 1'b1;
     expect_register(REG_STATUS, STATUS_DRAINING);
     wait_stopped();
     check_sticky();
@@ -2796,7 +2639,6 @@
   // A core reset in test mode, and the reset that ends scan
   task automatic test_test_mode_reset();
     logic [31:0] sticky;
-    bit released;
     real functional_period;
 
     functional_period = period_ns;
@@ -2807,27 +2649,22 @@
     program_run(16, 100, 101, 1, 8'h0F);
     enter_test_mode();
 
-    // a START written during a core reset in test mode, which reaches the core in the
-    // first cycle after the release: refused
+    // A START written during a core reset in test mode, which reaches the core in the
+    // first cycle after the release: refused. The START is passed to the core at the
+    // second core edge after BVALID rises and taken at the third, so the pin is released
+    // just before the third.
     @(negedge clk_core);
     rst_core_n = 1'b0;
     wait_cycles(4);
     expect_register(REG_STICKY, sticky);
-    released = 1'b0;
-    for (int attempt = 0; attempt < 8 && !released; attempt++) begin
-      fork
-        write_register(REG_CONTROL, 32'h1);
-        begin
-          while (s_axi_bvalid !== 1'b1) @(negedge clk_core);
-          if (axi_phase) begin
-            @(negedge clk_core);
-            rst_core_n = 1'b1;
-            released = 1'b1;
-          end
-        end
-      join
-    end
-    if (!released) fail("no START during the core reset met axi_phase high");
+    fork
+      write_register(REG_CONTROL, 32'h1);
+      begin
+        while (s_axi_bvalid !== 1'b1) @(negedge clk_core);
+        wait_cycles(2);
+        rst_core_n = 1'b1;
+      end
+    join
     if (candidates[0].control.start(1'b1) == START_REFUSED) expected_error |= ERROR_START_REFUSED;
     push_event(ACTION_START, write_handshake_cycle);
     wait_cycles(40);
@@ -2880,7 +2717,6 @@
     logic [31:0] sticky;
     logic [95:0] vectors[$];
     real functional_period;
-    bit landed;
 
     functional_period = period_ns;
     load_sticky_loop();
@@ -2906,12 +2742,7 @@
 
     // START refused in test mode
     enter_test_mode();
-    landed = 1'b0;
-    for (int attempt = 0; attempt < 4 && !landed; attempt++) begin
-      start_in_test_mode(1'b1);
-      landed = response_phase;
-    end
-    if (!landed) fail("no START in test mode met axi_phase high");
+    start_in_test_mode(1'b1);
     expect_error_bits();
     check_kept_sticky(sticky);
     clear_errors();
@@ -2980,6 +2811,447 @@
     check_register_image();
   endtask
 
+  // AXI4-Lite protocol at the ports, checked at every clk_axi edge while a run asks for it.
+  // An AXI edge is a rising clk_core edge that ends a core cycle with axi_phase high. The
+  // s_axi_ outputs may change only just after one, or fall in an AXI reset.
+  localparam int PROTOCOL_TIMEOUT = 400;
+
+  bit          protocol_checking = 1'b0;
+  bit          protocol_resync;
+  logic        protocol_phase;
+  logic [40:0] protocol_outputs;
+  bit          protocol_after_axi_edge;
+  bit          protocol_stalled;
+  longint      protocol_progress;
+  bit          address_seen;
+  bit          data_seen;
+  bit          read_open;
+  bit          address_waiting;
+  bit          data_waiting;
+  bit          read_address_waiting;
+  bit          response_waiting;
+  bit          read_data_waiting;
+  logic [7:0]  address_held;
+  logic [35:0] data_held;
+  logic [7:0]  read_address_held;
+  logic [1:0]  response_held;
+  logic [33:0] read_data_held;
+  int          axi_edges_checked;
+  int          writes_checked;
+  int          reads_checked;
+  realtime     core_edge_time = 0.0;
+
+  function automatic logic [40:0] slave_outputs();
+    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
+            s_axi_rdata};
+  endfunction
+
+  function automatic bit transaction_open();
+    return address_seen || data_seen || read_open;
+  endfunction
+
+  function automatic bit request_waiting();
+    return address_waiting || data_waiting || read_address_waiting;
+  endfunction
+
+  function automatic void protocol_clear();
+    address_seen = 1'b0;
+    data_seen = 1'b0;
+    read_open = 1'b0;
+    address_waiting = 1'b0;
+    data_waiting = 1'b0;
+    read_address_waiting = 1'b0;
+    response_waiting = 1'b0;
+    read_data_waiting = 1'b0;
+    protocol_resync = 1'b1;
+    protocol_progress = cycle;
+  endfunction
+
+  function automatic void protocol_edge();
+    logic [40:0] outputs;
+    bit axi_edge;
+    bit address_taken;
+    bit data_taken;
+    bit read_address_taken;
+    bit response_taken;
+    bit read_data_taken;
+
+    outputs = slave_outputs();
+    axi_edge = axi_phase === 1'b1;
+
+    // An AXI reset clears the port, and the checks start again at the first AXI edge
+    // after it
+    if (axi_rst_n !== 1'b1) protocol_clear();
+    if (protocol_resync && !(axi_edge && axi_rst_n === 1'b1)) begin
+      protocol_phase = axi_phase;
+      protocol_outputs = outputs;
+      return;
+    end
+
+    if (!protocol_resync) begin
+      if (axi_phase !== !protocol_phase) begin
+        fail($sformatf("axi_phase %b in two core cycles in a row", axi_phase));
+      end
+      if (!protocol_after_axi_edge && outputs !== protocol_outputs) begin
+        fail($sformatf("s_axi_ outputs changed at a clk_core edge that is no AXI edge: %011h, then %011h",
+                       protocol_outputs, outputs));
+      end
+    end
+    protocol_resync = 1'b0;
+    protocol_phase = axi_phase;
+    protocol_outputs = outputs;
+    protocol_after_axi_edge = axi_edge;
+
+    // response timeout, counted in core cycles so that a stopped axi_phase shows too
+    if (!transaction_open() && !request_waiting()) protocol_progress = cycle;
+    if (!protocol_stalled && cycle - protocol_progress > PROTOCOL_TIMEOUT) begin
+      protocol_stalled = 1'b1;
+      if (transaction_open()) fail($sformatf("no response within %0d core cycles", PROTOCOL_TIMEOUT));
+      else fail($sformatf("request not accepted within %0d core cycles", PROTOCOL_TIMEOUT));
+    end
+    if (!axi_edge) return;
+    axi_edges_checked++;
+
+    if ($isunknown(outputs)) fail($sformatf("s_axi_ outputs unknown at an AXI edge: %011h", outputs));
+    address_taken = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
+    data_taken = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
+    read_address_taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
+    response_taken = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
+    read_data_taken = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
+
+    // VALID and its payload held until the handshake, on both sides
+    if (address_waiting && (s_axi_awvalid !== 1'b1 || s_axi_awaddr !== address_held)) begin
+      fail("AWVALID fell or AWADDR changed before the handshake");
+    end
+    if (data_waiting && (s_axi_wvalid !== 1'b1 || {s_axi_wdata, s_axi_wstrb} !== data_held)) begin
+      fail("WVALID fell or WDATA changed before the handshake");
+    end
+    if (read_address_waiting && (s_axi_arvalid !== 1'b1 || s_axi_araddr !== read_address_held)) begin
+      fail("ARVALID fell or ARADDR changed before the handshake");
+    end
+    if (response_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== response_held)) begin
+      fail("BVALID fell or BRESP changed before BREADY took the response");
+    end
+    if (read_data_waiting && (s_axi_rvalid !== 1'b1 || {s_axi_rdata, s_axi_rresp} !== read_data_held)) begin
+      fail("RVALID fell or RDATA changed before RREADY took the response");
+    end
+
+    // a response needs a request whose handshakes the master saw
+    if (s_axi_bvalid === 1'b1 && !(address_seen && data_seen)) begin
+      fail("BVALID without a write whose address and data handshakes were seen");
+    end
+    if (s_axi_rvalid === 1'b1 && !read_open) fail("RVALID without a read whose address handshake was seen");
+    if (response_taken) begin
+      address_seen = 1'b0;
+      data_seen = 1'b0;
+      writes_checked++;
+    end
+    if (read_data_taken) begin
+      read_open = 1'b0;
+      reads_checked++;
+    end
+
+    // one transaction in flight
+    if (address_taken && (address_seen || read_open)) fail("write address taken while a transaction is in flight");
+    if (data_taken && (data_seen || read_open)) fail("write data taken while a transaction is in flight");
+    if (read_address_taken && (transaction_open() || address_taken || data_taken)) begin
+      fail("read address taken while a transaction is in flight");
+    end
+    if (address_taken) address_seen = 1'b1;
+    if (data_taken) data_seen = 1'b1;
+    if (read_address_taken) read_open = 1'b1;
+    if (address_taken || data_taken || read_address_taken || response_taken || read_data_taken) begin
+      protocol_progress = cycle;
+    end
+
+    address_waiting = s_axi_awvalid === 1'b1 && !address_taken;
+    address_held = s_axi_awaddr;
+    data_waiting = s_axi_wvalid === 1'b1 && !data_taken;
+    data_held = {s_axi_wdata, s_axi_wstrb};
+    read_address_waiting = s_axi_arvalid === 1'b1 && !read_address_taken;
+    read_address_held = s_axi_araddr;
+    response_waiting = s_axi_bvalid === 1'b1 && !response_taken;
+    response_held = s_axi_bresp;
+    read_data_waiting = s_axi_rvalid === 1'b1 && !read_data_taken;
+    read_data_held = {s_axi_rdata, s_axi_rresp};
+  endfunction
+
+  // The port's state is lost after a violation, so the run ends there unless told to go on
+  always @(posedge clk_core) begin
+    int errors_before;
+    errors_before = errors;
+    if (protocol_checking) protocol_edge();
+    if (errors != errors_before && !keep_going) finish_from_monitor = 1'b1;
+    core_edge_time = $realtime;
+  end
+
+  task automatic protocol_start();
+    axi_edges_checked = 0;
+    writes_checked = 0;
+    reads_checked = 0;
+    protocol_stalled = 1'b0;
+    protocol_after_axi_edge = 1'b0;
+    protocol_clear();
+    protocol_checking = 1'b1;
+  endtask
+
+  task automatic protocol_finish();
+    wait_cycles(8);
+    if (transaction_open() || request_waiting()) fail("AXI transaction still open at the end of the run");
+    protocol_checking = 1'b0;
+    $display("protocol check: %0d AXI edges, %0d writes and %0d reads completed", axi_edges_checked, writes_checked,
+             reads_checked);
+    if (writes_checked == 0 || reads_checked == 0) fail("the protocol check saw no write or no read");
+  endtask
+
+  // Random register traffic for the test mode changes. Every read is compared with the
+  // image, and the last timing set read is kept for TSM_RDATA.
+  localparam logic [7:0] TRAFFIC_REGISTERS[10] = '{REG_PERIOD, REG_LOOP_START, REG_LOOP_END, REG_LOOP_COUNT,
+                                                   REG_CHANNEL_EN, REG_FILL_ADDR, REG_TSM_ADDR, REG_TSM_WDATA_LO,
+                                                   REG_TSM_WDATA_HI, REG_ERROR};
+  logic [63:0] set_read_image;
+
+  function automatic logic [31:0] expected_read(logic [7:0] address);
+    case (address)
+      REG_CONTROL, REG_STATUS, REG_TSM_COMMAND, REG_BIST_RESULT: return 32'h0;
+      REG_FILL_ADDR: return 32'(fill_address);
+      REG_TSM_RDATA_LO: return set_read_image[31:0];
+      REG_TSM_RDATA_HI: return set_read_image[63:32];
+      REG_STICKY: return model_sticky();
+      REG_ERROR: return expected_error;
+      default: return register_image[address >> 2];
+    endcase
+  endfunction
+
+  function automatic logic [7:0] random_register();
+    return 8'(4 * random_range(0, REG_ID >> 2));
+  endfunction
+
+  function automatic logic [7:0] random_traffic_register();
+    return TRAFFIC_REGISTERS[random_range(0, $size(TRAFFIC_REGISTERS) - 1)];
+  endfunction
+
+  task automatic random_write(input logic [7:0] address);
+    logic [31:0] data;
+    logic [3:0] strobe;
+    logic [31:0] merged;
+    logic [1:0] expect_response;
+    data = $urandom;
+    strobe = random_range(0, 3) == 0 ? 4'($urandom) : 4'hF;
+    expect_response = OKAY;
+    if (address == REG_PERIOD) begin
+      merged = (register_image[REG_PERIOD >> 2] & ~byte_mask(strobe)) | (data & byte_mask(strobe));
+      if (merged[15:0] < 16) expect_response = SLVERR;
+    end
+    write_register(address, data, strobe, expect_response);
+  endtask
+
+  // A timing-set write, a quarter of them refused for range, and the set read back
+  task automatic random_set_access();
+    int channel;
+    int index;
+    channel = random_range(0, CHANNELS - 1);
+    index = random_range(0, 255);
+    if (set_known[channel][index] && random_range(0, 3) == 0) begin
+      write_set(channel, index, timing_set(1, 2, 3, 4, 5, random_range(16 * MERGE_WINDOW + 1, 63), 0, 0, 0, 0, 0, 0,
+                                           FORMAT_NRZ), SLVERR);
+      expected_error |= ERROR_TSM_RANGE;
+    end else begin
+      write_set(channel, index, random_set(16 * MERGE_WINDOW, 0));
+    end
+    set_access(channel, index, 2'b10, OKAY);
+    set_read_image = set_image[channel][index];
+    expect_register(REG_TSM_RDATA_LO, set_read_image[31:0]);
+    expect_register(REG_TSM_RDATA_HI, set_read_image[63:32]);
+  endtask
+
+  task automatic random_access();
+    logic [7:0] address;
+    logic [7:0] other;
+    logic [31:0] value;
+    case (random_range(0, 15))
+      0, 1, 2, 3, 4: begin
+        address = random_traffic_register();
+        random_write(address);
+        if (random_range(0, 1) == 0) expect_register(address, expected_read(address));
+      end
+      5, 6, 7, 8: begin
+        address = random_register();
+        expect_register(address, expected_read(address));
+      end
+
+      // a write and a read of another register offered together
+      9, 10: begin
+        address = random_traffic_register();
+        do other = random_register(); while (other == address);
+        value = expected_read(other);
+        fork
+          random_write(address);
+          expect_register(other, value);
+        join
+      end
+      11: random_set_access();
+      12: write_register(REG_CONTROL, 32'h2);
+      13: begin
+        address = 8'(4 * random_range((REG_ID >> 2) + 1, 63));
+        if (random_range(0, 1) == 0) begin
+          read_register(address, value, SLVERR);
+          if (value !== 32'h0) fail($sformatf("unmapped read of %02h returns %08h", address, value));
+        end else begin
+          write_register(address, $urandom, 4'hF, SLVERR);
+        end
+      end
+      default: begin
+        address = random_traffic_register();
+        random_write(address);
+        expect_register(address, expected_read(address));
+      end
+    endcase
+  endtask
+
+  // Where a change of test mode fell, for the log and the coverage check
+  int changes_in_flight;
+
+  function automatic void note_change(string what);
+    bit busy;
+    busy = transaction_open() || request_waiting() || s_axi_awvalid || s_axi_wvalid || s_axi_arvalid;
+    if (busy) changes_in_flight++;
+    $display("cycle %0d: %s %0.3f ns after a clk_core edge, axi_phase %b, %s", cycle, what,
+             $realtime - core_edge_time, axi_phase, busy ? "transaction in flight" : "port idle");
+  endfunction
+
+  // TEST_CTRL loaded after a random number of idle tck cycles; the TAP already holds the
+  // instruction, so the update is taken at the rising tck edge that ends the scan
+  task automatic load_test_control(input bit value);
+    logic [31:0] unused;
+    tap_idle(random_range(1, 8));
+    tap_scan(1'b0, 2, {31'd0, value}, unused);
+    test_mode_set = value;
+    note_change(value ? "TEST_CTRL 01" : "TEST_CTRL 00");
+  endtask
+
+  // trst_n falls at a random point of a core cycle and rises on a falling tck edge
+  task automatic pulse_tap_reset();
+    wait_cycles(random_range(0, 40));
+    #(period_ns * real'(random_range(0, 999)) / 1000.0);
+    trst_n = 1'b0;
+    test_mode_set = 1'b0;
+    note_change("trst_n low");
+    repeat (random_range(1, 3)) @(negedge tck);
+    trst_n = 1'b1;
+    tap_idle(2);
+  endtask
+
+  // Test mode as the core sees it, read through BIST_STATUS, with TEST_CTRL selected again
+  task automatic check_seen_test_mode(input bit expected);
+    logic [23:0] status;
+    tap_idle(4);
+    read_bist_status(status);
+    if (status !== {1'b0, expected, 22'd0}) begin
+      fail($sformatf("BIST_STATUS %06h, test mode %b expected", status, expected));
+    end
+    tap_instruction(IR_TEST_CTRL);
+  endtask
+
+  // Register traffic back to back while test mode is set and cleared through the TAP and
+  // cleared by trst_n, at the functional clock with scan_en low. The protocol check runs
+  // throughout, and a START in test mode must be refused.
+  task automatic test_axi_test_mode();
+    bit leave_by_reset;
+    bit tap_done;
+    int changes;
+    int tap_leaves;
+    int reset_leaves;
+
+    set_read_image = '0;
+    changes_in_flight = 0;
+    changes = 0;
+    tap_leaves = 0;
+    reset_leaves = 0;
+    leave_by_reset = random_range(0, 1);
+    tap_instruction(IR_TEST_CTRL);
+    protocol_start();
+    for (int entry = 0; entry < 5; entry++) begin
+      for (int direction = 1; direction >= 0; direction--) begin
+        tap_done = 1'b0;
+        fork
+          begin
+            if (direction == 1) begin
+              load_test_control(1'b1);
+            end else if (leave_by_reset) begin
+              pulse_tap_reset();
+              reset_leaves++;
+            end else begin
+              load_test_control(1'b0);
+              tap_leaves++;
+            end
+            changes++;
+            check_seen_test_mode(direction == 1);
+            tap_done = 1'b1;
+          end
+          while (!tap_done) random_access();
+        join
+        if (direction == 0) leave_by_reset = !leave_by_reset;
+
+        // refused while stopped in test mode, and the ERROR bit shows it
+        if (direction == 1) begin
+          write_register(REG_CONTROL, 32'h1);
+          expected_error |= ERROR_START_REFUSED;
+          expect_register(REG_ERROR, expected_error);
+          expect_register(REG_STATUS, 32'h0);
+        end
+
+        // the last entry ends with an AXI reset in test mode in the middle of a read
+        if (direction == 1 && entry == 4) begin
+          logic [31:0] value;
+          logic [1:0] response;
+          bit aborted;
+          fork
+            begin
+              axi_read(REG_PERIOD, value, response, aborted);
+              if (!aborted) fail("read across the AXI reset in test mode completed");
+            end
+            begin
+              do @(negedge clk_core); while (!s_axi_arready && !s_axi_rvalid);
+              #(period_ns * real'(random_range(0, 400)) / 1000.0);
+              axi_rst_n = 1'b0;
+              #1;
+              if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
+                fail("AXI ready or valid still high after axi_rst_n fell in test mode");
+              end
+              wait_cycles(random_range(2, 5));
+              axi_rst_n = 1'b1;
+            end
+          join
+          reset_register_image();
+          set_read_image = '0;
+          $display("cycle %0d: AXI reset in test mode released", cycle);
+          for (int k = 0; k < 8; k++) random_access();
+        end
+      end
+    end
+    protocol_finish();
+    check_register_image();
+    $display("test mode changes: %0d, %0d of them with a transaction in flight; left by TEST_CTRL %0d, by trst_n %0d",
+             changes, changes_in_flight, tap_leaves, reset_leaves);
+    if (changes_in_flight < 3) fail("fewer than three test mode changes met a transaction in flight");
+  endtask
+
+  // The state of a new run for a second test in the same run: every reset pin pulsed, the
+  // register image at its reset values and a fresh model, which a core and AXI reset
+  // together leave with STICKY at 0 in both grades
+  task automatic fresh_start();
+    fmt_candidate fresh_candidate;
+    reset_all();
+    reset_register_image();
+    fresh_candidate = new();
+    candidates.delete();
+    candidates.push_back(fresh_candidate);
+    test_mode_set = 1'b0;
+    fill_words = 0;
+    fill_triple = '0;
+  endtask
+
   // Main
   initial begin
     errors = 0;
@@ -2992,8 +3264,7 @@
     read_waiting = 1'b0;
     axi_steady = 1'b0;
     write_handshake_cycle = 0;
-    axi_test_clock = 1'b0;
-    response_phase = 1'b0;
+    test_mode_set = 1'b0;
     fill_words = 0;
     fill_triple = '0;
     rst_core_n = 1'b1;
@@ -3146,6 +3417,20 @@
     wait (bench_started);
     if (test_name == "test_mode_reset") begin
       test_test_mode_reset();
+      // Sign-off takes twelve runs at most, so its list runs the AXI traffic across
+      // changes of test mode after this test, from a fresh reset
+      if ($test$plusargs("axi_test_mode")) begin
+        fresh_start();
+        test_axi_test_mode();
+      end
+      end_of_test();
+    end
+  end
+
+  initial begin
+    wait (bench_started);
+    if (test_name == "axi_test_mode") begin
+      test_axi_test_mode();
       end_of_test();
     end
   end
@@ -3154,7 +3439,7 @@
     wait (bench_started);
     case (test_name)
       "workload", "two_partitions", "idle", "control", "edges", "random", "reset_core", "reset_axi",
-      "reset_tap", "bist", "test_mode", "test_mode_reset": ;
+      "reset_tap", "bist", "test_mode", "test_mode_reset", "axi_test_mode": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_bench();
