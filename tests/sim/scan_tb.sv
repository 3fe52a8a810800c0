// Scan shift through the ten chains of the stitched fmt_top
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 10;
  localparam int PATTERN = 300;
  localparam int MAX_PROBES = 16384;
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

  scan_expect u_expect ();

  int errors;
  int shifts;
  logic [9:0] driven[$];
  logic [9:0] sampled[$];
  logic [MAX_PROBES-1:0] probed[$];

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
    if (errors <= 60) $display("ERROR: %s", message);
  endfunction

  // Bit driven into a chain before shift edge m
  function automatic logic input_bit(int chain, int m);
    return (m >= 1 && m <= shifts) ? driven[m - 1][chain] : 1'bx;
  endfunction

  // Shifts after which a chain's output follows its input, or -1
  function automatic int measured_length(int chain);
    for (int depth = 1; depth < shifts - PATTERN / 2; depth++) begin
      bit match;
      match = 1'b1;
      for (int m = depth + 1; m <= shifts && match; m++) begin
        if (sampled[m - 1][chain] !== input_bit(chain, m - depth)) match = 1'b0;
      end
      if (match) return depth;
    end
    return -1;
  endfunction

  task automatic check_chain(int chain);
    int length;
    int mismatches;
    int first;
    length = u_expect.LENGTH[chain];
    mismatches = 0;
    first = 0;
    for (int m = length + 1; m <= shifts; m++) begin
      if (sampled[m - 1][chain] !== input_bit(chain, m - length)) begin
        if (mismatches == 0) first = m;
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      $display("chain %0d: scan_out follows scan_in after %0d shifts, as recorded", chain, length);
    end else begin
      int found;
      found = measured_length(chain);
      if (found > 0) fail($sformatf("chain %0d: scan_out follows scan_in after %0d shifts, the chain file has %0d",
                                    chain, found, length));
      else fail($sformatf("chain %0d: %0d of %0d output bits differ from a chain of %0d flops, the first before shift %0d (%b)",
                          chain, mismatches, shifts - length, length, first, sampled[first - 1][chain]));
    end
  endtask

  // A probe of depth d holds the bit shifted in d shifts before
  function automatic bit probe_holds(int index);
    int chain;
    int depth;
    chain = u_expect.PROBE_CHAIN[index];
    depth = u_expect.PROBE_DEPTH[index];
    for (int m = depth + 1; m <= shifts; m++) begin
      if (probed[m - 1][index] !== input_bit(chain, m - depth)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_probes();
    int wrong[CHAINS];
    int total[CHAINS];
    int first[CHAINS];
    for (int i = 0; i < CHAINS; i++) begin
      wrong[i] = 0;
      total[i] = 0;
      first[i] = -1;
    end
    for (int j = 0; j < u_expect.PROBES; j++) begin
      int chain;
      chain = u_expect.PROBE_CHAIN[j];
      total[chain]++;
      if (!probe_holds(j)) begin
        wrong[chain]++;
        if (first[chain] < 0) first[chain] = j;
      end
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (wrong[i] != 0) begin
        fail($sformatf("chain %0d: %0d of %0d probes out of place, the first %s at depth %0d", i, wrong[i], total[i],
                       u_expect.probe_name(first[i]), u_expect.PROBE_DEPTH[first[i]]));
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [3:0] captured;
    int longest;

    errors = 0;
    rst_core_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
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
    scan_en = 1'b0;
    scan_in = '0;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (u_expect.LENGTH[i] > longest) longest = u_expect.LENGTH[i];
    end
    shifts = longest + PATTERN;
    if (u_expect.PROBES > MAX_PROBES) fail($sformatf("%0d probes, the bench takes %0d", u_expect.PROBES, MAX_PROBES));
    $display("%0d chains, the longest %0d flops, %0d shifts at %0.1f ns", CHAINS, longest, shifts, SHIFT_PERIOD);

    // Reset with the core clock at the shift rate
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    axi_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (8) @(negedge clk_core);

    // Test mode through TEST_CTRL bit 0, then the core's view of it
    u_tap.reset();
    u_tap.instruction(IR_TEST_CTRL, captured);
    u_tap.data(2, 32'b01, value);
    u_tap.data(2, 32'b01, value);
    if (value[1:0] !== 2'b01) fail($sformatf("TEST_CTRL reads %02b after writing 01", value[1:0]));
    repeat (8) @(negedge clk_core);
    u_tap.instruction(IR_BIST_STATUS, captured);
    u_tap.data(24, 32'h0, value);
    if (value[22] !== 1'b1) fail($sformatf("BIST_STATUS %06h: the core does not see test mode", value[23:0]));

    // Shift: scan_in changes in the low phase, and the outputs and probes are taken there
    @(negedge clk_core);
    scan_en = 1'b1;
    for (int m = 1; m <= shifts; m++) begin
      logic [9:0] bits;
      @(negedge clk_core);
      #(SHIFT_PERIOD / 8.0);
      sampled.push_back(scan_out);
      probed.push_back(u_expect.value);
      for (int i = 0; i < CHAINS; i++) bits[i] = $urandom_range(1);
      driven.push_back(bits);
      scan_in = bits;
    end
    @(negedge clk_core);
    scan_en = 1'b0;

    for (int i = 0; i < CHAINS; i++) check_chain(i);
    check_probes();
    $display("%0d flops and lockup latches probed along the chains", u_expect.PROBES);

    if (errors == 0) $display("SCAN PASS: all %0d chains shift with their recorded lengths", CHAINS);
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
