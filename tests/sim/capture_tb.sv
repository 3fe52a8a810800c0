// Scan load, capture and unload of fmt_top, through its chains on the netlist or by
// register writes on the RTL
module capture_tb;

  import capture_design::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int MAX_PATTERNS = 64;
  localparam logic [3:0] IR_TEST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;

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

  capture_model u_model ();

  int errors;
  int patterns;
  int state_file;
  int outputs_file;
  logic [63:0] random_state;

  // Patterns: chain contents, inputs and SRAM read words
  logic [LOAD_BITS-1:0] loaded [MAX_PATTERNS][CHAINS];
  logic [127:0] inputs [MAX_PATTERNS];
  logic [63:0] words [MAX_PATTERNS][10];
  logic [LOAD_BITS-1:0] captured [CHAINS];

  initial begin
    clk_core = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    tck = 1'b0;
    #3.1;
    forever #25 tck = ~tck;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR: %s", message);
  endfunction

  // The same sequence in both runs, whatever the simulator's own generator does
  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  task automatic make_patterns(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int p = 0; p < patterns; p++) begin
      for (int c = 0; c < CHAINS; c++) begin
        for (int w = 0; w < LOAD_BITS / 64; w++) loaded[p][c][64 * w +: 64] = next_random();
      end
      inputs[p] = {next_random(), next_random()};
      for (int k = 0; k < 10; k++) words[p][k] = next_random();
    end
  endtask

  task automatic quiet_inputs();
    vec_valid = 1'b0;
    vec_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  endtask

  task automatic apply_inputs(int p);
    vec_data = inputs[p][127:64];
    {s_axi_rready, s_axi_araddr, s_axi_arvalid, s_axi_bready, s_axi_wstrb, s_axi_wdata, s_axi_wvalid,
     s_axi_awaddr, s_axi_awvalid, vec_valid} = inputs[p][57:0];
  endtask

  task automatic write_outputs(int p);
    $fdisplay(outputs_file, "%0d vec_ready %b", p, vec_ready);
    $fdisplay(outputs_file, "%0d axi_phase %b", p, axi_phase);
    $fdisplay(outputs_file, "%0d s_axi_awready %b", p, s_axi_awready);
    $fdisplay(outputs_file, "%0d s_axi_wready %b", p, s_axi_wready);
    $fdisplay(outputs_file, "%0d s_axi_bvalid %b", p, s_axi_bvalid);
    $fdisplay(outputs_file, "%0d s_axi_bresp %b", p, s_axi_bresp);
    $fdisplay(outputs_file, "%0d s_axi_arready %b", p, s_axi_arready);
    $fdisplay(outputs_file, "%0d s_axi_rvalid %b", p, s_axi_rvalid);
    $fdisplay(outputs_file, "%0d s_axi_rdata %b", p, s_axi_rdata);
    $fdisplay(outputs_file, "%0d s_axi_rresp %b", p, s_axi_rresp);
    $fdisplay(outputs_file, "%0d ser_drive %b", p, ser_drive);
    $fdisplay(outputs_file, "%0d ser_enable %b", p, ser_enable);
    $fdisplay(outputs_file, "%0d ser_strobe %b", p, ser_strobe);
    $fdisplay(outputs_file, "%0d ser_drive_rise %b", p, ser_drive_rise);
    $fdisplay(outputs_file, "%0d ser_drive_fall %b", p, ser_drive_fall);
    $fdisplay(outputs_file, "%0d ser_enable_rise %b", p, ser_enable_rise);
    $fdisplay(outputs_file, "%0d ser_enable_fall %b", p, ser_enable_fall);
    $fdisplay(outputs_file, "%0d ser_strobe_rise %b", p, ser_strobe_rise);
    $fdisplay(outputs_file, "%0d ser_strobe_fall %b", p, ser_strobe_fall);
  endtask

  task automatic write_state(int p);
    for (int c = 0; c < CHAINS; c++) $fdisplay(state_file, "%0d %0d %b %b", p, c, loaded[p][c], captured[c]);
  endtask

  // Reset with the core clock at the shift rate, then test mode through TEST_CTRL bit 0
  task automatic enter_test_mode();
    logic [31:0] value;
    logic [3:0] ir_captured;
    rst_core_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    quiet_inputs();
    scan_en = 1'b0;
    scan_in = '0;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    axi_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (8) @(negedge clk_core);
    u_tap.reset();
    u_tap.instruction(IR_TEST_CTRL, ir_captured);
    u_tap.data(2, 32'b01, value);
    u_tap.data(2, 32'b01, value);
    if (value[1:0] !== 2'b01) fail($sformatf("TEST_CTRL reads %02b after writing 01", value[1:0]));
    repeat (8) @(negedge clk_core);
    u_tap.instruction(IR_BIST_STATUS, ir_captured);
    u_tap.data(24, 32'h0, value);
    if (value[22] !== 1'b1) fail($sformatf("BIST_STATUS %06h: the core does not see test mode", value[23:0]));
  endtask

  // One capture clock with scan_en low. Inputs and SRAM read words are applied in the low
  // phase before it, and the outputs are taken just before the edge.
  task automatic capture_edge(int p);
    apply_inputs(p);
    u_model.hold_srams(words[p]);
    #(SHIFT_PERIOD / 4.0);
    write_outputs(p);
    @(posedge clk_core);
  endtask

  // Netlist: every block of LONGEST shifts loads the next pattern and unloads the last
  // capture. Position k of a chain of n flops leaves on sample n - k of the block.
  task automatic run_scan();
    @(negedge clk_core);
    scan_en = 1'b1;
    for (int block = 0; block <= patterns; block++) begin
      for (int m = 1; m <= LONGEST; m++) begin
        @(negedge clk_core);
        #(SHIFT_PERIOD / 8.0);
        for (int c = 0; c < CHAINS; c++) begin
          if (block > 0 && m <= LENGTH[c]) captured[c][LENGTH[c] - m] = scan_out[c];
          scan_in[c] = (block < patterns && LONGEST - m < LENGTH[c]) ? loaded[block][c][LONGEST - m] : 1'b0;
        end
      end
      if (block > 0) write_state(block - 1);
      if (block < patterns) begin
        @(negedge clk_core);
        #(SHIFT_PERIOD / 8.0);
        scan_en = 1'b0;
        capture_edge(block);

        // scan_out is gated by the test enable, so scan_en rises before the first sample
        #(SHIFT_PERIOD / 8.0);
        u_model.release_srams();
        quiet_inputs();
        scan_en = 1'b1;
      end
    end
  endtask

  // RTL: the registers are written in the low phase, and read back after the edge
  task automatic run_model();
    if (u_model.check_widths() != 0) fail("RTL registers and paired flops differ in width");
    for (int p = 0; p < patterns; p++) begin
      @(negedge clk_core);
      #(SHIFT_PERIOD / 8.0);
      u_model.load(loaded[p]);
      capture_edge(p);
      @(negedge clk_core);
      #(SHIFT_PERIOD / 8.0);
      u_model.unload(captured);
      write_state(p);
      u_model.release_srams();
      quiet_inputs();
    end
  endtask

  initial begin
    string state_path;
    string outputs_path;
    int seed;

    errors = 0;
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS)
      $fatal(1, "+patterns=N from 1 to %0d", MAX_PATTERNS);
    if (!$value$plusargs("seed=%d", seed)) $fatal(1, "+seed=N is missing");
    if (!$value$plusargs("state=%s", state_path)) $fatal(1, "+state=FILE is missing");
    if (!$value$plusargs("outputs=%s", outputs_path)) $fatal(1, "+outputs=FILE is missing");
    state_file = $fopen(state_path, "w");
    outputs_file = $fopen(outputs_path, "w");
    if (state_file == 0 || outputs_file == 0) $fatal(1, "cannot write %s or %s", state_path, outputs_path);

    make_patterns(seed);
    enter_test_mode();
    if (u_model.SCAN) run_scan();
    else run_model();
    $fclose(state_file);
    $fclose(outputs_file);

    if (errors == 0) $display("RUN PASS: %0d patterns on the %s", patterns, u_model.SCAN ? "netlist" : "RTL");
    else $display("RUN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
