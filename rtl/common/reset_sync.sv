// Reset synchronizer that times assertion as well as release to clk. The flops have
// no asynchronous clear, so registers behind it clear just after a clock edge and never
// inside an SRAM's setup window. quiesce_n falls one cycle before rst_n, so that memory
// enables and requests can be blocked for a cycle ahead of the clear. In test mode the
// pin drives both outputs directly, for scan control.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic quiesce_n,
  output logic rst_n
);

  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_in_n};
  end

  // The test bypass sits on kit muxes. Built of gates, it had a consensus term (pin and
  // last stage) that let the pin reach the clears with test mode low.
  reset_mux u_quiesce_mux (
    .rst_func_n(stages[1]),
    .rst_test_n(rst_in_n),
    .select_test(test_mode),
    .rst_out_n(quiesce_n)
  );

  reset_mux u_reset_mux (
    .rst_func_n(stages[2]),
    .rst_test_n(rst_in_n),
    .select_test(test_mode),
    .rst_out_n(rst_n)
  );

endmodule
