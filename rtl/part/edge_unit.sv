// Edge stage of a channel. We place the six edges of the captured timing set at
// phase + coarse, clamp them to the last slice of the window and widen closes that
// fall at or before their open. The stage registers the window slice of each mask
// event, and decodes it after the register into a thermometer over the 65 window
// slices (bit t set when slice t is at or after the event), with the levels and
// vernier codes that the merge stage selects with them.
module edge_unit
  import fmt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [63:0]            timing_set,
  input  logic                   set_valid,
  input  logic                   set_start,
  input  logic                   set_active,
  input  logic [3:0]             set_phase,
  input  logic [3:0]             set_code,

  output logic                   edge_start,
  output logic                   edge_active,

  output logic [MASK_SLICES-1:0] enable_take,
  output logic [MASK_SLICES-1:0] enable_close,
  output logic                   enable_level,
  output logic [3:0]             enable_open_code,
  output logic [3:0]             enable_close_code,

  output logic [MASK_SLICES-1:0] strobe_take,
  output logic [MASK_SLICES-1:0] strobe_close,
  output logic [3:0]             strobe_open_code,
  output logic [3:0]             strobe_close_code,

  output logic [MASK_SLICES-1:0] data_take,
  output logic [MASK_SLICES-1:0] data_set,
  output logic [MASK_SLICES-1:0] data_close,
  output logic                   data_first_level,
  output logic                   data_level,
  output logic                   data_close_level,
  output logic [3:0]             data_code,
  output logic [3:0]             data_close_code,

  output logic                   clamp,
  output logic                   widen
);

  localparam int POS_BITS = $clog2(MASK_SLICES);
  localparam int SUM_BITS = 7;
  localparam int LAST_SLICE = WINDOW_SLICES - 1;

  // Event slice that no window reaches
  localparam logic [POS_BITS-1:0] NEVER = '1;

  // Bit t is set when window slice t is at or after the given slice. The slice is
  // split into core cycle and slice within it, which keeps the decode to three gate
  // levels on the merge path.
  function automatic logic [MASK_SLICES-1:0] at_or_after(input logic [POS_BITS-1:0] slice);
    logic [MASK_SLICES-1:0] result;
    logic [SLICES-1:0]      in_cycle;
    logic [POS_BITS-5:0]    cycle;
    cycle = slice[POS_BITS-1:4];
    for (int j = 0; j < SLICES; j++) begin
      in_cycle[j] = (4'(j) >= slice[3:0]);
    end
    for (int t = 0; t < MASK_SLICES; t++) begin
      result[t] = ((POS_BITS-4)'(t / SLICES) > cycle) || (((POS_BITS-4)'(t / SLICES) == cycle) && in_cycle[t % SLICES]);
    end
    return result;
  endfunction

  logic drive_level;
  logic drive_enable;
  logic expected_level;
  logic compare_enable;
  logic drive_hold;
  logic [1:0] format;

  assign drive_level = set_code[0];
  assign drive_enable = set_code[1];
  assign expected_level = set_code[2];
  assign compare_enable = set_code[3];
  assign drive_hold = timing_set[DRIVE_HOLD_BIT];
  assign format = timing_set[61:60];

  // Edge placement
  logic [SUM_BITS-1:0] sum [6];
  logic [POS_BITS-1:0] placed [6];
  logic [3:0]          code [6];
  logic [5:0]          clamped;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      sum[k] = SUM_BITS'(set_phase) + SUM_BITS'(timing_set[10*k+4 +: 6]);
      code[k] = timing_set[10*k +: 4];
      clamped[k] = (sum[k] > SUM_BITS'(LAST_SLICE));
      placed[k] = clamped[k] ? POS_BITS'(LAST_SLICE) : POS_BITS'(sum[k]);
    end
  end

  // Pulse closes
  logic enable_later;
  logic strobe_later;
  logic data_later;
  logic data_before_strobe;

  assign enable_later = placed[EDGE_DRIVE_OFF] > placed[EDGE_DRIVE_ON];
  assign strobe_later = placed[EDGE_STROBE_CLOSE] > placed[EDGE_STROBE_OPEN];
  assign data_later = placed[EDGE_RETURN] > placed[EDGE_DATA];
  assign data_before_strobe = placed[EDGE_DATA] <= placed[EDGE_STROBE_OPEN];

  logic [POS_BITS-1:0] enable_close_slice;
  logic [POS_BITS-1:0] strobe_close_slice;
  logic [POS_BITS-1:0] data_close_slice;

  assign enable_close_slice = enable_later ? placed[EDGE_DRIVE_OFF] : placed[EDGE_DRIVE_ON] + 1'b1;
  assign strobe_close_slice = strobe_later ? placed[EDGE_STROBE_CLOSE] : placed[EDGE_STROBE_OPEN] + 1'b1;
  assign data_close_slice = data_later ? placed[EDGE_RETURN] : placed[EDGE_DATA] + 1'b1;

  logic enable_pulse;
  logic data_pulse;
  logic surround;
  logic data_events;

  assign enable_pulse = drive_enable && !drive_hold;
  assign data_pulse = drive_enable && (format != FORMAT_NRZ);
  assign surround = drive_enable && (format == FORMAT_SBC);
  assign data_events = drive_enable || compare_enable;

  // Event slices of the three masks
  logic [POS_BITS-1:0] enable_take_next;
  logic [POS_BITS-1:0] enable_close_next;
  logic [POS_BITS-1:0] strobe_take_next;
  logic [POS_BITS-1:0] strobe_close_next;
  logic [POS_BITS-1:0] data_take_next;
  logic [POS_BITS-1:0] data_set_next;
  logic [POS_BITS-1:0] data_close_next;
  logic [3:0]          data_code_next;
  logic                data_close_level_next;

  always_comb begin
    if (!set_valid) begin
      enable_take_next = NEVER;
    end else if (drive_enable) begin
      enable_take_next = placed[EDGE_DRIVE_ON];
    end else begin
      enable_take_next = placed[EDGE_DRIVE_OFF];
    end
    enable_close_next = enable_pulse ? enable_close_slice : NEVER;

    strobe_take_next = (set_valid && compare_enable) ? placed[EDGE_STROBE_OPEN] : NEVER;
    strobe_close_next = strobe_close_slice;

    // Without drive the expected level starts at the earlier of data and strobe open
    if (drive_enable || data_before_strobe) begin
      data_set_next = placed[EDGE_DATA];
      data_code_next = code[EDGE_DATA];
    end else begin
      data_set_next = placed[EDGE_STROBE_OPEN];
      data_code_next = code[EDGE_STROBE_OPEN];
    end

    if (!(set_valid && data_events)) begin
      data_take_next = NEVER;
    end else if (surround) begin
      data_take_next = POS_BITS'(set_phase);
    end else begin
      data_take_next = data_set_next;
    end
    data_close_next = data_pulse ? data_close_slice : NEVER;

    case (format)
      FORMAT_RZ: data_close_level_next = 1'b0;
      FORMAT_RO: data_close_level_next = 1'b1;
      default: data_close_level_next = !drive_level;
    endcase
  end

  // Sticky events
  assign clamp = set_valid && (clamped != '0);
  assign widen = set_valid && ((enable_pulse && !enable_later) || (compare_enable && !strobe_later) || (data_pulse && !data_later));

  // Edge stage registers
  logic [POS_BITS-1:0] enable_take_slice;
  logic [POS_BITS-1:0] enable_close_edge;
  logic [POS_BITS-1:0] strobe_take_slice;
  logic [POS_BITS-1:0] strobe_close_edge;
  logic [POS_BITS-1:0] data_take_slice;
  logic [POS_BITS-1:0] data_set_slice;
  logic [POS_BITS-1:0] data_close_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_start <= 1'b0;
      edge_active <= 1'b0;
      enable_take_slice <= NEVER;
      enable_close_edge <= NEVER;
      enable_level <= 1'b0;
      enable_open_code <= '0;
      enable_close_code <= '0;
      strobe_take_slice <= NEVER;
      strobe_close_edge <= NEVER;
      strobe_open_code <= '0;
      strobe_close_code <= '0;
      data_take_slice <= NEVER;
      data_set_slice <= NEVER;
      data_close_edge <= NEVER;
      data_first_level <= 1'b0;
      data_level <= 1'b0;
      data_close_level <= 1'b0;
      data_code <= '0;
      data_close_code <= '0;
    end else begin
      edge_start <= set_start;
      edge_active <= set_active;

      enable_take_slice <= enable_take_next;
      enable_close_edge <= enable_close_next;
      enable_level <= drive_enable;
      enable_open_code <= drive_enable ? code[EDGE_DRIVE_ON] : code[EDGE_DRIVE_OFF];
      enable_close_code <= code[EDGE_DRIVE_OFF];

      strobe_take_slice <= strobe_take_next;
      strobe_close_edge <= strobe_close_next;
      strobe_open_code <= code[EDGE_STROBE_OPEN];
      strobe_close_code <= code[EDGE_STROBE_CLOSE];

      data_take_slice <= data_take_next;
      data_set_slice <= data_set_next;
      data_close_edge <= data_close_next;
      data_first_level <= !drive_level;
      data_level <= drive_enable ? drive_level : expected_level;
      data_close_level <= data_close_level_next;
      data_code <= data_code_next;
      data_close_code <= code[EDGE_RETURN];
    end
  end

  // Thermometers
  assign enable_take = at_or_after(enable_take_slice);
  assign enable_close = at_or_after(enable_close_edge);
  assign strobe_take = at_or_after(strobe_take_slice);
  assign strobe_close = at_or_after(strobe_close_edge);
  assign data_take = at_or_after(data_take_slice);
  assign data_set = at_or_after(data_set_slice);
  assign data_close = at_or_after(data_close_edge);

endmodule
