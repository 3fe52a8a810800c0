// One formatter channel: timing-set SRAM, edge, merge and output stages. The SRAM
// reads the set of a valid vector in the cycle after the input registers, and its data
// are captured at the pins one cycle later. Vector fields and flags travel beside it.
module channel
  import fmt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic              in_start,
  input  logic              in_active,
  input  logic [3:0]        in_phase,
  input  logic [3:0]        in_code,
  input  logic [7:0]        in_index,

  input  logic              tsm_access,
  input  logic              tsm_write,
  input  logic [7:0]        tsm_addr,
  input  logic [63:0]       tsm_wdata,

  input  logic              bist_mode,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,

  output logic [63:0]       timing_set,
  output logic              busy,

  output logic              clamp,
  output logic              widen,
  output logic              cut,
  output logic              conflict,

  output logic [SLICES-1:0] ser_drive,
  output logic [SLICES-1:0] ser_enable,
  output logic [SLICES-1:0] ser_strobe,
  output logic [3:0]        ser_drive_rise,
  output logic [3:0]        ser_drive_fall,
  output logic [3:0]        ser_enable_rise,
  output logic [3:0]        ser_enable_fall,
  output logic [3:0]        ser_strobe_rise,
  output logic [3:0]        ser_strobe_fall
);

  // Timing-set SRAM
  logic        mem_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  mem_addr;
  logic [63:0] read_data;

  assign mem_enable = !bist_mode && (in_valid || tsm_access);
  assign write_enable = tsm_access && tsm_write;
  assign read_enable = in_valid || (tsm_access && !tsm_write);
  assign mem_addr = tsm_access ? tsm_addr : in_index;

  sram_256x64 u_sram (
    .clk(clk),
    .mem_enable(mem_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .addr(mem_addr),
    .write_data(tsm_wdata),
    .read_data(read_data),
    .bist_mode(bist_mode),
    .bist_mem_enable(bist_men),
    .bist_write_enable(bist_wen),
    .bist_read_enable(bist_ren),
    .bist_addr(bist_addr),
    .bist_write_data({64{bist_data}})
  );

  // Read and capture stages
  logic       read_valid;
  logic       read_start;
  logic       read_active;
  logic [3:0] read_phase;
  logic [3:0] read_code;
  logic       set_valid;
  logic       set_start;
  logic       set_active;
  logic [3:0] set_phase;
  logic [3:0] set_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_start <= 1'b0;
      read_active <= 1'b0;
      read_phase <= '0;
      read_code <= '0;
      set_valid <= 1'b0;
      set_start <= 1'b0;
      set_active <= 1'b0;
      set_phase <= '0;
      set_code <= '0;
      timing_set <= '0;
    end else begin
      read_valid <= in_valid;
      read_start <= in_start;
      read_active <= in_active;
      read_phase <= in_phase;
      read_code <= in_code;
      set_valid <= read_valid;
      set_start <= read_start;
      set_active <= read_active;
      set_phase <= read_phase;
      set_code <= read_code;
      timing_set <= read_data;
    end
  end

  // Edge stage
  logic                   edge_start;
  logic                   edge_active;
  logic [MASK_SLICES-1:0] enable_take;
  logic [MASK_SLICES-1:0] enable_close;
  logic                   enable_level;
  logic [3:0]             enable_open_code;
  logic [3:0]             enable_close_code;
  logic [MASK_SLICES-1:0] strobe_take;
  logic [MASK_SLICES-1:0] strobe_close;
  logic [3:0]             strobe_open_code;
  logic [3:0]             strobe_close_code;
  logic [MASK_SLICES-1:0] data_take;
  logic [MASK_SLICES-1:0] data_set;
  logic [MASK_SLICES-1:0] data_close;
  logic                   data_first_level;
  logic                   data_level;
  logic                   data_close_level;
  logic [3:0]             data_code;
  logic [3:0]             data_close_code;

  edge_unit u_edge_unit (
    .clk(clk),
    .rst_n(rst_n),
    .timing_set(timing_set),
    .set_valid(set_valid),
    .set_start(set_start),
    .set_active(set_active),
    .set_phase(set_phase),
    .set_code(set_code),
    .edge_start(edge_start),
    .edge_active(edge_active),
    .enable_take(enable_take),
    .enable_close(enable_close),
    .enable_level(enable_level),
    .enable_open_code(enable_open_code),
    .enable_close_code(enable_close_code),
    .strobe_take(strobe_take),
    .strobe_close(strobe_close),
    .strobe_open_code(strobe_open_code),
    .strobe_close_code(strobe_close_code),
    .data_take(data_take),
    .data_set(data_set),
    .data_close(data_close),
    .data_first_level(data_first_level),
    .data_level(data_level),
    .data_close_level(data_close_level),
    .data_code(data_code),
    .data_close_code(data_close_code),
    .clamp(clamp),
    .widen(widen)
  );

  // Merge stage
  logic                   idle_data_level;
  logic                   merge_active;
  logic [SLICES-1:0]      drive_slices;
  logic [SLICES-1:0][3:0] drive_codes;
  logic [SLICES-1:0]      enable_slices;
  logic [SLICES-1:0][3:0] enable_codes;
  logic [SLICES-1:0]      strobe_slices;
  logic [SLICES-1:0][3:0] strobe_codes;

  merge_unit u_merge_unit (
    .clk(clk),
    .rst_n(rst_n),
    .edge_start(edge_start),
    .edge_active(edge_active),
    .enable_take(enable_take),
    .enable_close(enable_close),
    .enable_level(enable_level),
    .enable_open_code(enable_open_code),
    .enable_close_code(enable_close_code),
    .strobe_take(strobe_take),
    .strobe_close(strobe_close),
    .strobe_open_code(strobe_open_code),
    .strobe_close_code(strobe_close_code),
    .data_take(data_take),
    .data_set(data_set),
    .data_close(data_close),
    .data_first_level(data_first_level),
    .data_level(data_level),
    .data_close_level(data_close_level),
    .data_code(data_code),
    .data_close_code(data_close_code),
    .idle_data_level(idle_data_level),
    .merge_active(merge_active),
    .drive_slices(drive_slices),
    .drive_codes(drive_codes),
    .enable_slices(enable_slices),
    .enable_codes(enable_codes),
    .strobe_slices(strobe_slices),
    .strobe_codes(strobe_codes),
    .cut(cut)
  );

  // Output stage
  output_stage u_output_stage (
    .clk(clk),
    .rst_n(rst_n),
    .merge_active(merge_active),
    .drive_slices(drive_slices),
    .drive_codes(drive_codes),
    .enable_slices(enable_slices),
    .enable_codes(enable_codes),
    .strobe_slices(strobe_slices),
    .strobe_codes(strobe_codes),
    .idle_data_level(idle_data_level),
    .conflict(conflict),
    .ser_drive(ser_drive),
    .ser_enable(ser_enable),
    .ser_strobe(ser_strobe),
    .ser_drive_rise(ser_drive_rise),
    .ser_drive_fall(ser_drive_fall),
    .ser_enable_rise(ser_enable_rise),
    .ser_enable_fall(ser_enable_fall),
    .ser_strobe_rise(ser_strobe_rise),
    .ser_strobe_fall(ser_strobe_fall)
  );

  // A start runs through a disabled channel too, so that its tails are cleared
  assign busy = read_active || set_active || edge_active || merge_active || read_start || set_start || edge_start;

endmodule
