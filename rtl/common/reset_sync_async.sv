// Reset synchronizer that asserts at once from the pin and releases on the second
// rising clock edge. The TAP uses it, since IEEE 1149.1 makes TRST asynchronous and
// tck need not run while it is low.
module reset_sync_async (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_n <= first_stage;
    end
  end

endmodule
