// AXI clock divider, test clock mux and reset synchronizers
module clock_reset (
  input  logic clk_core,
  input  logic tck,
  input  logic rst_core_pin_n,
  input  logic axi_rst_pin_n,
  input  logic trst_pin_n,
  input  logic test_mode,
  output logic clk_axi,
  output logic axi_phase,
  output logic axi_phase_internal,
  output logic core_quiesce_n,
  output logic core_rst_n,
  output logic part_rst_n,
  output logic axi_rst_n,
  output logic tap_rst_n,
  output logic test_mode_core
);

  logic axi_quiesce_n;
  logic divider;
  logic part_rst_delayed_n;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_pin_n),
    .test_mode(test_mode),
    .quiesce_n(core_quiesce_n),
    .rst_n(core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk(clk_core),
    .rst_in_n(axi_rst_pin_n),
    .test_mode(test_mode),
    .quiesce_n(axi_quiesce_n),
    .rst_n(axi_rst_n)
  );

  // The TAP reset asserts straight from the pin and is never bypassed, because test
  // mode itself is a TAP register. Test mode is therefore cleared as soon as trst_n
  // falls, whether tck runs or not.
  reset_sync_async u_tap_reset (
    .clk(tck),
    .rst_in_n(trst_pin_n),
    .rst_n(tap_rst_n)
  );

  // The partitions leave reset one cycle after the top. Their input registers then
  // see the BIST memory enable low for a cycle before their bist_mode clears.
  always_ff @(posedge clk_core) begin
    part_rst_delayed_n <= core_rst_n;
  end

  assign part_rst_n = test_mode ? rst_core_pin_n : part_rst_delayed_n;

  // Divider, held low by the AXI reset
  always_ff @(posedge clk_core) begin
    if (!axi_rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // High in the core cycle whose closing edge raises clk_axi. The port has a flop of
  // its own so that the 3.6 ns output budget carries no internal load.
  always_ff @(posedge clk_core) begin
    axi_phase <= axi_quiesce_n & (divider | ~axi_rst_n);
    axi_phase_internal <= axi_quiesce_n & (divider | ~axi_rst_n);
  end

  clock_mux u_axi_clock_mux (
    .clk_func(divider),
    .clk_test(clk_core),
    .select_test(test_mode),
    .clk_out(clk_axi)
  );

  // Test mode as the core sees it, for the TAP's status register
  sync_cell u_test_mode_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(test_mode),
    .data_out(test_mode_core)
  );

endmodule
