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

  assign quiesce_n = test_mode ? rst_in_n : stages[1];
  assign rst_n = test_mode ? rst_in_n : stages[2];

endmodule
