// Output registers of a channel with the vernier choice and idle masks
module output_stage
  import fmt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   merge_active,
  input  logic [SLICES-1:0]      drive_slices,
  input  logic [SLICES-1:0][3:0] drive_codes,
  input  logic [SLICES-1:0]      enable_slices,
  input  logic [SLICES-1:0][3:0] enable_codes,
  input  logic [SLICES-1:0]      strobe_slices,
  input  logic [SLICES-1:0][3:0] strobe_codes,

  output logic                   idle_data_level,
  output logic                   conflict,

  output logic [SLICES-1:0]      ser_drive,
  output logic [SLICES-1:0]      ser_enable,
  output logic [SLICES-1:0]      ser_strobe,
  output logic [3:0]             ser_drive_rise,
  output logic [3:0]             ser_drive_fall,
  output logic [3:0]             ser_enable_rise,
  output logic [3:0]             ser_enable_fall,
  output logic [3:0]             ser_strobe_rise,
  output logic [3:0]             ser_strobe_fall
);

  // Code of the last transition in one direction, and whether an earlier transition
  // of that direction carried a code of its own
  function automatic logic [4:0] last_code(
    input logic [SLICES-1:0]      transition,
    input logic [SLICES-1:0][3:0] code
  );
    logic [SLICES-1:0] later;
    logic [3:0]        selected;
    logic              lost;
    later[SLICES-1] = 1'b0;
    for (int s = SLICES - 2; s >= 0; s--) begin
      later[s] = later[s+1] || transition[s+1];
    end
    selected = '0;
    lost = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (transition[s] && !later[s]) begin
        selected = selected | code[s];
      end
      if (transition[s] && later[s] && (code[s] != '0)) begin
        lost = 1'b1;
      end
    end
    return {lost, selected};
  endfunction

  // Transitions against the last slice sent
  logic [SLICES-1:0] drive_before;
  logic [SLICES-1:0] enable_before;
  logic [SLICES-1:0] strobe_before;

  assign drive_before = {drive_slices[SLICES-2:0], ser_drive[SLICES-1]};
  assign enable_before = {enable_slices[SLICES-2:0], ser_enable[SLICES-1]};
  assign strobe_before = {strobe_slices[SLICES-2:0], ser_strobe[SLICES-1]};

  logic [4:0] drive_rise;
  logic [4:0] drive_fall;
  logic [4:0] enable_rise;
  logic [4:0] enable_fall;
  logic [4:0] strobe_rise;
  logic [4:0] strobe_fall;

  assign drive_rise = last_code(drive_slices & ~drive_before, drive_codes);
  assign drive_fall = last_code(~drive_slices & drive_before, drive_codes);
  assign enable_rise = last_code(enable_slices & ~enable_before, enable_codes);
  assign enable_fall = last_code(~enable_slices & enable_before, enable_codes);
  assign strobe_rise = last_code(strobe_slices & ~strobe_before, strobe_codes);
  assign strobe_fall = last_code(~strobe_slices & strobe_before, strobe_codes);

  assign conflict = merge_active && (drive_rise[4] || drive_fall[4] || enable_rise[4] || enable_fall[4] || strobe_rise[4] || strobe_fall[4]);

  assign idle_data_level = merge_active ? drive_slices[SLICES-1] : ser_drive[SLICES-1];

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ser_drive <= '0;
      ser_enable <= '0;
      ser_strobe <= '0;
      ser_drive_rise <= '0;
      ser_drive_fall <= '0;
      ser_enable_rise <= '0;
      ser_enable_fall <= '0;
      ser_strobe_rise <= '0;
      ser_strobe_fall <= '0;
    end else if (merge_active) begin
      ser_drive <= drive_slices;
      ser_enable <= enable_slices;
      ser_strobe <= strobe_slices;
      ser_drive_rise <= drive_rise[3:0];
      ser_drive_fall <= drive_fall[3:0];
      ser_enable_rise <= enable_rise[3:0];
      ser_enable_fall <= enable_fall[3:0];
      ser_strobe_rise <= strobe_rise[3:0];
      ser_strobe_fall <= strobe_fall[3:0];
    end else begin
      ser_drive <= {SLICES{ser_drive[SLICES-1]}};
      ser_enable <= '0;
      ser_strobe <= '0;
      ser_drive_rise <= '0;
      ser_drive_fall <= '0;
      ser_enable_rise <= '0;
      ser_enable_fall <= '0;
      ser_strobe_rise <= '0;
      ser_strobe_fall <= '0;
    end
  end

endmodule
