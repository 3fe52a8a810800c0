// Four-state reset check: no control output of fmt_top unknown after reset
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHORTEST_RESET_CYCLES = 2;
  localparam real TOGETHER_RESET_NS = 200.0;
  localparam real WATCH_FROM_NS = 150.0;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam logic [31:0] IDCODE = 32'h1F0A_8001;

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

  fmt_top dut (.*);

  owncheck_tap u_tap (
    .tck(tck),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo)
  );

  owncheck_axi u_axi (
    .clk_core(clk_core),
    .axi_phase(axi_phase),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr(s_axi_araddr),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp)
  );

  longint cycle;
  bit checking;
  int errors;
  int unknown_outputs;
  string resets;
  bit reported[string];

  // Core clock at the period of the build's constraints
  real core_period;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("XPROP FAIL: no +period_ns");
      $finish;
    end
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    tck = 1'b0;
    #3.1;
    forever #25 tck = ~tck;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // Output watch, once per core cycle
  function automatic void watch(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
    if ($isunknown(value & mask) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      unknown_outputs++;
      fail($sformatf("%s is unknown (%0d'h%0h) in core cycle %0d", name, width, value & mask, cycle));
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      watch("vec_ready", vec_ready, 1);
      watch("axi_phase", axi_phase, 1);
      watch("s_axi_awready", s_axi_awready, 1);
      watch("s_axi_wready", s_axi_wready, 1);
      watch("s_axi_bvalid", s_axi_bvalid, 1);
      watch("s_axi_bresp", s_axi_bresp, 2);
      watch("s_axi_arready", s_axi_arready, 1);
      watch("s_axi_rvalid", s_axi_rvalid, 1);
      watch("s_axi_rresp", s_axi_rresp, 2);
      watch("jtag_tdo", jtag_tdo, 1);
      watch("ser_drive", ser_drive, 128);
      watch("ser_enable", ser_enable, 128);
      watch("ser_strobe", ser_strobe, 128);
      watch("ser_drive_rise", ser_drive_rise, 32);
      watch("ser_drive_fall", ser_drive_fall, 32);
      watch("ser_enable_rise", ser_enable_rise, 32);
      watch("ser_enable_fall", ser_enable_fall, 32);
      watch("ser_strobe_rise", ser_strobe_rise, 32);
      watch("ser_strobe_fall", ser_strobe_fall, 32);
      if (s_axi_rvalid === 1'b1) watch("s_axi_rdata", s_axi_rdata, 32);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    bit timed_out;
    u_axi.read(address, data, response, timed_out);
    if (timed_out) fail($sformatf("AXI read of %02h got no response", address));
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    bit timed_out;
    u_axi.write(address, data, response, timed_out);
    if (timed_out) fail($sformatf("AXI write to %02h got no response", address));
  endtask

  // One stream word. vec_ready is read in the low phase, where it shows the value that the
  // next core edge sees.
  task automatic stream_word(input logic [63:0] word);
    longint limit;
    bit taken;
    limit = cycle + TIMEOUT_CYCLES;
    vec_data = word;
    vec_valid = 1'b1;
    do begin
      taken = (vec_ready === 1'b1);
      @(negedge clk_core);
    end while (!taken && cycle < limit);
    vec_valid = 1'b0;
    if (!taken) fail("stream word not taken");
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0] response;
    logic [3:0] captured;

    cycle = 0;
    checking = 1'b0;
    errors = 0;
    unknown_outputs = 0;
    rst_core_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    vec_valid = 1'b0;
    vec_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Resets from power-up with both clocks running: all three held for four tck cycles
    // and released together, or each for the shortest time allowed, two cycles of its own
    // clock, in no particular order.
    if (!$value$plusargs("resets=%s", resets)) resets = "together";
    fork
      begin
        #(WATCH_FROM_NS);
        checking = 1'b1;
      end
    join_none
    case (resets)
      "together": begin
        #(TOGETHER_RESET_NS);
        rst_core_n = 1'b1;
        axi_rst_n = 1'b1;
        trst_n = 1'b1;
      end
      "shortest": fork
        begin
          repeat (SHORTEST_RESET_CYCLES) @(posedge clk_core);
          #1;
          rst_core_n = 1'b1;
          axi_rst_n = 1'b1;
        end
        begin
          repeat (SHORTEST_RESET_CYCLES) @(posedge tck);
          #1;
          trst_n = 1'b1;
        end
      join
      default: fail($sformatf("unknown reset sequence %s", resets));
    endcase
    wait (checking);
    $display("resets %s, outputs watched from %0.1f ns", resets, WATCH_FROM_NS);
    wait_cycles(16);

    // First accesses on each port
    u_tap.reset();
    u_tap.instruction(4'b0001, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %04b", captured));
    u_tap.data(32, 32'h0, value);
    if (value !== IDCODE) fail($sformatf("IDCODE reads %08h", value));

    axi_read(8'h44, value, response);
    if (value !== IDCODE || response !== 2'd0) fail($sformatf("ID reads %08h with response %0d", value, response));
    axi_read(8'h04, value, response);
    if (value !== 32'h0 || response !== 2'd0) fail($sformatf("STATUS reads %08h with response %0d", value, response));
    axi_write(8'h1C, 32'h10, response);
    if (response !== 2'd0) fail($sformatf("FILL_ADDR write response %0d", response));

    stream_word(64'h0123_4567_89AB_CDEF);
    stream_word(64'hFEDC_BA98_7654_3210);
    stream_word(64'h0F0F_0F0F_F0F0_F0F0);
    wait_cycles(16);
    axi_read(8'h1C, value, response);
    if (value !== 32'h12 || response !== 2'd0) fail($sformatf("FILL_ADDR reads %08h after one triple", value));
    wait_cycles(32);

    checking = 1'b0;
    if (errors == 0) $display("XPROP PASS: every control output known from %0.1f ns to %0.1f ns",
                              WATCH_FROM_NS, $realtime);
    else $display("XPROP FAIL: %0d unknown outputs, %0d errors", unknown_outputs, errors);
    $finish;
  end

  initial begin
    #(50us);
    $display("XPROP FAIL: time-out, with %0d outputs unknown", unknown_outputs);
    $finish;
  end

endmodule
