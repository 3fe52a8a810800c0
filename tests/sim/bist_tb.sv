// Memory BIST of fmt_top through the TAP, with a stuck cell planted by +stuck_sram=K or a
// run aborted by trst_n first with +abort_cycles=N
module bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] IDCODE = 32'h1F0A_8001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [7:0] REG_TSM_ADDR = 8'h20;
  localparam logic [7:0] REG_TSM_WDATA_LO = 8'h24;
  localparam logic [7:0] REG_TSM_WDATA_HI = 8'h28;
  localparam logic [7:0] REG_TSM_COMMAND = 8'h2C;
  localparam logic [7:0] REG_TSM_RDATA_LO = 8'h30;
  localparam logic [7:0] REG_TSM_RDATA_HI = 8'h34;
  localparam logic [7:0] REG_BIST_RESULT = 8'h40;
  localparam int POLL_LIMIT = 400;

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

  int errors;
  int stuck_sram;
  int abort_cycles;
  logic [9:0] expected_fail;
  logic [31:0] final_status;

  // Core clock at the period of the build's constraints
  real core_period;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("BIST FAIL: no +period_ns");
      $finish;
    end
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    tck = 1'b0;
    #3.1;
    forever #25 tck = ~tck;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic tap_register(input logic [3:0] code, input int length, input logic [31:0] data_in,
                              output logic [31:0] data_out);
    logic [3:0] captured;
    u_tap.instruction(code, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %04b", captured));
    u_tap.data(length, data_in, data_out);
  endtask

  task automatic read_bist_status(output logic [31:0] status);
    logic [3:0] captured;
    u_tap.instruction(IR_BIST_STATUS, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %04b", captured));
    u_tap.data(24, 32'h0, status);
  endtask

  // The register view must agree with the TAP's
  task automatic check_result_register(input logic [31:0] status);
    logic [31:0] value;
    logic [1:0] response;
    bit timed_out;
    u_axi.read(REG_BIST_RESULT, value, response, timed_out);
    if (timed_out) fail("AXI read of BIST_RESULT got no response");
    else if (value !== {6'd0, status[19:10], 6'd0, status[9:0]} || response !== 2'd0)
      fail($sformatf("BIST_RESULT reads %08h with response %0d", value, response));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit timed_out;
    u_axi.write(address, data, response, timed_out);
    if (timed_out || response !== 2'd0)
      fail($sformatf("AXI write of %08h to %02h: %s", data, address,
                     timed_out ? "no response" : $sformatf("response %0d", response)));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit timed_out;
    u_axi.read(address, data, response, timed_out);
    if (timed_out || response !== 2'd0)
      fail($sformatf("AXI read of %02h: %s", address, timed_out ? "no response" : $sformatf("response %0d", response)));
  endtask

  // A whole run: start, poll until every done flag is set, check both views, clear the bit
  task automatic run_bist();
    logic [31:0] value;
    logic [31:0] status;
    bit seen_running;
    int polls;

    tap_register(IR_TEST_CTRL, 2, 32'b10, value);
    $display("BIST start at %0.1f ns", $realtime);
    seen_running = 1'b0;
    status = 'x;
    for (polls = 0; polls < POLL_LIMIT; polls++) begin
      u_tap.idle(20);
      if (polls == 0) read_bist_status(status);
      else u_tap.data(24, 32'h0, status);
      if (status[20] === 1'b1) seen_running = 1'b1;
      if (status[21] === 1'b1) break;
      if (status[20] === 1'b0 && status[19:10] === 10'h3FF) break;
    end
    $display("BIST_STATUS %06h after %0d polls, at %0.1f ns", status[23:0], polls, $realtime);

    if (polls == POLL_LIMIT) fail("BIST did not finish");
    if (!seen_running) fail("BIST_STATUS never showed the run");
    if (status[21] !== 1'b0) fail("BIST start refused");
    if (status[19:10] !== 10'h3FF) fail($sformatf("done field %010b, expected all ten", status[19:10]));
    if (status[22] !== 1'b0) fail("test mode seen by the core");
    if (status[23] !== 1'b0) fail("bit 23 is not zero");
    if (status[9:0] !== expected_fail) begin
      fail($sformatf("fail field %010b, expected %010b", status[9:0], expected_fail));
      for (int k = 0; k < 10; k++) begin
        if (expected_fail[k] && status[k] !== 1'b1) $display("SRAM %0d not reported", k);
        if (!expected_fail[k] && status[k] !== 1'b0) $display("SRAM %0d reported without a fault", k);
      end
    end
    check_result_register(status);

    tap_register(IR_TEST_CTRL, 2, 32'b00, value);
    if (value[1:0] !== 2'b10) fail($sformatf("TEST_CTRL read back %02b", value[1:0]));
    final_status = status;
  endtask

  // Abort: trst_n falls abort_cycles core cycles into the run and stays low for four tck
  // cycles. The TAP must then read cleared, the run stopped with no done flag, and a
  // timing-set write and read through the functional port must work again.
  task automatic abort_bist();
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] timing_set;
    logic [63:0] read_back;
    logic [10:0] address;

    tap_register(IR_TEST_CTRL, 2, 32'b10, value);
    $display("BIST start at %0.1f ns, to be aborted", $realtime);
    repeat (abort_cycles) @(negedge clk_core);
    trst_n = 1'b0;
    $display("trst_n low at %0.1f ns, %0d core cycles after the start", $realtime, abort_cycles);
    repeat (4) @(negedge tck);
    trst_n = 1'b1;
    repeat (64) @(negedge clk_core);

    u_tap.reset();
    tap_register(IR_TEST_CTRL, 2, 32'b00, value);
    if (value[1:0] !== 2'b00) fail($sformatf("TEST_CTRL reads %02b after trst_n, expected 00", value[1:0]));
    read_bist_status(status);
    $display("BIST_STATUS %06h after the abort, at %0.1f ns", status[23:0], $realtime);
    if (status[20] !== 1'b0) fail("BIST still running after the abort");
    if (status[19:10] !== 10'h000) fail($sformatf("done field %010b after the abort, expected none", status[19:10]));
    if (status[9:0] !== 10'h000) fail($sformatf("fail field %010b after the abort, expected none", status[9:0]));
    if (status[22:21] !== 2'b00) fail($sformatf("refused or test mode bit set after the abort (%06h)", status[23:0]));
    check_result_register(status);

    // Timing set 0x5A of channel 5, with every coarse field within the window
    timing_set = {2'b00, 2'b10, 60'd0};
    for (int k = 0; k < 6; k++) timing_set[10 * k +: 10] = {6'(8 * k + 1), 4'(15 - k)};
    address = {3'd5, 8'h5A};
    write_register(REG_TSM_ADDR, {21'd0, address});
    write_register(REG_TSM_WDATA_LO, timing_set[31:0]);
    write_register(REG_TSM_WDATA_HI, timing_set[63:32]);
    write_register(REG_TSM_COMMAND, 32'h1);
    write_register(REG_TSM_COMMAND, 32'h2);
    read_register(REG_TSM_RDATA_LO, read_back[31:0]);
    read_register(REG_TSM_RDATA_HI, read_back[63:32]);
    if (read_back !== timing_set)
      fail($sformatf("timing set after the abort reads %016h, written %016h", read_back, timing_set));
    else $display("timing set %016h written and read back after the abort", timing_set);
  endtask

  initial begin
    logic [31:0] value;

    errors = 0;
    expected_fail = '0;
    if ($value$plusargs("stuck_sram=%d", stuck_sram)) expected_fail[stuck_sram] = 1'b1;
    if (!$value$plusargs("abort_cycles=%d", abort_cycles)) abort_cycles = 0;
    $display("BIST run, expected fail field %010b", expected_fail);

    rst_core_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    vec_valid = 1'b0;
    vec_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (64) @(negedge clk_core);
    rst_core_n = 1'b1;
    axi_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (16) @(negedge clk_core);

    // Identification
    u_tap.reset();
    tap_register(IR_IDCODE, 32, 32'h0, value);
    if (value !== IDCODE) fail($sformatf("IDCODE reads %08h, expected %08h", value, IDCODE));
    else $display("IDCODE %08h", value);

    if (abort_cycles > 0) abort_bist();
    run_bist();

    if (errors == 0) $display("BIST PASS: fail field %010b, done field %010b%s", final_status[9:0],
                              final_status[19:10], abort_cycles > 0 ? ", after an aborted run" : "");
    else $display("BIST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(400us);
    $display("BIST FAIL: time-out");
    $finish;
  end

endmodule
