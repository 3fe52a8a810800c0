// TAP master: TMS and TDI change on falling tck, TDO is taken on rising tck
module owncheck_tap (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic step(input logic next_tms, input logic next_tdi, output logic sampled);
    @(negedge tck);
    tms = next_tms;
    tdi = next_tdi;
    @(posedge tck);
    sampled = tdo;
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset();
    logic sampled;
    repeat (6) step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
  endtask

  task automatic idle(input int count);
    logic sampled;
    repeat (count) step(1'b0, 1'b0, sampled);
  endtask

  // One scan from Run-Test/Idle back to Run-Test/Idle, first bit first
  task automatic scan(input bit instruction, input int length, input logic [31:0] data_in,
                      output logic [31:0] data_out);
    logic sampled;
    data_out = 'x;
    step(1'b1, 1'b0, sampled);
    if (instruction) step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
  endtask

  task automatic instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] shifted;
    scan(1'b1, 4, {28'd0, code}, shifted);
    captured = shifted[3:0];
  endtask

  task automatic data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

endmodule
