// Phase accumulator in slices. A tester cycle starts in a core cycle whose
// accumulator is below 16, at the phase given by its low four bits.
module phase_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        run,
  input  logic [15:0] step,
  output logic        issue,
  output logic [3:0]  phase
);

  logic [15:0] accumulator;
  logic        due;
  logic        low_carry;

  assign issue = run & due;
  assign phase = accumulator[3:0];

  // The compare below 16 is kept as a flag computed one cycle ahead from the low
  // four bits, so the adder alone sets the cycle time.
  assign low_carry = (5'(accumulator[3:0]) + 5'(step[3:0])) > 5'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      due <= 1'b1;
    end else if (clear) begin
      accumulator <= '0;
      due <= 1'b1;
    end else if (run) begin
      if (due) begin
        accumulator <= accumulator + step;
        due <= (step[15:4] == 12'd0) & ~low_carry;
      end else begin
        accumulator <= {accumulator[15:4] - 12'd1, accumulator[3:0]};
        due <= (accumulator[15:4] == 12'd1);
      end
    end
  end

endmodule
