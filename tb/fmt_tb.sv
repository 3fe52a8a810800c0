// Self-checking top-level testbench of fmt_top
module fmt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fmt_pkg::*;
  import fmt_model_pkg::*;
  import fmt_bench_pkg::*;

  // Register map
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_PERIOD = 8'h08;
  localparam logic [7:0] REG_LOOP_START = 8'h0C;
  localparam logic [7:0] REG_LOOP_END = 8'h10;
  localparam logic [7:0] REG_LOOP_COUNT = 8'h14;
  localparam logic [7:0] REG_CHANNEL_EN = 8'h18;
  localparam logic [7:0] REG_FILL_ADDR = 8'h1C;
  localparam logic [7:0] REG_TSM_ADDR = 8'h20;
  localparam logic [7:0] REG_TSM_WDATA_LO = 8'h24;
  localparam logic [7:0] REG_TSM_WDATA_HI = 8'h28;
  localparam logic [7:0] REG_TSM_COMMAND = 8'h2C;
  localparam logic [7:0] REG_TSM_RDATA_LO = 8'h30;
  localparam logic [7:0] REG_TSM_RDATA_HI = 8'h34;
  localparam logic [7:0] REG_STICKY = 8'h38;
  localparam logic [7:0] REG_ERROR = 8'h3C;
  localparam logic [7:0] REG_BIST_RESULT = 8'h40;
  localparam logic [7:0] REG_ID = 8'h44;

  localparam logic [31:0] STATUS_RUNNING = 32'h01;
  localparam logic [31:0] STATUS_DRAINING = 32'h02;
  localparam logic [31:0] STATUS_FILL_PARTIAL = 32'h04;
  localparam logic [31:0] STATUS_TSM_BUSY = 32'h08;
  localparam logic [31:0] STATUS_BIST_RUNNING = 32'h10;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h20;

  localparam logic [31:0] ERROR_TSM_RANGE = 32'h01;
  localparam logic [31:0] ERROR_START_REFUSED = 32'h02;
  localparam logic [31:0] ERROR_TSM_REFUSED = 32'h04;
  localparam logic [31:0] ERROR_TSM_ABORTED = 32'h08;
  localparam logic [31:0] ERROR_BIST_REFUSED = 32'h10;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Range of the delays from a command at the ports to the core acting on it
  localparam int START_DELAY_MAX = 24;
  localparam int STOP_DELAY_MAX = 16;
  localparam int AXI_STOP_DELAY_MAX = 16;
  localparam int RESET_GRACE = 6;

  // Core cycles from the clk_axi edge that takes START to the first slice of the first
  // vector. The serializer deskew is calibrated against it, so a change must show.
  localparam int FIRST_SLICE_FROM_START = 21;

  localparam int AXI_TIMEOUT = 4000;

  // clk_core period in test mode
  localparam real TEST_PERIOD_NS = 40.0;

  // Core cycles from the start of a TEST_CTRL scan to the START write that meets the
  // start bit at the core, to either side
  localparam int BIST_RACE_FIRST = 32;
  localparam int BIST_RACE_LAST = 43;
  localparam int MAX_CANDIDATES = 256;

  // Ports
  logic         clk_core;
  logic         rst_core_n;
  logic         axi_rst_n;
  logic         tck;
  logic         trst_n;
  logic         vec_valid;
  logic         vec_ready;
  logic [63:0]  vec_data;
  logic         axi_phase;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic [127:0] ser_drive;
  logic [127:0] ser_enable;
  logic [127:0] ser_strobe;
  logic [31:0]  ser_drive_rise;
  logic [31:0]  ser_drive_fall;
  logic [31:0]  ser_enable_rise;
  logic [31:0]  ser_enable_fall;
  logic [31:0]  ser_strobe_rise;
  logic [31:0]  ser_strobe_fall;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  fmt_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .axi_rst_n(axi_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .axi_phase(axi_phase),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .ser_drive(ser_drive),
    .ser_enable(ser_enable),
    .ser_strobe(ser_strobe),
    .ser_drive_rise(ser_drive_rise),
    .ser_drive_fall(ser_drive_fall),
    .ser_enable_rise(ser_enable_rise),
    .ser_enable_fall(ser_enable_fall),
    .ser_strobe_rise(ser_strobe_rise),
    .ser_strobe_fall(ser_strobe_fall),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name;
  real period_ns;
  real watchdog_us;
  int seed;
  longint cycle;
  int errors;
  bit checking;
  longint compare_from;
  bit finished;

  fmt_candidate candidates[$];
  action_t events[$];
  int resolved_start_delay;

  logic [31:0] register_image[18];
  logic [31:0] expected_error;
  int fill_address;
  int fill_words;
  logic [191:0] fill_triple;

  bit write_waiting;
  bit read_waiting;
  bit axi_steady;
  longint write_handshake_cycle;
  bit axi_test_clock;
  logic response_phase;

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  initial begin
    tck = 1'b0;
    #3.1;
    forever #25 tck = !tck;
  end

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    repeat (4) @(negedge clk_core);
    if (!write_waiting && !read_waiting) begin
      foreach (candidates[i]) begin
        if (candidates[i].unknown_reads != 0) begin
          fail("a run read loop-buffer or timing-set entries that the bench does not know");
          break;
        end
      end
    end
    $display("errors: %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s did not end within %0.1f us", test_name, watchdog_us));
    finish_bench();
  endtask

  // Cycle count and output check
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    monitor_cycle();
  end

  function automatic ser_t observed();
    ser_t value;
    value.drive = ser_drive;
    value.enable = ser_enable;
    value.strobe = ser_strobe;
    value.drive_rise = ser_drive_rise;
    value.drive_fall = ser_drive_fall;
    value.enable_rise = ser_enable_rise;
    value.enable_fall = ser_enable_fall;
    value.strobe_rise = ser_strobe_rise;
    value.strobe_fall = ser_strobe_fall;
    return value;
  endfunction

  function automatic string difference(ser_t expected, ser_t seen);
    string text;
    text = "";
    for (int c = 0; c < CHANNELS; c++) begin
      if (describe(expected, c) != describe(seen, c)) begin
        text = {text, $sformatf("\n    channel %0d expected %s\n              got      %s",
                                c, describe(expected, c), describe(seen, c))};
      end
    end
    return text;
  endfunction

  // AXI reset as seen at the ports: clk_core edges since axi_rst_n fell and since it rose.
  // The registers clear after the third edge from the fall and are released after the
  // third edge from the rise.
  bit axi_reset_pending = 1'b0;
  int axi_fall_edges = 0;
  int axi_rise_edges = 0;

  always @(negedge axi_rst_n) begin
    axi_reset_pending = 1'b1;
    axi_fall_edges = 0;
    axi_rise_edges = 0;
  end

  always @(posedge clk_core) begin
    if (axi_reset_pending) begin
      axi_fall_edges++;
      if (axi_rst_n) axi_rise_edges++;
      if (axi_rise_edges > 2) axi_reset_pending = 1'b0;
    end
  end

  function automatic bit axi_reset_clear();
    return axi_reset_pending && axi_fall_edges >= 3;
  endfunction

  // In test mode the pin reaches the AXI domain without its synchronizer, so the bench
  // counts clk_core edges since it last rose
  int axi_high_edges = 0;
  logic axi_phase_last = 1'b0;

  always @(posedge clk_core) begin
    if (!axi_rst_n) axi_high_edges = 0;
    else if (axi_high_edges < 3) axi_high_edges++;
  end

  int core_reset_length = 0;
  bit bench_started = 1'b0;
  bit keep_going;
  int reset_cycles;
  longint trace_from;
  longint trace_to;
  int trace_channel;
  bit finish_from_monitor;

  function automatic void monitor_cycle();
    ser_t seen;
    ser_t expected;
    fmt_candidate survivors[$];
    longint window;

    if (finished) return;
    seen = observed();
    window = cycle - LATENCY;

    // Core reset empties the pipeline, so a fresh model stands from here
    if (!rst_core_n) begin
      fmt_candidate fresh;
      fresh = new();
      if (candidates.size() != 0) begin
        fresh.start_delay = candidates[0].start_delay;
        fresh.stop_delay = candidates[0].stop_delay;
        fresh.axi_stop_delay = candidates[0].axi_stop_delay;
      end
      candidates.delete();
      candidates.push_back(fresh);
      events.delete();
      if (compare_from < cycle + RESET_GRACE) compare_from = cycle + RESET_GRACE;
    end

    branch_events();

    foreach (candidates[i]) begin
      candidates[i].model.channel[trace_channel].trace = window + LATENCY >= trace_from && window + LATENCY <= trace_to && i == 0;
      expected = candidates[i].step(window);
      if (cycle >= trace_from && cycle <= trace_to && i == 0) begin
        $display("trace %0d: expected %s", cycle, describe(expected, trace_channel));
        $display("trace %0d: got      %s", cycle, describe(seen, trace_channel));
      end
      if (checking && cycle >= compare_from && expected !== seen) begin
        if (candidates[i].mismatch == "") begin
          candidates[i].mismatch = $sformatf("cycle %0d (window cycle %0d, %s):%s", cycle, window,
                                             candidates[i].label(), difference(expected, seen));
        end
      end else begin
        survivors.push_back(candidates[i]);
      end
    end

    if (survivors.size() == 0) begin
      fail("ser_ outputs differ from the model under every timing of the commands");
      for (int i = 0; i < candidates.size() && i < 3; i++) $display("  %s", candidates[i].mismatch);
      candidates = {candidates[0]};
      candidates[0].mismatch = "";
      finish_from_monitor = !keep_going;
    end else begin
      candidates = survivors;
      remove_duplicates();
    end

    // AXI outputs from the clear of the AXI registers to the release, which in test mode
    // follow the pin, and responses nobody asked for
    if (checking && (axi_test_clock ? axi_high_edges == 0 : axi_reset_clear())) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
        fail($sformatf("AXI ready or valid high %0d clk_core edges after axi_rst_n fell: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_fall_edges, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end

    // no stream word is taken while the core is in reset and in the cycle after it
    if (!rst_core_n) core_reset_length++;
    if (checking && vec_ready !== 1'b0 && (core_reset_length >= RESET_GRACE || (rst_core_n && core_reset_length != 0))) begin
      fail("vec_ready high during a core reset or in the cycle after it");
    end
    if (rst_core_n) core_reset_length = 0;

    // axi_phase in test mode: low from the first edge of an AXI reset, high again at the
    // second edge after the release and then in every second core cycle
    if (checking && axi_test_clock) begin
      if (axi_high_edges < 2 && axi_phase !== 1'b0) begin
        fail($sformatf("axi_phase high in test mode %0d clk_core edges after axi_rst_n rose", axi_high_edges));
      end
      if (axi_high_edges >= 2 && axi_phase === axi_phase_last) begin
        fail($sformatf("axi_phase stays %b for two core cycles in test mode", axi_phase));
      end
    end
    axi_phase_last = axi_phase;

    if (checking && scan_out !== '0) fail($sformatf("scan_out %03h in the RTL", scan_out));
    if (checking && axi_rst_n && axi_phase) begin
      if (s_axi_bvalid !== 1'b0 && !write_waiting) fail("BVALID without an outstanding write");
      if (s_axi_rvalid !== 1'b0 && !read_waiting) fail("RVALID without an outstanding read");
    end
  endfunction

  initial begin
    finish_from_monitor = 1'b0;
    wait (finish_from_monitor);
    finish_bench();
  end

  function automatic void remove_duplicates();
    fmt_candidate kept[$];
    foreach (candidates[i]) begin
      bit duplicate;
      duplicate = 1'b0;
      foreach (kept[j]) begin
        if (kept[j].label() == candidates[i].label()) duplicate = 1'b1;
      end
      if (!duplicate) kept.push_back(candidates[i]);
    end
    candidates = kept;
  endfunction

  // Each command at the ports becomes one action per guess of its delay
  function automatic void branch_events();
    while (events.size() != 0) begin
      action_t event_item;
      fmt_candidate grown[$];
      event_item = events.pop_front();
      foreach (candidates[i]) begin
        int known;
        int limit;
        case (event_item.kind)
          ACTION_START: begin
            known = candidates[i].start_delay;
            limit = START_DELAY_MAX;
          end
          ACTION_STOP: begin
            known = candidates[i].stop_delay;
            limit = STOP_DELAY_MAX;
          end
          default: begin
            known = candidates[i].axi_stop_delay;
            limit = AXI_STOP_DELAY_MAX;
          end
        endcase
        for (int d = 0; d <= limit; d++) begin
          fmt_candidate child;
          action_t action;
          if (known != UNKNOWN && d != known) continue;
          child = candidates[i].copy();
          action = event_item;
          action.cycle = event_item.cycle + d;
          action.prior = known;
          case (event_item.kind)
            ACTION_START: child.start_delay = d;
            ACTION_STOP: child.stop_delay = d;
            default: child.axi_stop_delay = d;
          endcase
          child.add(action);
          grown.push_back(child);
        end
      end
      if (grown.size() > MAX_CANDIDATES) begin
        fail("too many timing guesses for the commands");
        while (grown.size() > MAX_CANDIDATES) void'(grown.pop_back());
      end
      candidates = grown;
    end
  endfunction

  function automatic void push_event(action_kind_t kind, longint at_cycle);
    action_t item;
    item.kind = kind;
    item.cycle = at_cycle;
    item.period = int'(register_image[REG_PERIOD >> 2]);
    item.loop_start = int'(register_image[REG_LOOP_START >> 2]);
    item.loop_end = int'(register_image[REG_LOOP_END >> 2]);
    item.loop_count = int'(register_image[REG_LOOP_COUNT >> 2]);
    item.enables = register_image[REG_CHANNEL_EN >> 2][7:0];
    item.prior = UNKNOWN;
    events.push_back(item);
    $display("cycle %0d: %s, period %0d, loop %0d to %0d, count %0d, channels %02h", at_cycle, kind.name(),
             item.period, item.loop_start, item.loop_end, item.loop_count, item.enables);
  endfunction

  // AXI4-Lite master: inputs change only in the core cycle after a clk_axi edge. One
  // process per channel does the handshakes, and the tasks below hand it a request, so
  // that the simulator does not copy the handshake loop into every caller.
  logic [7:0]  write_slot_address;
  logic [31:0] write_slot_data;
  logic [3:0]  write_slot_strobe;
  logic [1:0]  write_slot_response;
  bit          write_slot_aborted;
  int          write_requests;
  int          write_completions;
  logic [7:0]  read_slot_address;
  logic [31:0] read_slot_data;
  logic [1:0]  read_slot_response;
  bit          read_slot_aborted;
  int          read_requests;
  int          read_completions;

  task automatic axi_idle_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted);
    if (axi_test_clock) begin
      test_clock_write(address, data, strobe, response, aborted);
      return;
    end
    write_slot_address = address;
    write_slot_data = data;
    write_slot_strobe = strobe;
    write_requests++;
    wait (write_completions == write_requests);
    response = write_slot_response;
    aborted = write_slot_aborted;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    if (axi_test_clock) begin
      test_clock_read(address, data, response, aborted);
      return;
    end
    read_slot_address = address;
    read_requests++;
    wait (read_completions == read_requests);
    data = read_slot_data;
    response = read_slot_response;
    aborted = read_slot_aborted;
  endtask

  // write channel
  initial begin
    write_requests = 0;
    write_completions = 0;
    forever begin
      bit address_done;
      bit data_done;
      bit response_done;
      bit phase;
      longint limit;
      logic [1:0] address_wait;
      logic [1:0] data_wait;
      logic [1:0] response_wait;

      wait (write_requests != write_completions);
      write_slot_aborted = 1'b0;
      write_slot_response = 2'b11;
      phase = 1'b0;
      while (!phase) begin
        @(negedge clk_core);
        phase = axi_phase && axi_rst_n;
      end
      // address or data may come up to two clk_axi cycles late, and the response is
      // taken after up to two cycles
      case ($urandom % 6)
        0: {address_wait, data_wait} = {2'd1, 2'd0};
        1: {address_wait, data_wait} = {2'd0, 2'd1};
        2: {address_wait, data_wait} = {2'd2, 2'd0};
        3: {address_wait, data_wait} = {2'd0, 2'd2};
        default: {address_wait, data_wait} = {2'd0, 2'd0};
      endcase
      response_wait = 2'($urandom % 3);
      if (axi_steady) {address_wait, data_wait, response_wait} = '0;
      @(negedge clk_core);
      write_waiting = 1'b1;
      s_axi_awvalid = address_wait == 0;
      s_axi_awaddr = write_slot_address;
      s_axi_wvalid = data_wait == 0;
      s_axi_wdata = write_slot_data;
      s_axi_wstrb = write_slot_strobe;
      address_done = 1'b0;
      data_done = 1'b0;
      response_done = 1'b0;
      limit = cycle + AXI_TIMEOUT;
      while (!response_done) begin
        bit address_taken;
        bit data_taken;
        bit response_taken;
        @(negedge clk_core);
        if (!axi_rst_n) begin
          write_slot_aborted = 1'b1;
          break;
        end
        phase = axi_phase;
        address_taken = s_axi_awvalid && s_axi_awready;
        data_taken = s_axi_wvalid && s_axi_wready;
        response_taken = s_axi_bready && s_axi_bvalid;
        if (response_taken) write_slot_response = s_axi_bresp;
        if (phase) begin
          @(negedge clk_core);
          if (address_taken) begin
            s_axi_awvalid = 1'b0;
            address_done = 1'b1;
          end
          if (data_taken) begin
            s_axi_wvalid = 1'b0;
            data_done = 1'b1;
          end
          if (address_taken || data_taken) write_handshake_cycle = cycle;
          if (!address_done && !s_axi_awvalid) begin
            address_wait--;
            s_axi_awvalid = address_wait == 0;
          end
          if (!data_done && !s_axi_wvalid) begin
            data_wait--;
            s_axi_wvalid = data_wait == 0;
          end
          if (response_taken) begin
            s_axi_bready = 1'b0;
            response_done = 1'b1;
          end else if (address_done && data_done) begin
            if (response_wait == 0) s_axi_bready = 1'b1;
            else response_wait--;
          end
        end
        if (cycle > limit) begin
          fail($sformatf("AXI write to %02h got no response", write_slot_address));
          write_slot_aborted = 1'b1;
          break;
        end
      end
      if (write_slot_aborted) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
      end
      write_waiting = 1'b0;
      write_completions = write_requests;
    end
  end

  // read channel
  initial begin
    read_requests = 0;
    read_completions = 0;
    forever begin
      bit address_done;
      bit response_done;
      bit phase;
      longint limit;
      logic [1:0] response_wait;

      wait (read_requests != read_completions);
      response_wait = 2'($urandom % 3);
      read_slot_aborted = 1'b0;
      read_slot_response = 2'b11;
      read_slot_data = 'x;
      phase = 1'b0;
      while (!phase) begin
        @(negedge clk_core);
        phase = axi_phase && axi_rst_n;
      end
      @(negedge clk_core);
      read_waiting = 1'b1;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = read_slot_address;
      address_done = 1'b0;
      response_done = 1'b0;
      limit = cycle + AXI_TIMEOUT;
      while (!response_done) begin
        bit address_taken;
        bit response_taken;
        @(negedge clk_core);
        if (!axi_rst_n) begin
          read_slot_aborted = 1'b1;
          break;
        end
        phase = axi_phase;
        address_taken = s_axi_arvalid && s_axi_arready;
        response_taken = s_axi_rready && s_axi_rvalid;
        if (response_taken) begin
          read_slot_response = s_axi_rresp;
          read_slot_data = s_axi_rdata;
        end
        if (phase) begin
          @(negedge clk_core);
          if (address_taken) begin
            s_axi_arvalid = 1'b0;
            address_done = 1'b1;
          end
          if (response_taken) begin
            s_axi_rready = 1'b0;
            response_done = 1'b1;
          end else if (address_done) begin
            if (response_wait == 0) s_axi_rready = 1'b1;
            else response_wait--;
          end
        end
        if (cycle > limit) begin
          fail($sformatf("AXI read of %02h got no response", read_slot_address));
          read_slot_aborted = 1'b1;
          break;
        end
      end
      if (read_slot_aborted) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
      end
      read_waiting = 1'b0;
      read_completions = read_requests;
    end
  end

  // AXI4-Lite master in test mode, where clk_axi is clk_core itself: inputs change after
  // every clk_core edge and every edge is a handshake. These run in the caller, since
  // only the test mode case uses them.
  task automatic test_clock_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response, output bit aborted);
    int address_wait;
    int data_wait;
    int response_wait;
    bit address_done;
    bit data_done;
    bit response_seen;
    longint limit;

    address_wait = int'($urandom % 3);
    data_wait = int'($urandom % 3);
    response_wait = int'($urandom % 3);
    response = 2'b11;
    aborted = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_seen = 1'b0;
    limit = cycle + AXI_TIMEOUT;
    @(negedge clk_core);
    write_waiting = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = address_wait == 0;
    s_axi_wvalid = data_wait == 0;
    forever begin
      bit address_taken;
      bit data_taken;
      bit response_taken;
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      response_taken = s_axi_bready && s_axi_bvalid;
      if (s_axi_bvalid === 1'b1 && !response_seen) begin
        response_seen = 1'b1;
        response_phase = axi_phase;
      end
      if (response_taken) response = s_axi_bresp;
      @(negedge clk_core);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (address_taken || data_taken) write_handshake_cycle = cycle;
      if (!address_done && !s_axi_awvalid) begin
        address_wait--;
        s_axi_awvalid = address_wait == 0;
      end
      if (!data_done && !s_axi_wvalid) begin
        data_wait--;
        s_axi_wvalid = data_wait == 0;
      end
      if (response_taken) begin
        s_axi_bready = 1'b0;
        break;
      end
      if (address_done && data_done && !s_axi_bready) begin
        if (response_wait <= 0) s_axi_bready = 1'b1;
        else response_wait--;
      end
      if (cycle > limit) begin
        fail($sformatf("AXI write to %02h in test mode got no response", address));
        aborted = 1'b1;
        break;
      end
    end
    if (aborted) axi_idle_outputs();
    write_waiting = 1'b0;
  endtask

  task automatic test_clock_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output bit aborted);
    int response_wait;
    bit address_done;
    longint limit;

    response_wait = int'($urandom % 3);
    response = 2'b11;
    data = 'x;
    aborted = 1'b0;
    address_done = 1'b0;
    limit = cycle + AXI_TIMEOUT;
    @(negedge clk_core);
    read_waiting = 1'b1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      bit address_taken;
      bit response_taken;
      address_taken = s_axi_arvalid && s_axi_arready;
      response_taken = s_axi_rready && s_axi_rvalid;
      if (response_taken) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
      end
      @(negedge clk_core);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        address_done = 1'b1;
      end
      if (response_taken) begin
        s_axi_rready = 1'b0;
        break;
      end
      if (address_done && !s_axi_rready) begin
        if (response_wait <= 0) s_axi_rready = 1'b1;
        else response_wait--;
      end
      if (cycle > limit) begin
        fail($sformatf("AXI read of %02h in test mode got no response", address));
        aborted = 1'b1;
        break;
      end
    end
    if (aborted) axi_idle_outputs();
    read_waiting = 1'b0;
  endtask

  // Register access with the bench's image of every register
  function automatic logic [31:0] field_mask(logic [7:0] address);
    case (address)
      REG_PERIOD: return 32'h0000_FFFF;
      REG_LOOP_START: return 32'h0000_00FF;
      REG_LOOP_END: return 32'h0000_00FF;
      REG_LOOP_COUNT: return 32'h0000_FFFF;
      REG_CHANNEL_EN: return 32'h0000_00FF;
      REG_FILL_ADDR: return 32'h0000_00FF;
      REG_TSM_ADDR: return 32'h0000_07FF;
      REG_TSM_WDATA_LO: return 32'hFFFF_FFFF;
      REG_TSM_WDATA_HI: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit mapped(logic [7:0] address);
    return address[7:2] <= 6'h11;
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void reset_register_image();
    foreach (register_image[i]) register_image[i] = '0;
    register_image[REG_PERIOD >> 2] = 32'd16;
    register_image[REG_LOOP_END >> 2] = 32'd255;
    register_image[REG_CHANNEL_EN >> 2] = 32'hFF;
    register_image[REG_ID >> 2] = IDCODE;
    expected_error = '0;
    fill_address = 0;
  endfunction

  // Write a register and check the response; the image follows the write
  function automatic void written(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                   logic [1:0] expect_response, logic [1:0] response, bit aborted);
    logic [31:0] merged;
    if (aborted) begin
      fail($sformatf("write to %02h aborted", address));
      return;
    end
    if (response !== expect_response) begin
      fail($sformatf("write %08h to %02h: response %0d, expected %0d", data, address, response,
                     expect_response));
    end
    if (response !== OKAY) return;
    if (field_mask(address) != 0) begin
      merged = (register_image[address >> 2] & ~byte_mask(strobe)) | (data & byte_mask(strobe));
      register_image[address >> 2] = merged & field_mask(address);
      if (address == REG_FILL_ADDR && strobe[0]) fill_address = int'(merged[7:0]);
    end else if (address == REG_ERROR && strobe != 0) begin
      expected_error &= ~(data & byte_mask(strobe));
    end
  endfunction

  function automatic void read_back(logic [7:0] address, logic [31:0] data, logic [31:0] value,
                                    logic [31:0] care, bit compare, logic [1:0] expect_response,
                                    logic [1:0] response, bit aborted);
    if (aborted) begin
      fail($sformatf("read of %02h aborted", address));
      return;
    end
    if (response !== expect_response) begin
      fail($sformatf("read of %02h: response %0d, expected %0d", address, response, expect_response));
    end
    if (compare && (data & care) !== (value & care)) begin
      fail($sformatf("register %02h reads %08h, expected %08h (bits %08h)", address, data, value, care));
    end
  endfunction

  // Write a register and check the response; the image follows the write
  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expect_response = OKAY);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, response, aborted);
    written(address, data, strobe, expect_response, response, aborted);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               input logic [1:0] expect_response = OKAY);
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    read_back(address, data, '0, '0, 1'b0, expect_response, response, aborted);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value,
                                 input logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    read_back(address, data, value, care, 1'b1, OKAY, response, aborted);
  endtask

  // Every readable register against the image
  task automatic check_register_image();
    for (int r = 2; r <= 10; r++) begin
      if (r != (REG_FILL_ADDR >> 2)) expect_register(8'(4 * r), register_image[r]);
    end
    expect_register(REG_FILL_ADDR, 32'(fill_address));
    expect_register(REG_ERROR, expected_error);
    expect_register(REG_ID, IDCODE);
    expect_register(REG_CONTROL, 32'h0);
    expect_register(REG_TSM_COMMAND, 32'h0);
  endtask

  task automatic expect_error_bits();
    expect_register(REG_ERROR, expected_error);
  endtask

  task automatic clear_errors();
    write_register(REG_ERROR, 32'h1F);
    expect_error_bits();
  endtask

  // Pattern control
  task automatic start_run(input bit expect_start = 1'b1);
    write_register(REG_CONTROL, 32'h1);
    if (expect_start) push_event(ACTION_START, write_handshake_cycle);
  endtask

  task automatic stop_run();
    write_register(REG_CONTROL, 32'h2);
    push_event(ACTION_STOP, write_handshake_cycle);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_stopped();
    logic [31:0] status;
    longint limit;
    limit = cycle + 200000;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & (STATUS_RUNNING | STATUS_DRAINING)) == 0) break;
      if (cycle > limit) begin
        fail("pattern did not stop");
        break;
      end
      wait_cycles(16);
    end
    wait_cycles(LATENCY + MERGE_WINDOW + 8);
    foreach (candidates[i]) begin
      if (candidates[i].busy(cycle - LATENCY)) begin
        fail($sformatf("STATUS shows the pattern stopped while the model still runs (%s)",
                       candidates[i].label()));
        break;
      end
    end
  endtask

  // STICKY against the model; guesses that disagree are dropped
  task automatic check_sticky();
    logic [31:0] value;
    fmt_candidate kept[$];
    read_register(REG_STICKY, value);
    $display("cycle %0d: STICKY %08h", cycle, value);
    foreach (candidates[i]) begin
      if (candidates[i].model.sticky() === value) kept.push_back(candidates[i]);
    end
    if (kept.size() == 0) begin
      fail($sformatf("STICKY reads %08h, model %08h", value, candidates[0].model.sticky()));
    end else begin
      candidates = kept;
    end
  endtask

  function automatic logic [31:0] model_sticky();
    return candidates[0].model.sticky();
  endfunction

  // First-slice latency from the START, resolved once the outputs have chosen a guess
  task automatic check_start_latency();
    int delay;
    delay = candidates[0].start_delay;
    foreach (candidates[i]) begin
      if (candidates[i].start_delay != delay) delay = UNKNOWN;
    end
    if (delay == UNKNOWN) begin
      fail("first-slice latency from START is not resolved by the outputs");
      return;
    end
    if (resolved_start_delay == UNKNOWN) begin
      resolved_start_delay = delay;
      $display("first slice %0d core cycles after the START edge", delay + LATENCY);
    end else if (delay != resolved_start_delay) begin
      fail($sformatf("first-slice latency from START changed from %0d to %0d cycles",
                     resolved_start_delay + LATENCY, delay + LATENCY));
    end
    if (delay + LATENCY != FIRST_SLICE_FROM_START) begin
      fail($sformatf("first slice %0d core cycles after the START edge, calibrated %0d", delay + LATENCY,
                     FIRST_SLICE_FROM_START));
    end
  endtask

  // Timing-set access
  task automatic set_access(input int channel, input int index, input logic [1:0] command,
                            input logic [1:0] expect_response);
    write_register(REG_TSM_ADDR, {21'd0, 3'(channel), 8'(index)});
    write_register(REG_TSM_COMMAND, {30'd0, command}, 4'hF, expect_response);
  endtask

  task automatic write_set(input int channel, input int index, input logic [63:0] value,
                           input logic [1:0] expect_response = OKAY);
    write_register(REG_TSM_WDATA_LO, value[31:0]);
    write_register(REG_TSM_WDATA_HI, value[63:32]);
    set_access(channel, index, 2'b01, expect_response);
    if (expect_response == OKAY) begin
      set_image[channel][index] = value;
      set_known[channel][index] = 1'b1;
    end
  endtask

  task automatic read_set(input int channel, input int index, output logic [63:0] value);
    set_access(channel, index, 2'b10, OKAY);
    read_register(REG_TSM_RDATA_LO, value[31:0]);
    read_register(REG_TSM_RDATA_HI, value[63:32]);
  endtask

  task automatic check_set(input int channel, input int index);
    logic [63:0] value;
    read_set(channel, index, value);
    if (set_known[channel][index] && value !== set_image[channel][index]) begin
      fail($sformatf("timing set %0d of channel %0d reads %016h, expected %016h", index, channel, value,
                     set_image[channel][index]));
    end
  endtask

  // Loads a set only where the image differs
  task automatic load_set(input int channel, input int index, input logic [63:0] value);
    if (set_known[channel][index] && set_image[channel][index] === value) return;
    write_set(channel, index, value);
  endtask

  // Stream: two vectors in three words, written as each vector completes
  logic [63:0] stream_slot_word;
  int          stream_slot_limit;
  bit          stream_slot_taken;
  int          stream_requests;
  int          stream_completions;

  function automatic void stream_taken(logic [63:0] word);
    fill_triple[64*fill_words +: 64] = word;
    fill_words++;
    if (fill_words == 2) begin
      loop_image[fill_address] = fill_triple[95:0];
      loop_known[fill_address] = 1'b1;
      fill_address = (fill_address + 1) % 256;
    end else if (fill_words == 3) begin
      loop_image[fill_address] = fill_triple[191:96];
      loop_known[fill_address] = 1'b1;
      fill_address = (fill_address + 1) % 256;
      fill_words = 0;
    end
  endfunction

  task automatic stream_word(input logic [63:0] word, input int limit = 2000);
    stream_slot_word = word;
    stream_slot_limit = limit;
    stream_requests++;
    wait (stream_completions == stream_requests);
    if (stream_slot_taken) stream_taken(word);
  endtask

  // stream driver: valid from a falling edge, the handshake read at the rising edge
  initial begin
    stream_requests = 0;
    stream_completions = 0;
    forever begin
      longint give_up;
      bit taken;
      wait (stream_requests != stream_completions);
      vec_valid = 1'b1;
      vec_data = stream_slot_word;
      taken = 1'b0;
      give_up = cycle + stream_slot_limit;
      while (!taken) begin
        @(posedge clk_core);
        taken = vec_valid && vec_ready;
        @(negedge clk_core);
        if (!taken && cycle > give_up) begin
          fail("stream word not taken");
          break;
        end
      end
      vec_valid = 1'b0;
      stream_slot_taken = taken;
      stream_completions = stream_requests;
    end
  end

  task automatic fill_vectors(input int address, input logic [95:0] vectors[$]);
    write_register(REG_FILL_ADDR, 32'(address));
    stream_vectors(vectors);
  endtask

  task automatic stream_vectors(input logic [95:0] vectors[$]);
    logic [191:0] triple;
    if (fill_words != 0) fail("bench fill started inside a triple");
    for (int v = 0; v < vectors.size(); v += 2) begin
      triple[95:0] = vectors[v];
      triple[191:96] = (v + 1 < vectors.size()) ? vectors[v+1] : 96'h0;
      for (int w = 0; w < 3; w++) stream_word(triple[64*w +: 64]);
    end
    wait_cycles(8);
  endtask

  // TAP: TMS and TDI change on falling tck, TDO is read on rising tck
  logic [63:0] tap_slot_tms;
  logic [63:0] tap_slot_tdi;
  logic [63:0] tap_slot_tdo;
  int          tap_slot_length;
  int          tap_requests;
  int          tap_completions;

  task automatic tap_sequence(input int length, input logic [63:0] tms, input logic [63:0] tdi,
                              output logic [63:0] tdo);
    tap_slot_length = length;
    tap_slot_tms = tms;
    tap_slot_tdi = tdi;
    tap_requests++;
    wait (tap_completions == tap_requests);
    tdo = tap_slot_tdo;
  endtask

  initial begin
    tap_requests = 0;
    tap_completions = 0;
    forever begin
      wait (tap_requests != tap_completions);
      tap_slot_tdo = '0;
      for (int i = 0; i < tap_slot_length; i++) begin
        @(negedge tck);
        jtag_tms = tap_slot_tms[i];
        jtag_tdi = tap_slot_tdi[i];
        @(posedge tck);
        tap_slot_tdo[i] = jtag_tdo;
      end
      tap_completions = tap_requests;
    end
  end

  task automatic tap_reset();
    logic [63:0] unused;
    tap_sequence(7, 64'h3F, 64'h0, unused);
  endtask

  task automatic tap_idle(input int count);
    logic [63:0] unused;
    tap_sequence(count, 64'h0, 64'h0, unused);
  endtask

  // Scan from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic [63:0] tms;
    logic [63:0] tdi;
    logic [63:0] tdo;
    int head;
    tms = '0;
    tdi = '0;
    head = instruction ? 4 : 3;
    tms[0] = 1'b1;
    if (instruction) tms[1] = 1'b1;
    for (int i = 0; i < length; i++) tdi[head + i] = data_in[i];
    tms[head + length - 1] = 1'b1;
    tms[head + length] = 1'b1;
    tap_sequence(head + length + 2, tms, tdi, tdo);
    data_out = 32'(tdo >> head);
  endtask

  // Scan that stops after split bits, waits in Pause and resumes through Exit2
  task automatic tap_paused_scan(input bit instruction, input int length, input int split,
                                 input logic [31:0] data_in, output logic [31:0] data_out);
    logic [63:0] tms;
    logic [63:0] tdi;
    logic [63:0] tdo;
    int step;
    int first;
    int resume;
    tms = '0;
    tdi = '0;
    step = 0;
    tms[step++] = 1'b1;
    if (instruction) tms[step++] = 1'b1;
    tms[step++] = 1'b0;
    tms[step++] = 1'b0;
    first = step;
    for (int i = 0; i < split; i++) begin
      tdi[step] = data_in[i];
      tms[step++] = (i == split - 1);
    end
    tms[step++] = 1'b0;
    tms[step++] = 1'b0;
    tms[step++] = 1'b1;
    tms[step++] = 1'b0;
    resume = step;
    for (int i = split; i < length; i++) begin
      tdi[step] = data_in[i];
      tms[step++] = (i == length - 1);
    end
    tms[step++] = 1'b1;
    tms[step++] = 1'b0;
    tap_sequence(step, tms, tdi, tdo);
    data_out = '0;
    for (int i = 0; i < length; i++) data_out[i] = (i < split) ? tdo[first + i] : tdo[resume + i - split];
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %04b", captured[3:0]));
  endtask

  task automatic tap_data(input logic [3:0] code, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    tap_instruction(code);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic check_idcode();
    logic [31:0] value;
    tap_data(IR_IDCODE, 32, 32'h0, value);
    if (value !== IDCODE) fail($sformatf("IDCODE reads %08h", value));
  endtask

  task automatic read_bist_status(output logic [23:0] status);
    logic [31:0] value;
    tap_data(IR_BIST_STATUS, 24, 32'h0, value);
    status = value[23:0];
  endtask

  task automatic write_test_control(input logic [1:0] value);
    logic [31:0] unused;
    tap_data(IR_TEST_CTRL, 2, {30'd0, value}, unused);
  endtask

  // Stimulus
  function automatic logic [63:0] timing_set(int c0, int c1, int c2, int c3, int c4, int c5,
                                             int v0, int v1, int v2, int v3, int v4, int v5,
                                             logic [1:0] format, bit hold = 1'b0);
    int coarse[6];
    logic [3:0] vernier[6];
    coarse = '{c0, c1, c2, c3, c4, c5};
    vernier = '{v0[3:0], v1[3:0], v2[3:0], v3[3:0], v4[3:0], v5[3:0]};
    return make_timing_set(coarse, vernier, format, hold);
  endfunction

  function automatic logic [11:0] field(int index, bit compare, bit expect_level, bit drive,
                                        bit drive_level);
    return {8'(index), compare, expect_level, drive, drive_level};
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Six edges inside the cycle, surround by complement
  function automatic logic [63:0] random_workload_set();
    int coarse[6];
    logic [3:0] vernier[6];
    for (int pair = 0; pair < 3; pair++) begin
      coarse[2*pair] = random_range(0, 14);
      coarse[2*pair+1] = random_range(coarse[2*pair] + 1, 15);
    end
    foreach (vernier[k]) vernier[k] = 4'($urandom);
    return make_timing_set(coarse, vernier, FORMAT_SBC, 1'b0);
  endfunction

  function automatic logic [63:0] random_set(int max_coarse, int hold_percent);
    int coarse[6];
    logic [3:0] vernier[6];
    foreach (coarse[k]) coarse[k] = random_range(0, max_coarse);
    foreach (vernier[k]) vernier[k] = 4'($urandom);
    return make_timing_set(coarse, vernier, 2'($urandom), random_range(0, 99) < hold_percent);
  endfunction

  function automatic logic [95:0] random_vector(int sets, logic [95:0] previous);
    logic [95:0] vector;
    for (int c = 0; c < CHANNELS; c++) begin
      int index;
      do index = random_range(0, sets - 1); while (sets > 1 && index == int'(previous[12*c+4 +: 8]));
      vector[12*c +: 12] = {8'(index), 4'($urandom)};
    end
    return vector;
  endfunction

  task automatic program_run(input int period, input int loop_start, input int loop_end,
                             input int loop_count, input logic [7:0] enables);
    write_register(REG_PERIOD, 32'(period));
    write_register(REG_LOOP_START, 32'(loop_start));
    write_register(REG_LOOP_END, 32'(loop_end));
    write_register(REG_LOOP_COUNT, 32'(loop_count));
    write_register(REG_CHANNEL_EN, {24'd0, enables});
  endtask

  // One complete run: start, wait for the end, check STICKY
  task automatic run_pattern(input int period, input int loop_start, input int loop_end,
                             input int loop_count, input logic [7:0] enables);
    program_run(period, loop_start, loop_end, loop_count, enables);
    start_run();
    wait_stopped();
    check_start_latency();
    check_sticky();
  endtask

  // Bench start: the resets are released for a while and then asserted together, so
  // that the asynchronous clears see a falling edge from any start state. clk_axi is held
  // during an AXI reset, and a reset that is low from time zero would never act in a
  // two-state simulation.
  task automatic reset_all();
    repeat (5) @(posedge tck);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_cycles(RESET_GRACE);
    checking = 1'b1;
    wait_cycles(reset_cycles - RESET_GRACE);
    repeat (5) @(posedge tck);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    axi_rst_n = 1'b1;
    trst_n = 1'b1;
    wait_cycles(8);
    tap_reset();
  endtask

  // Full load: a workload of random surround-by-complement vectors at period 16
  task automatic load_workload(input int sets, input logic [7:0] load_channels);
    logic [95:0] vectors[$];
    logic [95:0] previous;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!load_channels[c]) continue;
      for (int s = 0; s < sets; s++) load_set(c, s, random_workload_set());
    end
    previous = '0;
    for (int v = 0; v < 256; v++) begin
      previous = random_vector(sets, previous);
      vectors.push_back(previous);
    end
    // the wrap from the last vector to the first must change the set too
    for (int c = 0; c < CHANNELS; c++) begin
      if (vectors[255][12*c+4 +: 8] == vectors[0][12*c+4 +: 8]) begin
        vectors[255][12*c+4 +: 8] = (vectors[0][12*c+4 +: 8] + 1) % sets;
        if (vectors[255][12*c+4 +: 8] == vectors[254][12*c+4 +: 8]) begin
          vectors[255][12*c+4 +: 8] = (vectors[0][12*c+4 +: 8] + 2) % sets;
        end
      end
    end
    fill_vectors(0, vectors);
  endtask

  task automatic sustained_run(input logic [7:0] enables, input int passes, input string label);
    real first_time;
    real last_time;
    longint first_cycle;
    longint last_cycle;
    real rate;

    program_run(16, 0, 255, passes, enables);
    start_run();
    wait_stopped();
    check_start_latency();
    check_sticky();
    if (model_sticky() != 0) fail($sformatf("model sets sticky bits %08h in the workload", model_sticky()));
    if (candidates[0].issued != 256 * passes) begin
      fail($sformatf("%0d vectors issued, expected %0d", candidates[0].issued, 256 * passes));
    end

    // vectors per microsecond on one channel, from the issue cycles and the clock period
    first_cycle = candidates[0].first_issue;
    last_cycle = candidates[0].last_issue;
    first_time = real'(first_cycle + LATENCY) * period_ns;
    last_time = real'(last_cycle + LATENCY + 1) * period_ns;
    rate = real'(candidates[0].issued) * 1000.0 / (last_time - first_time);
    $display("FIGURE %s_start_ns %0.1f", label, first_time);
    $display("FIGURE %s_end_ns %0.1f", label, last_time);
    if (label == "workload") $display("FIGURE mvectors_per_s %0.2f", rate);
    else $display("FIGURE %s_mvectors_per_s %0.2f", label, rate);
  endtask

  // Runs
  task automatic test_workload();
    load_workload(16, 8'hFF);
    sustained_run(8'hFF, 2, "workload");
  endtask

  task automatic test_two_partitions();
    // load into partitions that stay disabled, from cold idle
    write_register(REG_CHANNEL_EN, 32'h0F);
    load_workload(8, 8'hFF);
    sustained_run(8'h0F, 2, "two_partitions");

    // the disabled partitions then run with what they were given
    program_run(16, 0, 63, 1, 8'hFF);
    start_run();
    wait_stopped();
    check_start_latency();
    check_sticky();
    for (int c = 4; c < CHANNELS; c++) check_set(c, 3);
  endtask

  task automatic test_idle();
    logic [31:0] value;
    real begin_time;
    begin_time = $realtime;
    $display("FIGURE idle_start_ns %0.1f", begin_time);
    for (int step = 0; step < 48; step++) begin
      wait_cycles(60);
      case (step % 6)
        0: expect_register(REG_STATUS, 32'h0);
        1: write_register(REG_LOOP_COUNT, 32'(step));
        2: expect_register(REG_LOOP_COUNT, register_image[REG_LOOP_COUNT >> 2]);
        3: expect_register(REG_ID, IDCODE);
        4: write_register(REG_PERIOD, 32'(16 + step));
        default: check_register_image();
      endcase
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    read_register(REG_STICKY, value);
    if (value !== 32'h0) fail($sformatf("STICKY reads %08h after reset", value));
  endtask

  // Registers, errors and the requests that meet
  task automatic test_control();
    logic [31:0] value;
    logic [95:0] vectors[$];
    logic [63:0] set;
    int words_before;

    // reset values of every register
    check_register_image();
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_STICKY, 32'h0);
    expect_register(REG_BIST_RESULT, 32'h0);
    expect_register(REG_TSM_RDATA_LO, 32'h0);
    expect_register(REG_TSM_RDATA_HI, 32'h0);

    // unmapped addresses
    read_register(8'h48, value, SLVERR);
    if (value !== 32'h0) fail($sformatf("unmapped read returns %08h", value));
    read_register(8'hFC, value, SLVERR);
    if (value !== 32'h0) fail($sformatf("unmapped read returns %08h", value));
    write_register(8'h80, 32'hFFFF_FFFF, 4'hF, SLVERR);

    // field widths and byte strobes
    write_register(REG_PERIOD, 32'hFFFF_FFFF);
    write_register(REG_LOOP_START, 32'hFFFF_FF5A);
    write_register(REG_LOOP_END, 32'hFFFF_FFA5);
    write_register(REG_LOOP_COUNT, 32'hFFFF_1234);
    write_register(REG_CHANNEL_EN, 32'hFFFF_FF3C);
    write_register(REG_FILL_ADDR, 32'hFFFF_FF77);
    write_register(REG_TSM_ADDR, 32'hFFFF_FFFF);
    write_register(REG_TSM_WDATA_LO, 32'h89AB_CDEF);
    write_register(REG_TSM_WDATA_HI, 32'h0123_4567);
    check_register_image();
    write_register(REG_TSM_WDATA_LO, 32'h1122_3344, 4'b0101);
    write_register(REG_TSM_WDATA_HI, 32'hFFEE_DDCC, 4'b1010);
    write_register(REG_TSM_ADDR, 32'h0000_0312, 4'b0010);
    write_register(REG_LOOP_COUNT, 32'h0000_AB00, 4'b0010);
    check_register_image();
    // read-only registers ignore writes; the response is not specified
    begin
      logic [1:0] response;
      bit aborted;
      axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, response, aborted);
      axi_write(REG_ID, 32'h0, 4'hF, response, aborted);
      axi_write(REG_STICKY, 32'hFFFF_FFFF, 4'hF, response, aborted);
      axi_write(REG_BIST_RESULT, 32'hFFFF_FFFF, 4'hF, response, aborted);
      axi_write(REG_TSM_RDATA_LO, 32'hFFFF_FFFF, 4'hF, response, aborted);
    end
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_ID, IDCODE);
    expect_register(REG_STICKY, 32'h0);
    expect_register(REG_BIST_RESULT, 32'h0);
    expect_register(REG_TSM_RDATA_LO, 32'h0);

    // period below 16 is refused and leaves the register
    write_register(REG_PERIOD, 32'd40);
    write_register(REG_PERIOD, 32'd15, 4'hF, SLVERR);
    write_register(REG_PERIOD, 32'd0, 4'hF, SLVERR);
    expect_register(REG_PERIOD, 32'd40);
    write_register(REG_PERIOD, 32'd16);
    write_register(REG_PERIOD, 32'd65535);
    expect_register(REG_PERIOD, 32'd65535);

    // a command acts only on byte 0
    program_run(16, 0, 3, 1, 8'hFF);
    write_register(REG_CONTROL, 32'h0000_0101, 4'b0010);
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h0);
    begin
      logic [1:0] response;
      bit aborted;
      axi_write(REG_TSM_COMMAND, 32'h0000_0303, 4'b1110, response, aborted);
    end
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_TSM_RDATA_LO, 32'h0);

    // registers of one byte ignore a write without byte 0
    write_register(REG_LOOP_START, 32'h1111_1111, 4'b1110);
    write_register(REG_LOOP_END, 32'h2222_2222, 4'b1110);
    write_register(REG_CHANNEL_EN, 32'h0, 4'b1110);
    write_register(REG_FILL_ADDR, 32'h3333_3333, 4'b1110);
    check_register_image();

    // write and read in the same clk_axi cycle: the write goes first
    fork
      write_register(REG_LOOP_COUNT, 32'h0000_0777);
      begin
        logic [1:0] response;
        bit aborted;
        axi_read(REG_LOOP_COUNT, value, response, aborted);
        if (response !== OKAY || value !== 32'h777) begin
          fail($sformatf("read beside a write returns %08h (response %0d), expected the written value",
                         value, response));
        end
      end
    join

    // coarse range: 48 is taken, 49 refused on every edge, and the SRAM is left alone
    set = timing_set(48, 48, 48, 48, 48, 48, 1, 2, 3, 4, 5, 6, FORMAT_RZ);
    set[63] = 1'b1;
    write_set(5, 200, set);
    check_set(5, 200);
    for (int k = 0; k < 6; k++) begin
      logic [63:0] bad;
      bad = set;
      bad[10*k+4 +: 6] = 6'd49 + 6'(k * 2);
      write_set(5, 200, bad, SLVERR);
      expected_error |= ERROR_TSM_RANGE;
    end
    write_set(6, 1, timing_set(63, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, FORMAT_NRZ), SLVERR);
    check_set(5, 200);
    expect_error_bits();
    write_register(REG_ERROR, 32'h0);
    write_register(REG_ERROR, 32'hFFFF_FFFF, 4'b1110);
    expect_error_bits();
    clear_errors();

    // fill address steps per vector, and a partial triple shows in STATUS
    for (int c = 0; c < CHANNELS; c++) begin
      load_set(c, 0, timing_set(1, 9, 2, 6, 3, 12, 4, 5, 6, 7, 8, 9, FORMAT_NRZ));
      load_set(c, 1, timing_set(0, 15, 4, 12, 5, 10, 1, 3, 5, 7, 9, 11, FORMAT_SBC));
      load_set(c, 2, timing_set(20, 30, 18, 26, 22, 40, 2, 4, 6, 8, 10, 12, FORMAT_RZ));
      load_set(c, 3, timing_set(2, 5, 2, 40, 33, 37, 15, 14, 13, 12, 11, 10, FORMAT_RO));
    end
    for (int v = 0; v < 20; v++) begin
      logic [95:0] vector;
      for (int c = 0; c < CHANNELS; c++) vector[12*c +: 12] = {8'((v + c) % 4), 4'($urandom)};
      vectors.push_back(vector);
    end
    fill_vectors(250, vectors);
    expect_register(REG_FILL_ADDR, 32'(fill_address));
    stream_word(64'h0123_4567_89AB_CDEF);
    wait_cycles(4);
    expect_register(REG_STATUS, STATUS_FILL_PARTIAL);
    stream_word(64'h0);
    stream_word(64'h0);
    wait_cycles(8);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_FILL_ADDR, 32'(fill_address));

    // a loop across the wrap of the address, period 24
    run_pattern(24, 250, 11, 2, 8'hFF);

    // running: writes are kept for the next START, accesses and stream words are refused
    program_run(16, 250, 13, 0, 8'hA5);
    start_run();
    wait_cycles(40);
    expect_register(REG_STATUS, STATUS_RUNNING);
    write_register(REG_CHANNEL_EN, 32'h5A);
    write_register(REG_PERIOD, 32'd19);
    start_run(1'b0);
    set_access(2, 0, 2'b01, SLVERR);
    expected_error |= ERROR_TSM_REFUSED;
    set_access(2, 0, 2'b10, SLVERR);
    vec_valid = 1'b1;
    vec_data = 64'hFFFF_FFFF_FFFF_FFFF;
    repeat (24) begin
      @(posedge clk_core);
      if (vec_ready) fail("vec_ready high while running");
      @(negedge clk_core);
    end
    vec_valid = 1'b0;
    expect_register(REG_CHANNEL_EN, 32'h5A);
    wait_cycles(100);
    stop_run();
    wait_stopped();
    check_start_latency();
    check_sticky();
    write_register(REG_CONTROL, 32'h2);
    expect_error_bits();
    clear_errors();
    check_set(2, 0);

    // the next START takes the stored values and clears the tails
    write_register(REG_LOOP_COUNT, 32'd3);
    start_run();
    wait_stopped();
    check_start_latency();
    check_sticky();

    // a START while stream words are being taken waits for the loop-buffer write, and the
    // words after it complete their triple once the run has stopped
    program_run(16, 0, 13, 2, 8'hFF);
    write_register(REG_FILL_ADDR, 32'd100);
    vectors.delete();
    for (int v = 0; v < 20; v++) vectors.push_back(random_vector(4, '0));
    words_before = stream_completions;
    fork
      stream_vectors(vectors);
      begin
        int normal_delay;
        int waited;
        normal_delay = resolved_start_delay;
        wait (stream_completions >= words_before + 3);
        foreach (candidates[i]) candidates[i].start_delay = UNKNOWN;
        start_run();
        wait_stopped();
        check_sticky();
        waited = candidates[0].start_delay;
        foreach (candidates[i]) begin
          if (candidates[i].start_delay != waited) waited = UNKNOWN;
          candidates[i].start_delay = normal_delay;
        end
        if (waited <= normal_delay || waited > normal_delay + 8) begin
          fail($sformatf("START beside a fill acted after %0d cycles, %0d without one", waited, normal_delay));
        end
      end
    join
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_FILL_ADDR, 32'd120);
    run_pattern(16, 100, 119, 1, 8'hFF);

    // a channel disabled then enabled again shows no stale slice
    program_run(17, 250, 5, 0, 8'hFB);
    start_run();
    wait_cycles(60);
    write_register(REG_CHANNEL_EN, 32'hFF);
    stop_run();
    wait_stopped();
    check_sticky();
    program_run(16, 252, 3, 1, 8'hFF);
    start_run();
    wait_stopped();
    check_sticky();
    check_register_image();
  endtask

  // Directed edge cases; each channel carries its own case
  task automatic test_edges();
    logic [95:0] vectors[$];
    logic [63:0] sets[CHANNELS][4];
    logic [31:0] sticky;

    // period 16: complement, conflict, sub-slice pulses, strobe cut, formats
    sets[0][0] = timing_set(0, 15, 4, 12, 0, 0, 0, 0, 3, 7, 0, 0, FORMAT_SBC);
    sets[0][1] = sets[0][0];
    sets[1][0] = timing_set(0, 4, 0, 0, 18, 20, 0, 0, 0, 0, 5, 6, FORMAT_NRZ);
    sets[1][1] = timing_set(0, 4, 10, 0, 10, 12, 0, 0, 0, 0, 7, 8, FORMAT_NRZ);
    sets[2][0] = timing_set(0, 4, 0, 0, 5, 5, 0, 0, 0, 0, 2, 9, FORMAT_NRZ);
    sets[2][1] = timing_set(0, 4, 0, 0, 9, 3, 0, 0, 0, 0, 4, 6, FORMAT_NRZ);
    sets[3][0] = timing_set(0, 10, 7, 3, 0, 0, 1, 2, 6, 11, 0, 0, FORMAT_RZ);
    sets[3][1] = timing_set(3, 3, 8, 8, 0, 0, 1, 2, 6, 11, 0, 0, FORMAT_RO);
    sets[4][0] = timing_set(0, 4, 0, 0, 20, 24, 0, 0, 3, 0, 5, 6, FORMAT_NRZ);
    sets[4][1] = sets[4][0];
    sets[5][0] = timing_set(0, 15, 0, 9, 2, 6, 1, 1, 7, 8, 3, 4, FORMAT_SBC);
    sets[5][1] = timing_set(1, 14, 5, 30, 0, 0, 2, 3, 9, 10, 0, 0, FORMAT_RO);
    sets[6][0] = timing_set(2, 8, 3, 0, 0, 0, 2, 5, 6, 0, 0, 0, FORMAT_NRZ, 1'b1);
    sets[6][1] = timing_set(0, 6, 1, 0, 4, 7, 0, 9, 3, 0, 1, 2, FORMAT_NRZ);
    sets[7][0] = timing_set(0, 4, 2, 0, 18, 26, 0, 0, 1, 0, 5, 6, FORMAT_NRZ);
    sets[7][1] = timing_set(0, 12, 4, 8, 0, 0, 3, 4, 9, 11, 0, 0, FORMAT_RZ);
    for (int c = 0; c < CHANNELS; c++) begin
      load_set(c, 0, sets[c][0]);
      load_set(c, 1, sets[c][1]);
    end
    vectors.delete();
    for (int v = 0; v < 6; v++) vectors.push_back('0);
    for (int v = 0; v < 6; v++) begin
      bit odd;
      odd = v % 2;
      vectors[v][11:0] = field(0, 0, 0, v < 4, !odd);
      vectors[v][23:12] = field(odd, 1, 0, 0, 0);
      vectors[v][35:24] = field(odd, 1, v % 3 == 0, 0, 0);
      vectors[v][47:36] = field(odd, 0, 0, 1, 1);
      vectors[v][59:48] = field(0, 1, !odd, 0, 0);
      vectors[v][71:60] = field(odd, 0, 0, 1, v < 3);
      vectors[v][83:72] = field(v >= 3, v == 5, 1, v < 3, 1);
      vectors[v][95:84] = field(odd, !odd, 1, odd, 1);
    end
    vectors[5][83:72] = field(1, 0, 1, 0, 0);
    fill_vectors(0, vectors);
    run_pattern(16, 0, 5, 1, 8'hFF);
    sticky = model_sticky();
    if (sticky[16] || !sticky[17] || !sticky[10] || !sticky[11] || !sticky[28] || !sticky[31]) begin
      fail($sformatf("model sticky %08h misses a directed case", sticky));
    end

    // period 17: phases 0 to 15, coarse 48 at phase 15 lands in slice 63, widened close in 64
    for (int c = 0; c < CHANNELS; c++) begin
      load_set(c, 2, timing_set(48, 48, 48, 47, 48, 48, 1, 2, 3, 4, 5, 6, c % 4));
      load_set(c, 3, random_set(48, 0));
    end
    vectors.delete();
    for (int v = 0; v < 16; v++) begin
      logic [95:0] vector;
      for (int c = 0; c < CHANNELS; c++) begin
        vector[12*c +: 12] = (c < 4) ? field(2, c[0], v[0], 1, !v[0]) : field(3 - (v % 2), v[1], v[0], v[2], v[3]);
      end
      vectors.push_back(vector);
    end
    fill_vectors(0, vectors);
    run_pattern(17, 0, 15, 1, 8'hFF);
    sticky = model_sticky();
    if (sticky[7:0] != 0 || sticky[11:8] != 4'hF) fail($sformatf("model sticky %08h at phase 15", sticky));

    // A strobe that opens after the next vector's data takeover is cut. The cut counts
    // even where a later vector's strobe then covers the cut slices.
    for (int c = 0; c < CHANNELS; c++) begin
      if (c % 2 == 0) begin
        load_set(c, 0, timing_set(0, 15, 0, 0, 30, 34, 0, 0, 1, 0, 3, 4, FORMAT_NRZ));
        load_set(c, 1, timing_set(0, 15, 2, 0, 0, 0, 0, 0, 5, 0, 0, 0, FORMAT_NRZ));
      end else begin
        load_set(c, 0, timing_set(0, 15, 0, 0, 40, 44, 0, 0, 1, 0, 6, 7, FORMAT_NRZ));
        load_set(c, 1, timing_set(0, 15, 1, 0, 0, 0, 0, 0, 5, 0, 0, 0, FORMAT_NRZ));
        load_set(c, 2, timing_set(0, 15, 8, 0, 8, 12, 0, 0, 2, 0, 9, 10, FORMAT_NRZ));
      end
    end
    vectors.delete();
    for (int v = 0; v < 4; v++) vectors.push_back('0);
    for (int c = 0; c < CHANNELS; c += 2) begin
      vectors[0][12*c +: 24] = {field(0, 1, 1, 0, 0), field(0, 1, 1, 0, 0)};
      vectors[1][12*c +: 24] = {field(1, 0, 0, 1, 0), field(1, 0, 0, 1, 0)};
      vectors[2][12*c +: 24] = {field(2, 1, 0, 0, 0), field(1, 0, 0, 0, 0)};
      vectors[3][12*c +: 24] = {field(1, 0, 0, 0, 0), field(1, 0, 0, 0, 0)};
    end
    fill_vectors(0, vectors);
    run_pattern(16, 0, 3, 1, 8'hFF);
    sticky = model_sticky();
    if (sticky[31:24] != 8'hFF) fail($sformatf("model sticky %08h for the strobe cut cases", sticky));

    // a cut of an open strobe falls with vernier 0, on every channel
    for (int c = 0; c < CHANNELS; c++) begin
      load_set(c, 4, timing_set(0, 15, 0, 0, 14, 24, 0, 0, 1, 0, 3, 4, FORMAT_NRZ));
      load_set(c, 5, timing_set(0, 15, 2, 0, 0, 0, 0, 0, 5, 0, 0, 0, FORMAT_NRZ));
    end
    vectors.delete();
    for (int v = 0; v < 4; v++) vectors.push_back('0);
    for (int c = 0; c < CHANNELS; c++) begin
      vectors[0][12*c +: 12] = field(4, 1, 1, 0, 0);
      vectors[1][12*c +: 12] = field(5, 0, 0, 1, c[0]);
      vectors[2][12*c +: 12] = field(4, 1, c[1], 0, 0);
      vectors[3][12*c +: 12] = field(5, 0, 0, 1, 0);
    end
    fill_vectors(0, vectors);
    run_pattern(16, 0, 3, 1, 8'hFF);
    sticky = model_sticky();
    if (sticky[31:24] != 8'hFF) fail($sformatf("model sticky %08h for the open strobe cuts", sticky));

    // two transitions of one direction in a cycle, the earlier with vernier 0, on every
    // mask: no conflict
    for (int c = 0; c < CHANNELS; c++) begin
      load_set(c, 6, timing_set(16, 20, 18, 20, 18, 20, 0, 0, 0, 0, 0, 0, FORMAT_RZ));
      load_set(c, 7, timing_set(8, 14, 10, 12, 10, 12, 2, 9, 3, 4, 6, 7, FORMAT_RZ));
    end
    vectors.delete();
    for (int v = 0; v < 4; v++) begin
      logic [95:0] vector;
      for (int c = 0; c < CHANNELS; c++) vector[12*c +: 12] = field(6 + v % 2, 1, 1, 1, 1);
      vectors.push_back(vector);
    end
    fill_vectors(0, vectors);
    run_pattern(16, 0, 3, 1, 8'hFF);
    sticky = model_sticky();
    if (sticky != 32'h0) fail($sformatf("model sticky %08h for transitions after a vernier 0", sticky));

    // the earlier transition at every slice: rises at k and 14, falls at k + 1 and 15,
    // on all three masks
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k <= 12; k++) begin
        load_set(c, 20 + k, timing_set(16 + k, 17 + k, 16 + k, 17 + k, 16 + k, 17 + k, 0, 0, 0, 0, 0, 0, FORMAT_RZ));
      end
      load_set(c, 33, timing_set(14, 15, 14, 15, 14, 15, 2, 9, 3, 4, 6, 7, FORMAT_RZ));
    end
    vectors.delete();
    for (int k = 0; k <= 12; k++) begin
      logic [95:0] vector;
      for (int c = 0; c < CHANNELS; c++) vector[12*c +: 12] = field(20 + k, 1, 1, 1, 1);
      vectors.push_back(vector);
      for (int c = 0; c < CHANNELS; c++) vector[12*c +: 12] = field(33, 1, 1, 1, 1);
      vectors.push_back(vector);
    end
    fill_vectors(0, vectors);
    run_pattern(16, 0, 25, 1, 8'hFF);
    sticky = model_sticky();
    if (sticky != 32'h0) fail($sformatf("model sticky %08h for the transition sweep", sticky));

    // cuts at every slice of the window: a long strobe, then a vector that takes the
    // data mask at phase + 0, 16 or 30, at every phase. The cut at phase + 30 shows only
    // where no later strobe opens first, so three idle vectors follow it.
    for (int c = 0; c < CHANNELS; c++) begin
      load_set(c, 40, timing_set(0, 15, 0, 0, 0, 48, 0, 0, 1, 0, 3, 4, FORMAT_NRZ));
      load_set(c, 41, timing_set(0, 15, 0, 0, 0, 0, 2, 5, 6, 0, 0, 0, FORMAT_NRZ));
      load_set(c, 42, timing_set(0, 15, 16, 0, 0, 0, 2, 5, 6, 0, 0, 0, FORMAT_NRZ));
      load_set(c, 43, timing_set(0, 15, 30, 0, 0, 0, 2, 5, 6, 0, 0, 0, FORMAT_NRZ));
    end
    vectors.delete();
    for (int taker = 41; taker <= 42; taker++) begin
      for (int block = 0; block < 2; block++) begin
        logic [95:0] vector;
        for (int pair = 0; pair < 8; pair++) begin
          for (int c = 0; c < CHANNELS; c++) vector[12*c +: 12] = field(40, 1, 1, 0, 0);
          vectors.push_back(vector);
          for (int c = 0; c < CHANNELS; c++) vector[12*c +: 12] = field(taker, 0, 0, 1, c[0]);
          vectors.push_back(vector);
        end
        for (int c = 0; c < CHANNELS; c++) vector[12*c +: 12] = field(40, 0, 0, 0, 0);
        vectors.push_back(vector);
      end
    end
    for (int group = 0; group < 16; group++) begin
      logic [95:0] vector;
      for (int c = 0; c < CHANNELS; c++) vector[12*c +: 12] = field(40, 1, 1, 0, 0);
      vectors.push_back(vector);
      for (int c = 0; c < CHANNELS; c++) vector[12*c +: 12] = field(43, 0, 0, 1, c[0]);
      vectors.push_back(vector);
      for (int c = 0; c < CHANNELS; c++) vector[12*c +: 12] = field(40, 0, 0, 0, 0);
      repeat (3) vectors.push_back(vector);
    end
    fill_vectors(0, vectors);
    run_pattern(17, 0, vectors.size() - 1, 1, 8'hFF);

    // period 160 with drive hold: enable stays high until a vector that does not drive
    for (int c = 0; c < CHANNELS; c++) begin
      load_set(c, 0, timing_set(2, 8, 3, 0, 0, 0, 2, 5, 6, 0, 0, 0, FORMAT_NRZ, 1'b1));
      load_set(c, 1, timing_set(0, 6, 1, 0, 4, 7, 0, 9, 3, 0, 1, 2, FORMAT_NRZ));
    end
    vectors.delete();
    for (int v = 0; v < 5; v++) begin
      logic [95:0] vector;
      for (int c = 0; c < CHANNELS; c++) begin
        vector[12*c +: 12] = (v < 2 || (v >= 3 && c[0])) ? field(0, 0, 0, 1, v[0] ^ c[1]) : field(1, c[2], 1, 0, 0);
      end
      vectors.push_back(vector);
    end
    fill_vectors(0, vectors);
    run_pattern(160, 0, 4, 1, 8'hFF);

    // a START after a run that ended with a held enable starts from idle masks
    run_pattern(160, 0, 4, 1, 8'hFF);
  endtask

  // Random sets of every format at several periods, some runs ended by STOP
  task automatic test_random();
    logic [95:0] vectors[$];
    logic [95:0] previous;
    int periods[12] = '{16, 17, 20, 31, 48, 70, 16, 18, 24, 33, 40, 100};
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < 8; s++) load_set(c, s, random_set(48, 10));
    end
    previous = '0;
    for (int v = 0; v < 64; v++) begin
      previous = random_vector(8, previous);
      vectors.push_back(previous);
    end
    fill_vectors(0, vectors);
    for (int r = 0; r < 12; r++) begin
      int first;
      int last;
      logic [7:0] enables;
      first = random_range(0, 30);
      last = random_range(first + 4, 63);
      enables = (r == 0) ? 8'hFF : 8'($urandom);
      if (r % 3 == 2) begin
        program_run(periods[r], first, last, 0, enables);
        start_run();
        wait_cycles(random_range(30, 200));
        stop_run();
        wait_stopped();
        check_sticky();
      end else begin
        run_pattern(periods[r], first, last, random_range(1, 2), enables);
      end
    end
  endtask

  // Core reset alone, in mid-traffic
  task automatic test_reset_core();
    logic [31:0] value;
    logic [95:0] vectors[$];
    logic [1:0] response;
    bit aborted;
    logic [31:0] sticky;

    // STICKY keeps the bits of the last run through a core reset alone
    for (int c = 0; c < CHANNELS; c++) load_set(c, 0, timing_set(0, 4, 0, 0, 5, 5, 0, 0, 0, 0, 2, 9, FORMAT_NRZ));
    for (int v = 0; v < 2; v++) vectors.push_back({CHANNELS{field(0, 1, 1, 0, 0)}});
    fill_vectors(100, vectors);
    run_pattern(16, 100, 101, 1, 8'hFF);
    read_register(REG_STICKY, sticky);
    if (sticky == 32'h0) fail("the run before the core reset set no sticky bit");
    rst_core_n = 1'b0;
    wait_cycles(8);
    rst_core_n = 1'b1;
    wait_cycles(8);
    expect_register(REG_STICKY, sticky);
    vectors.delete();

    load_workload(8, 8'hFF);
    program_run(20, 0, 255, 0, 8'hFF);
    start_run();
    wait_cycles(150);
    rst_core_n = 1'b0;
    wait_cycles(8);
    read_register(REG_STATUS, value);
    if ((value & STATUS_CORE_RESET) == 0) fail($sformatf("STATUS %08h without CORE_RESET in core reset", value));
    check_register_image();
    fill_words = 0;
    write_register(REG_FILL_ADDR, 32'd40);

    // first cycle after the reset: a stream word
    vectors.delete();
    for (int v = 0; v < 4; v++) vectors.push_back(random_vector(8, '0));
    rst_core_n = 1'b1;
    stream_vectors(vectors);
    wait_cycles(8);
    expect_register(REG_STATUS, 32'h0);

    // a triple left incomplete by the reset is dropped
    stream_word(64'hDEAD_BEEF_DEAD_BEEF);
    wait_cycles(4);
    expect_register(REG_STATUS, STATUS_FILL_PARTIAL);
    rst_core_n = 1'b0;
    wait_cycles(6);
    rst_core_n = 1'b1;
    fill_words = 0;
    wait_cycles(4);
    expect_register(REG_STATUS, 32'h0);
    vectors.delete();
    for (int v = 0; v < 2; v++) vectors.push_back(random_vector(8, '0));
    fill_vectors(44, vectors);
    run_pattern(16, 40, 45, 2, 8'hFF);

    // an access in flight when the core reset comes ends with SLVERR
    write_register(REG_TSM_WDATA_LO, 32'h1234_5678);
    write_register(REG_TSM_WDATA_HI, 32'h0000_0ABC);
    write_register(REG_TSM_ADDR, 32'h0000_0107);
    fork
      begin
        logic [1:0] got;
        bit lost;
        axi_write(REG_TSM_COMMAND, 32'h1, 4'hF, got, lost);
        if (lost || got !== SLVERR) fail($sformatf("access in flight at core reset: response %0d", got));
      end
      begin
        @(posedge clk_core);
        while (!(s_axi_wvalid && s_axi_wready && axi_phase)) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b0;
      end
    join
    expected_error |= ERROR_TSM_ABORTED;
    set_known[1][7] = 1'b0;

    // an access while the core is held in reset
    set_access(3, 5, 2'b10, SLVERR);
    expect_error_bits();
    clear_errors();
    write_register(REG_TSM_ADDR, 32'h0000_0107);

    // a timing-set access that starts in the cycle in which the reset ends
    fork
      write_register(REG_TSM_COMMAND, 32'h1);
      begin
        wait (s_axi_awvalid || s_axi_wvalid);
        rst_core_n = 1'b1;
      end
    join
    set_image[1][7] = {32'h0000_0ABC, 32'h1234_5678};
    set_known[1][7] = 1'b1;
    check_set(1, 7);
    check_set(3, 5);
    expect_error_bits();
    run_pattern(16, 0, 99, 1, 8'hFF);
    check_register_image();
  endtask

  // AXI reset alone, in mid-traffic
  task automatic test_reset_axi();
    logic [31:0] value;
    logic [63:0] set;
    logic [1:0] response;
    bit aborted;

    load_workload(8, 8'hFF);
    program_run(16, 0, 255, 0, 8'hF7);
    start_run();
    wait_cycles(200);

    // reset during a read: the core stops with drain from its own copies
    fork
      begin
        axi_read(REG_STATUS, value, response, aborted);
        if (!aborted) fail("read across the AXI reset completed");
      end
      begin
        wait_cycles(3);
        axi_rst_n = 1'b0;
        push_event(ACTION_AXI_STOP, cycle);
        axi_idle_outputs();
        wait_cycles(6);
        axi_rst_n = 1'b1;
      end
    join
    reset_register_image();

    // first cycle after the reset: a register access
    expect_register(REG_PERIOD, 32'd16);
    check_register_image();
    wait_stopped();
    check_sticky();

    // restart after the AXI reset: idle masks, no stale slice
    run_pattern(16, 0, 40, 1, 8'hFF);

    // an AXI reset just after START stops the run before its first vector. A STOP
    // written through CONTROL cannot come this early: it reaches the core at least ten
    // cycles after the START, and the first vector issues within nine. The START's
    // response is taken at once, so that the reset lands in time whatever the seed.
    program_run(16, 0, 255, 0, 8'hFF);
    axi_steady = 1'b1;
    start_run();
    axi_steady = 1'b0;
    begin
      longint written_at;
      written_at = write_handshake_cycle;
      axi_rst_n = 1'b0;
      push_event(ACTION_AXI_STOP, cycle);
      axi_idle_outputs();
      wait_cycles(4);
      axi_rst_n = 1'b1;
      reset_register_image();
      wait_stopped();
      check_sticky();
      foreach (candidates[i]) begin
        if (candidates[i].last_issue >= written_at) begin
          fail($sformatf("a vector issued before the AXI reset stopped the run (%s)", candidates[i].label()));
          break;
        end
      end
    end

    // a short reset during a started timing-set read, then another read at once
    set_access(2, 5, 2'b10, OKAY);
    write_register(REG_TSM_ADDR, {21'd0, 3'd4, 8'd6});
    fork
      begin
        logic [1:0] got;
        bit lost;
        axi_write(REG_TSM_COMMAND, 32'h2, 4'hF, got, lost);
      end
      begin
        @(posedge clk_core);
        while (!(s_axi_wvalid && s_axi_wready && axi_phase)) @(posedge clk_core);
        @(negedge clk_core);
        @(negedge clk_core);
        axi_rst_n = 1'b0;
        push_event(ACTION_AXI_STOP, cycle);
        axi_idle_outputs();
        wait_cycles(2);
        axi_rst_n = 1'b1;
      end
    join
    reset_register_image();
    read_set(6, 3, set);
    if (set !== set_image[6][3]) fail($sformatf("read after a short AXI reset returns %016h, expected %016h",
                                                set, set_image[6][3]));
    check_set(4, 6);

    // a write across the reset: the old response is dropped and the set keeps its value
    write_register(REG_TSM_WDATA_LO, 32'hFFFF_FFFF);
    write_register(REG_TSM_ADDR, {21'd0, 3'd2, 8'd4});
    fork
      begin
        logic [1:0] got;
        bit lost;
        axi_write(REG_TSM_COMMAND, 32'h1, 4'hF, got, lost);
      end
      begin
        @(posedge clk_core);
        while (!(s_axi_awvalid && axi_phase)) @(posedge clk_core);
        @(negedge clk_core);
        axi_rst_n = 1'b0;
        push_event(ACTION_AXI_STOP, cycle);
        axi_idle_outputs();
        wait_cycles(4);
        axi_rst_n = 1'b1;
      end
    join
    reset_register_image();
    set_known[2][4] = 1'b0;
    check_set(0, 0);
    write_set(2, 4, timing_set(3, 9, 4, 8, 5, 7, 1, 2, 3, 4, 5, 6, FORMAT_RZ));
    check_set(2, 4);
    check_register_image();
    run_pattern(16, 0, 60, 1, 8'hFF);
  endtask

  // AXI accesses in test mode with scan_en low, at the test clock, then back to the
  // functional clock
  task automatic test_mode_access();
    logic [31:0] value;
    logic [23:0] status;
    logic [1:0] response;
    bit aborted;
    real functional_period;

    write_test_control(2'b01);
    @(negedge clk_core);
    axi_test_clock = 1'b1;
    functional_period = period_ns;
    period_ns = TEST_PERIOD_NS;
    wait_cycles(4);

    // registers and responses as in functional mode
    expect_register(REG_ID, IDCODE);
    expect_register(REG_STATUS, 32'h0);
    write_register(REG_PERIOD, 32'd40);
    write_register(REG_PERIOD, 32'd15, 4'hF, SLVERR);
    write_register(REG_LOOP_START, 32'h0000_1234, 4'h1);
    write_register(REG_TSM_WDATA_HI, 32'hA5C3_0F96, 4'h6);
    write_register(REG_CHANNEL_EN, 32'h5A);
    write_register(REG_ERROR, 32'h1F);
    read_register(8'h48, value, SLVERR);
    if (value !== 32'h0) fail($sformatf("unmapped read in test mode returns %08h", value));
    write_register(8'h4C, 32'h1, 4'hF, SLVERR);
    check_register_image();

    // timing-set accesses, the range check included
    write_set(3, 9, timing_set(2, 11, 4, 9, 6, 13, 7, 1, 12, 3, 9, 5, FORMAT_RO));
    check_set(3, 9);
    write_set(3, 9, timing_set(2, 11, 4, 9, 6, 16 * MERGE_WINDOW + 1, 0, 0, 0, 0, 0, 0, FORMAT_NRZ), SLVERR);
    expected_error |= ERROR_TSM_RANGE;
    expect_error_bits();
    check_set(3, 9);

    // a command acts only if axi_phase is high in the first cycle of its response
    for (int k = 0; k < 4; k++) begin
      int previous_address;
      previous_address = fill_address;
      write_register(REG_FILL_ADDR, 32'(8'h30 + k));
      if (!response_phase) fill_address = previous_address;
      $display("cycle %0d: FILL_ADDR write in test mode, axi_phase %b with the response", cycle, response_phase);
      expect_register(REG_FILL_ADDR, 32'(fill_address));
    end

    // the AXI reset pin clears the slave at once, in the middle of a write
    fork
      begin
        test_clock_write(REG_LOOP_END, 32'h77, 4'hF, response, aborted);
        if (!aborted) fail("write across the AXI reset in test mode completed");
      end
      begin
        @(negedge clk_core);
        while (!s_axi_awready && !s_axi_wready) @(negedge clk_core);
        axi_rst_n = 1'b0;
        #1;
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
          fail("AXI ready or valid still high after axi_rst_n fell in test mode");
        end
        wait_cycles(2);
        axi_rst_n = 1'b1;
      end
    join
    reset_register_image();

    // first access after the release
    expect_register(REG_PERIOD, 32'd16);
    check_register_image();

    // back to the functional clock
    write_test_control(2'b00);
    @(negedge clk_core);
    axi_test_clock = 1'b0;
    period_ns = functional_period;
    tap_idle(4);
    read_bist_status(status);
    if (status !== 24'h00_0000) fail($sformatf("BIST_STATUS %06h after test mode was cleared", status));
    write_register(REG_LOOP_COUNT, 32'd3);
    check_register_image();
    check_set(3, 9);
  endtask

  // TAP reset alone, in mid-traffic
  task automatic test_reset_tap();
    logic [31:0] value;
    logic [23:0] status;
    logic [63:0] unused;

    check_idcode();

    // BYPASS, and unused codes select it
    tap_data(IR_BYPASS, 8, 32'hA5, value);
    if (value[7:0] !== 8'h4A) fail($sformatf("BYPASS shifts out %02h", value[7:0]));
    tap_data(4'b0111, 8, 32'h3C, value);
    if (value[7:0] !== 8'h78) fail($sformatf("unused instruction shifts out %02h", value[7:0]));

    // shifts that pause, and Capture straight to Exit1 with nothing shifted
    tap_paused_scan(1'b1, 4, 2, {28'd0, IR_BYPASS}, value);
    if (value[3:0] !== 4'b0001) fail($sformatf("instruction register captured %04b", value[3:0]));
    tap_paused_scan(1'b0, 8, 3, 32'hA5, value);
    if (value[7:0] !== 8'h4A) fail($sformatf("paused BYPASS shifts out %02h", value[7:0]));
    tap_sequence(8, 64'h6B, 64'h0, unused);
    tap_scan(1'b0, 32, 32'h0, value);
    if (value !== IDCODE) fail($sformatf("unshifted instruction update selects %08h, expected IDCODE", value));
    tap_data(IR_BYPASS, 8, 32'h0, value);
    tap_paused_scan(1'b1, 4, 3, {28'd0, IR_IDCODE}, value);
    tap_paused_scan(1'b0, 32, 13, 32'h0, value);
    if (value !== IDCODE) fail($sformatf("paused IDCODE shifts out %08h", value));

    // test mode as seen by the core, cleared by trst_n; an update with nothing shifted
    // keeps TEST_CTRL
    write_test_control(2'b01);
    tap_sequence(5, 64'h0D, 64'h0, unused);
    repeat (4) tap_idle(4);
    read_bist_status(status);
    if (status !== 24'h40_0000) fail($sformatf("BIST_STATUS %06h with test mode set", status));
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    tap_idle(4);
    read_bist_status(status);
    if (status !== 24'h00_0000) fail($sformatf("BIST_STATUS %06h after trst_n", status));
    check_register_image();

    test_mode_access();

    // trst_n in the middle of a shift, while the pattern runs
    load_workload(8, 8'hFF);
    program_run(16, 0, 255, 2, 8'hFF);
    start_run();
    tap_instruction(IR_IDCODE);
    fork
      begin
        logic [63:0] ignored;
        tap_sequence(44, 64'h1, 64'h0, ignored);
      end
      begin
        repeat (12) @(negedge tck);
        trst_n = 1'b0;
        repeat (2) @(negedge tck);
        trst_n = 1'b1;
      end
    join

    // the first shift after the release: Test-Logic-Reset selects IDCODE
    tap_idle(4);
    tap_scan(1'b0, 32, 32'h0, value);
    if (value !== IDCODE) fail($sformatf("data register after trst_n shifts out %08h, expected IDCODE", value));
    check_idcode();
    wait_stopped();
    check_start_latency();
    check_sticky();
  endtask

  task automatic wait_bist_end(input int limit);
    logic [31:0] status;
    longint give_up;
    give_up = cycle + limit;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & STATUS_BIST_RUNNING) == 0) break;
      if (cycle > give_up) begin
        fail("BIST did not end");
        break;
      end
      wait_cycles(64);
    end
  endtask

  task automatic forget_memories();
    foreach (loop_known[a]) loop_known[a] = 1'b0;
    foreach (set_known[c, a]) set_known[c][a] = 1'b0;
  endtask

  // Memory BIST through the TAP and what it locks out
  task automatic test_bist();
    logic [23:0] status;
    logic [23:0] last_status;
    logic [31:0] value;
    logic [95:0] vectors[$];

    // requested while running: refused
    load_workload(4, 8'hFF);
    program_run(16, 0, 255, 0, 8'hFF);
    start_run();
    write_test_control(2'b10);
    tap_idle(8);
    read_bist_status(status);
    if (status !== 24'h20_0000) fail($sformatf("BIST_STATUS %06h after a start while running", status));
    expected_error |= ERROR_BIST_REFUSED;
    expect_error_bits();
    write_test_control(2'b00);

    // more refusals, each at another point of the clk_axi cycle
    for (int attempt = 0; attempt < 8; attempt++) begin
      clear_errors();
      tap_idle(1 + attempt);
      write_test_control(2'b10);
      tap_idle(8);
      expected_error |= ERROR_BIST_REFUSED;
      expect_error_bits();
      write_test_control(2'b00);
    end
    stop_run();
    wait_stopped();
    check_sticky();
    clear_errors();

    // full March on all ten SRAMs
    write_test_control(2'b10);
    tap_idle(4);
    forget_memories();
    expect_register(REG_STATUS, STATUS_BIST_RUNNING);

    // locked out while BIST runs: START, timing-set access, stream
    start_run(1'b0);
    expected_error |= ERROR_START_REFUSED;
    set_access(0, 0, 2'b01, SLVERR);
    expected_error |= ERROR_TSM_REFUSED;
    vec_valid = 1'b1;
    vec_data = 64'h0;
    repeat (24) begin
      @(posedge clk_core);
      if (vec_ready) fail("vec_ready high while BIST runs");
      @(negedge clk_core);
    end
    vec_valid = 1'b0;
    expect_error_bits();
    read_bist_status(status);
    if (status[20] !== 1'b1) fail($sformatf("BIST_STATUS %06h while BIST runs", status));
    wait_bist_end(4000);
    read_bist_status(status);
    if ((status & 24'hDF_FFFF) !== 24'h0F_FC00) fail($sformatf("BIST_STATUS %06h after the March, expected 0FFC00", status));
    expect_register(REG_BIST_RESULT, 32'h03FF_0000);
    write_test_control(2'b00);
    clear_errors();

    // trst_n at times from the start bit's update to the first March operations. A start
    // bit that the core never saw leaves the flags of the last March, and an accepted run
    // that is aborted leaves them clear. Either way BIST must end.
    read_bist_status(last_status);
    for (int delay_ns = 0; delay_ns <= 120; delay_ns += 10) begin
      logic [31:0] unused;
      tap_instruction(IR_TEST_CTRL);
      fork
        tap_scan(1'b0, 2, 32'h2, unused);
        begin
          @(negedge tck);
          repeat (7) @(posedge tck);
          #(delay_ns * 1.0);
          trst_n = 1'b0;
        end
      join
      repeat (2) @(negedge tck);
      trst_n = 1'b1;
      wait_bist_end(200);
      tap_idle(2);
      read_bist_status(status);
      if (status[20] !== 1'b0 || (status[19:0] !== 20'h0 && status[19:0] !== last_status[19:0])) begin
        fail($sformatf("BIST_STATUS %06h after trst_n %0d ns after the start bit, %06h before",
                       status, delay_ns, last_status));
      end
      expect_register(REG_BIST_RESULT, {6'd0, status[19:10], 6'd0, status[9:0]});
      last_status = status;
    end

    // trst_n in the middle of a March
    write_test_control(2'b10);
    wait_cycles(900);
    expect_register(REG_STATUS, STATUS_BIST_RUNNING);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    wait_bist_end(200);
    tap_idle(2);
    read_bist_status(status);
    if ((status & 24'hDF_FFFF) !== 24'h0) fail($sformatf("BIST_STATUS %06h after an aborted March", status));
    expect_register(REG_BIST_RESULT, 32'h0);

    // a run without reloading the timing sets stays bounded; the bench reads what BIST left
    // The abort leaves the upper addresses all ones, so coarse 63 in every edge
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < 4; s++) begin
        logic [63:0] set;
        read_set(c, 200 + s, set);
        set_image[c][200 + s] = set;
        set_known[c][200 + s] = 1'b1;
      end
    end
    for (int v = 0; v < 24; v++) begin
      logic [95:0] vector;
      for (int c = 0; c < CHANNELS; c++) vector[12*c +: 12] = {8'(200 + random_range(0, 3)), 4'($urandom)};
      vectors.push_back(vector);
    end
    fill_vectors(0, vectors);
    run_pattern(17, 0, 23, 1, 8'hFF);
    if (model_sticky() == 0) fail("the run after the aborted March clamped no edge");

    // A BIST start in the same core cycle as a START is refused. With the AXI timing held
    // steady, the START is written at each core-cycle offset around the update of the
    // start bit, at four phases of tck, and each time exactly one of them must win: the
    // run with BIST refused, or BIST with START refused. No channel is enabled, so the
    // masks stay idle either way.
    program_run(16, 0, 7, 1, 8'h00);
    clear_errors();
    tap_instruction(IR_TEST_CTRL);
    axi_steady = 1'b1;
    for (int shift = 0; shift < 4; shift++) begin
      for (int offset = BIST_RACE_FIRST; offset <= BIST_RACE_LAST; offset++) begin
        logic [31:0] unused;
        logic [31:0] seen;
        tap_idle(shift);
        fork
          tap_scan(1'b0, 2, 32'h2, unused);
          begin
            wait_cycles(offset);
            start_run(1'b0);
          end
        join
        tap_scan(1'b0, 2, 32'h0, unused);
        read_register(REG_ERROR, seen);
        case (seen & (ERROR_START_REFUSED | ERROR_BIST_REFUSED))
          ERROR_START_REFUSED: wait_bist_end(400);
          ERROR_BIST_REFUSED: wait_stopped();
          default: begin
            fail($sformatf("START and BIST start at offset %0d, shift %0d: ERROR reads %08h, expected exactly one refused",
                           offset, shift, seen));
            wait_bist_end(400);
            wait_stopped();
          end
        endcase
        write_register(REG_ERROR, seen);
      end
    end
    axi_steady = 1'b0;
    clear_errors();
    forget_memories();

    // a clean run after reloading
    load_workload(4, 8'hFF);
    run_pattern(16, 0, 80, 1, 8'hFF);
    check_register_image();
  endtask

  // Main
  initial begin
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    compare_from = 0;
    finished = 1'b0;
    resolved_start_delay = UNKNOWN;
    write_waiting = 1'b0;
    read_waiting = 1'b0;
    axi_steady = 1'b0;
    write_handshake_cycle = 0;
    axi_test_clock = 1'b0;
    response_phase = 1'b0;
    fill_words = 0;
    fill_triple = '0;
    rst_core_n = 1'b1;
    axi_rst_n = 1'b1;
    trst_n = 1'b1;
    vec_valid = 1'b0;
    vec_data = '0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    axi_idle_outputs();
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (loop_known[a]) loop_known[a] = 1'b0;
    foreach (set_known[c, a]) set_known[c][a] = 1'b0;
    foreach (loop_image[a]) loop_image[a] = '0;
    foreach (set_image[c, a]) set_image[c][a] = '0;
    reset_register_image();
    begin
      fmt_candidate initial_candidate;
      initial_candidate = new();
      candidates.push_back(initial_candidate);
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 10;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    if (!$value$plusargs("trace_channel=%d", trace_channel)) trace_channel = 0;
    trace_channel_issue = trace_from >= 0 ? trace_channel : -1;
    void'($urandom(seed));
    case (test_name)
      "bist": watchdog_us = 400.0;
      "idle": watchdog_us = 150.0;
      default: watchdog_us = 300.0;
    endcase
    $display("test %s, period %0.3f ns, seed %0d", test_name, period_ns, seed);
    fork
      watchdog();
    join_none

    reset_all();
    bench_started = 1'b1;
  end

  // Each run in a process of its own

  task automatic end_of_test();
    wait_cycles(20);
    finish_bench();
  endtask

  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      test_workload();
      end_of_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "two_partitions") begin
      test_two_partitions();
      end_of_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "idle") begin
      test_idle();
      end_of_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "control") begin
      test_control();
      end_of_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "edges") begin
      test_edges();
      end_of_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "random") begin
      test_random();
      end_of_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      end_of_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      end_of_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_tap") begin
      test_reset_tap();
      end_of_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "bist") begin
      test_bist();
      end_of_test();
    end
  end

  initial begin
    wait (bench_started);
    case (test_name)
      "workload", "two_partitions", "idle", "control", "edges", "random", "reset_core", "reset_axi",
      "reset_tap", "bist": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
  end

endmodule
