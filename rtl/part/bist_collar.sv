// Compares SRAM read data with the March background and keeps sticky fail and done flags
module bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_clear,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_last,
  input  logic [WIDTH-1:0] read_data,
  output logic             fail,
  output logic             done
);

  logic mismatch;
  logic compared;
  logic compared_next;

  assign mismatch = bist_check && (read_data != {WIDTH{bist_expect}});

  // A compare in the clearing cycle counts for the new March
  assign compared_next = (compared && !bist_clear) || bist_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      done <= 1'b0;
      compared <= 1'b0;
    end else begin
      fail <= (fail && !bist_clear) || mismatch;
      compared <= compared_next;
      if (bist_clear) begin
        done <= bist_last && compared_next;
      end else if (bist_last && compared_next) begin
        done <= 1'b1;
      end
    end
  end

endmodule
