// Root clock gate with the flop that re-registers its enable beside it
module root_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic enable_local,
  output logic gated_clk
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_local <= 1'b0;
    end else begin
      enable_local <= enable;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(enable_local),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

endmodule
