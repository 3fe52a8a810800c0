// Merge stage of a channel. The merged register holds 65 slices of each mask with the
// vernier code of every slice, counted from the first slice of the next output cycle.
// Each cycle we shift the pending tail by one core cycle, let the new vector take over
// every mask from its first event on, and cut earlier strobes where the new vector
// takes over the data mask. Slices 15:0 go to the output stage.
module merge_unit
  import fmt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   edge_start,
  input  logic                   edge_active,

  input  logic [MASK_SLICES-1:0] enable_take,
  input  logic [MASK_SLICES-1:0] enable_close,
  input  logic                   enable_level,
  input  logic [3:0]             enable_open_code,
  input  logic [3:0]             enable_close_code,

  input  logic [MASK_SLICES-1:0] strobe_take,
  input  logic [MASK_SLICES-1:0] strobe_close,
  input  logic [3:0]             strobe_open_code,
  input  logic [3:0]             strobe_close_code,

  input  logic [MASK_SLICES-1:0] data_take,
  input  logic [MASK_SLICES-1:0] data_set,
  input  logic [MASK_SLICES-1:0] data_close,
  input  logic                   data_first_level,
  input  logic                   data_level,
  input  logic                   data_close_level,
  input  logic [3:0]             data_code,
  input  logic [3:0]             data_close_code,

  input  logic                   idle_data_level,

  output logic                   merge_active,
  output logic [SLICES-1:0]      drive_slices,
  output logic [SLICES-1:0][3:0] drive_codes,
  output logic [SLICES-1:0]      enable_slices,
  output logic [SLICES-1:0][3:0] enable_codes,
  output logic [SLICES-1:0]      strobe_slices,
  output logic [SLICES-1:0][3:0] strobe_codes,

  output logic                   cut
);

  localparam int LAST = MASK_SLICES - 1;

  logic [MASK_SLICES-1:0]      merged_drive;
  logic [MASK_SLICES-1:0]      merged_enable;
  logic [MASK_SLICES-1:0]      merged_strobe;
  logic [MASK_SLICES-1:0][3:0] merged_drive_code;
  logic [MASK_SLICES-1:0][3:0] merged_enable_code;
  logic [MASK_SLICES-1:0][3:0] merged_strobe_code;

  // Pending tail, one core cycle on
  logic [MASK_SLICES-1:0]      tail_drive;
  logic [MASK_SLICES-1:0]      tail_enable;
  logic [MASK_SLICES-1:0]      tail_strobe;
  logic [MASK_SLICES-1:0][3:0] tail_drive_code;
  logic [MASK_SLICES-1:0][3:0] tail_enable_code;
  logic [MASK_SLICES-1:0][3:0] tail_strobe_code;

  always_comb begin
    for (int t = 0; t < MASK_SLICES; t++) begin
      if (t + SLICES <= LAST) begin
        tail_drive[t] = merged_drive[t + SLICES];
        tail_enable[t] = merged_enable[t + SLICES];
        tail_strobe[t] = merged_strobe[t + SLICES];
        tail_drive_code[t] = merged_drive_code[t + SLICES];
        tail_enable_code[t] = merged_enable_code[t + SLICES];
        tail_strobe_code[t] = merged_strobe_code[t + SLICES];
      end else begin
        tail_drive[t] = merged_drive[LAST];
        tail_enable[t] = merged_enable[LAST];
        tail_strobe[t] = merged_strobe[LAST];
        tail_drive_code[t] = '0;
        tail_enable_code[t] = '0;
        tail_strobe_code[t] = '0;
      end
    end

    // A start drops the tails and leaves the data mask at the level last sent
    if (edge_start) begin
      tail_drive = {MASK_SLICES{idle_data_level}};
      tail_enable = '0;
      tail_strobe = '0;
      tail_drive_code = '0;
      tail_enable_code = '0;
      tail_strobe_code = '0;
    end
  end

  // Takeover by the new vector
  logic [MASK_SLICES-1:0]      next_drive;
  logic [MASK_SLICES-1:0]      next_enable;
  logic [MASK_SLICES-1:0]      next_strobe;
  logic [MASK_SLICES-1:0][3:0] next_drive_code;
  logic [MASK_SLICES-1:0][3:0] next_enable_code;
  logic [MASK_SLICES-1:0][3:0] next_strobe_code;
  logic [MASK_SLICES-1:0]      strobe_cut;

  always_comb begin
    for (int t = 0; t < MASK_SLICES; t++) begin
      if (enable_take[t]) begin
        next_enable[t] = enable_level && !enable_close[t];
        next_enable_code[t] = enable_close[t] ? enable_close_code : enable_open_code;
      end else begin
        next_enable[t] = tail_enable[t];
        next_enable_code[t] = tail_enable_code[t];
      end

      if (data_take[t]) begin
        if (data_close[t]) begin
          next_drive[t] = data_close_level;
          next_drive_code[t] = data_close_code;
        end else if (data_set[t]) begin
          next_drive[t] = data_level;
          next_drive_code[t] = data_code;
        end else begin
          next_drive[t] = data_first_level;
          next_drive_code[t] = '0;
        end
      end else begin
        next_drive[t] = tail_drive[t];
        next_drive_code[t] = tail_drive_code[t];
      end

      // A fall made by the cut has vernier 0. Where the tail is already low, a fall
      // there is its own close and keeps its code.
      strobe_cut[t] = data_take[t] && !strobe_take[t];
      if (strobe_take[t]) begin
        next_strobe[t] = !strobe_close[t];
        next_strobe_code[t] = strobe_close[t] ? strobe_close_code : strobe_open_code;
      end else if (strobe_cut[t]) begin
        next_strobe[t] = 1'b0;
        next_strobe_code[t] = tail_strobe[t] ? 4'd0 : tail_strobe_code[t];
      end else begin
        next_strobe[t] = tail_strobe[t];
        next_strobe_code[t] = tail_strobe_code[t];
      end
    end
  end

  assign cut = (strobe_cut & tail_strobe) != '0;

  // Merged register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_active <= 1'b0;
      merged_drive <= '0;
      merged_enable <= '0;
      merged_strobe <= '0;
      merged_drive_code <= '0;
      merged_enable_code <= '0;
      merged_strobe_code <= '0;
    end else if (!edge_active) begin
      // An inactive channel holds idle levels, so a held driver or an open strobe of
      // the last run can never reappear when the channel becomes active again
      merge_active <= 1'b0;
      merged_drive <= {MASK_SLICES{idle_data_level}};
      merged_enable <= '0;
      merged_strobe <= '0;
      merged_drive_code <= '0;
      merged_enable_code <= '0;
      merged_strobe_code <= '0;
    end else begin
      merge_active <= edge_active;
      merged_drive <= next_drive;
      merged_enable <= next_enable;
      merged_strobe <= next_strobe;
      merged_drive_code <= next_drive_code;
      merged_enable_code <= next_enable_code;
      merged_strobe_code <= next_strobe_code;
    end
  end

  assign drive_slices = merged_drive[SLICES-1:0];
  assign drive_codes = merged_drive_code[SLICES-1:0];
  assign enable_slices = merged_enable[SLICES-1:0];
  assign enable_codes = merged_enable_code[SLICES-1:0];
  assign strobe_slices = merged_strobe[SLICES-1:0];
  assign strobe_codes = merged_strobe_code[SLICES-1:0];

endmodule
