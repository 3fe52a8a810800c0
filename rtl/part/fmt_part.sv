// Two-channel formatter partition. Every input is registered beside the pins, and each
// channel runs behind its own clock gate, which opens while the channel has an active
// slot anywhere in its pipeline, a timing-set access or a BIST run. Sticky status
// and BIST flags live here on the partition clock.
module fmt_part
  import fmt_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        cyc_start,
  input  logic        cyc_valid,
  input  logic [3:0]  cyc_phase,
  input  logic [23:0] cyc_vector,
  input  logic [1:0]  cyc_active,

  input  logic        tsm_req,
  input  logic        tsm_write,
  input  logic        tsm_channel,
  input  logic [7:0]  tsm_addr,
  input  logic [63:0] tsm_wdata,
  output logic        tsm_ack,
  output logic [63:0] tsm_rdata,

  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic        bist_last,
  output logic [1:0]  bist_fail,
  output logic [1:0]  bist_done,

  output logic [1:0]  status_clamp,
  output logic [1:0]  status_widen,
  output logic [1:0]  status_conflict,
  output logic [1:0]  status_cut,

  output logic [31:0] ser_drive,
  output logic [31:0] ser_enable,
  output logic [31:0] ser_strobe,
  output logic [7:0]  ser_drive_rise,
  output logic [7:0]  ser_drive_fall,
  output logic [7:0]  ser_enable_rise,
  output logic [7:0]  ser_enable_fall,
  output logic [7:0]  ser_strobe_rise,
  output logic [7:0]  ser_strobe_fall,

  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Read only by the scan chains that are stitched into the netlist
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // Tester-cycle input registers
  logic        cycle_start;
  logic        cycle_valid;
  logic [3:0]  cycle_phase;
  logic [23:0] cycle_vector;
  logic [1:0]  cycle_active;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cycle_start <= 1'b0;
      cycle_valid <= 1'b0;
      cycle_phase <= '0;
      cycle_vector <= '0;
      cycle_active <= '0;
    end else begin
      cycle_start <= cyc_start;
      cycle_valid <= cyc_valid;
      cycle_phase <= cyc_phase;
      cycle_vector <= cyc_vector;
      cycle_active <= cyc_active;
    end
  end

  // Timing-set access registers. Write and channel are held for the read data.
  logic        access_req;
  logic        access_write;
  logic        access_channel;
  logic [7:0]  access_addr;
  logic [63:0] access_wdata;
  logic        access_read_stage;
  logic        access_set_stage;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_req <= 1'b0;
      access_write <= 1'b0;
      access_channel <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      access_read_stage <= 1'b0;
      access_set_stage <= 1'b0;
    end else begin
      access_req <= tsm_req;
      access_addr <= tsm_addr;
      access_wdata <= tsm_wdata;
      if (tsm_req) begin
        access_write <= tsm_write;
        access_channel <= tsm_channel;
      end
      access_read_stage <= access_req;
      access_set_stage <= access_read_stage;
    end
  end

  // BIST input registers feed both SRAMs directly, so the mode and the memory enables
  // keep the relation that the top gives them.
  logic       march_mode;
  logic       march_men;
  logic       march_wen;
  logic       march_ren;
  logic [7:0] march_addr;
  logic       march_data;
  logic [2:0] march_check;
  logic [2:0] march_expect;
  logic [2:0] march_clear;
  logic [2:0] march_last;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      march_mode <= 1'b0;
      march_men <= 1'b0;
      march_wen <= 1'b0;
      march_ren <= 1'b0;
      march_addr <= '0;
      march_data <= 1'b0;
      march_check <= '0;
      march_expect <= '0;
      march_clear <= '0;
      march_last <= '0;
    end else begin
      march_mode <= bist_mode;
      march_men <= bist_men;
      march_wen <= bist_wen;
      march_ren <= bist_ren;
      march_addr <= bist_addr;
      march_data <= bist_data;
      march_check <= {march_check[1:0], bist_check};
      march_expect <= {march_expect[1:0], bist_expect};
      march_clear <= {march_clear[1:0], bist_clear};
      march_last <= {march_last[1:0], bist_last};
    end
  end

  // Channels
  logic [1:0]        channel_clk;
  logic [1:0]        gate_enable;
  logic [1:0]        channel_busy;
  logic [1:0]        clamp;
  logic [1:0]        widen;
  logic [1:0]        cut;
  logic [1:0]        conflict;
  logic [1:0][63:0]  timing_set;
  logic              test_enable;

  assign test_enable = scan_mode && scan_en;

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    logic access_here;
    logic request_here;

    assign access_here = access_req && (access_channel == ch[0]);
    assign request_here = tsm_req && (tsm_channel == ch[0]);

    // Gate enable, registered so that the gate sees a flop output
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        gate_enable[ch] <= 1'b0;
      end else begin
        gate_enable[ch] <= cyc_active[ch] || cycle_active[ch] || cyc_start || cycle_start || channel_busy[ch] || request_here || access_here || bist_mode || march_mode || bist_men || march_men;
      end
    end

    clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(gate_enable[ch]),
      .test_enable(test_enable),
      .gated_clk(channel_clk[ch])
    );
  end

  channel u_channel0 (
    .clk(channel_clk[0]),
    .rst_n(rst_core_n),
    .in_valid(cycle_valid && cycle_active[0]),
    .in_start(cycle_start),
    .in_active(cycle_active[0]),
    .in_phase(cycle_phase),
    .in_code(cycle_vector[3:0]),
    .in_index(cycle_vector[11:4]),
    .tsm_access(g_channel[0].access_here),
    .tsm_write(access_write),
    .tsm_addr(access_addr),
    .tsm_wdata(access_wdata),
    .bist_mode(march_mode),
    .bist_men(march_men),
    .bist_wen(march_wen),
    .bist_ren(march_ren),
    .bist_addr(march_addr),
    .bist_data(march_data),
    .timing_set(timing_set[0]),
    .busy(channel_busy[0]),
    .clamp(clamp[0]),
    .widen(widen[0]),
    .cut(cut[0]),
    .conflict(conflict[0]),
    .ser_drive(ser_drive[15:0]),
    .ser_enable(ser_enable[15:0]),
    .ser_strobe(ser_strobe[15:0]),
    .ser_drive_rise(ser_drive_rise[3:0]),
    .ser_drive_fall(ser_drive_fall[3:0]),
    .ser_enable_rise(ser_enable_rise[3:0]),
    .ser_enable_fall(ser_enable_fall[3:0]),
    .ser_strobe_rise(ser_strobe_rise[3:0]),
    .ser_strobe_fall(ser_strobe_fall[3:0])
  );

  channel u_channel1 (
    .clk(channel_clk[1]),
    .rst_n(rst_core_n),
    .in_valid(cycle_valid && cycle_active[1]),
    .in_start(cycle_start),
    .in_active(cycle_active[1]),
    .in_phase(cycle_phase),
    .in_code(cycle_vector[15:12]),
    .in_index(cycle_vector[23:16]),
    .tsm_access(g_channel[1].access_here),
    .tsm_write(access_write),
    .tsm_addr(access_addr),
    .tsm_wdata(access_wdata),
    .bist_mode(march_mode),
    .bist_men(march_men),
    .bist_wen(march_wen),
    .bist_ren(march_ren),
    .bist_addr(march_addr),
    .bist_data(march_data),
    .timing_set(timing_set[1]),
    .busy(channel_busy[1]),
    .clamp(clamp[1]),
    .widen(widen[1]),
    .cut(cut[1]),
    .conflict(conflict[1]),
    .ser_drive(ser_drive[31:16]),
    .ser_enable(ser_enable[31:16]),
    .ser_strobe(ser_strobe[31:16]),
    .ser_drive_rise(ser_drive_rise[7:4]),
    .ser_drive_fall(ser_drive_fall[7:4]),
    .ser_enable_rise(ser_enable_rise[7:4]),
    .ser_enable_fall(ser_enable_fall[7:4]),
    .ser_strobe_rise(ser_strobe_rise[7:4]),
    .ser_strobe_fall(ser_strobe_fall[7:4])
  );

  // Timing-set read data and acknowledge
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tsm_ack <= 1'b0;
      tsm_rdata <= '0;
    end else begin
      tsm_ack <= access_set_stage;
      if (access_set_stage && !access_write) begin
        tsm_rdata <= timing_set[access_channel];
      end
    end
  end

  // BIST collars
  bist_collar #(
    .WIDTH(64)
  ) u_collar0 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .bist_clear(march_clear[2]),
    .bist_check(march_check[2]),
    .bist_expect(march_expect[2]),
    .bist_last(march_last[2]),
    .read_data(timing_set[0]),
    .fail(bist_fail[0]),
    .done(bist_done[0])
  );

  bist_collar #(
    .WIDTH(64)
  ) u_collar1 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .bist_clear(march_clear[2]),
    .bist_check(march_check[2]),
    .bist_expect(march_expect[2]),
    .bist_last(march_last[2]),
    .read_data(timing_set[1]),
    .fail(bist_fail[1]),
    .done(bist_done[1])
  );

  // Sticky status, cleared at a run start
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_clamp <= '0;
      status_widen <= '0;
      status_conflict <= '0;
      status_cut <= '0;
    end else if (cycle_start) begin
      status_clamp <= '0;
      status_widen <= '0;
      status_conflict <= '0;
      status_cut <= '0;
    end else begin
      status_clamp <= status_clamp | clamp;
      status_widen <= status_widen | widen;
      status_conflict <= status_conflict | conflict;
      status_cut <= status_cut | cut;
    end
  end

  assign scan_out = '0;

endmodule
