// Northwich-FMT top level: control, loop buffer, distribution and four partitions
module fmt_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         axi_rst_n,
  input  logic         tck,
  input  logic         trst_n,

  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [63:0]  vec_data,
  output logic         axi_phase,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  output logic [127:0] ser_drive,
  output logic [127:0] ser_enable,
  output logic [127:0] ser_strobe,
  output logic [31:0]  ser_drive_rise,
  output logic [31:0]  ser_drive_fall,
  output logic [31:0]  ser_enable_rise,
  output logic [31:0]  ser_enable_fall,
  output logic [31:0]  ser_strobe_rise,
  output logic [31:0]  ser_strobe_fall,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Read only by the scan chains that are stitched into the netlist
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // Clocks and resets
  logic clk_axi;
  logic axi_phase_internal;
  logic clk_lbs;
  logic clk_bist;
  logic [3:0] clk_part;
  logic core_quiesce_n;
  // The synchronized resets are also read as levels, because an AXI reset stops a run
  // and STATUS reports the core reset.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic part_rst_n;
  logic tap_rst_n;
  logic test_mode;
  logic test_mode_core;
  logic test_enable;

  assign test_enable = test_mode & scan_en;
  assign scan_out = '0;

  clock_reset u_clock_reset (
    .clk_core(clk_core),
    .tck(tck),
    .rst_core_pin_n(rst_core_n),
    .axi_rst_pin_n(axi_rst_n),
    .trst_pin_n(trst_n),
    .test_mode(test_mode),
    .clk_axi(clk_axi),
    .axi_phase(axi_phase),
    .axi_phase_internal(axi_phase_internal),
    .core_quiesce_n(core_quiesce_n),
    .core_rst_n(core_rst_sync_n),
    .part_rst_n(part_rst_n),
    .axi_rst_n(axi_rst_sync_n),
    .tap_rst_n(tap_rst_n),
    .test_mode_core(test_mode_core)
  );

  // TAP
  logic        bist_start_bit;
  logic [22:0] tap_status;
  logic [9:0]  bist_fail;
  logic [9:0]  bist_done;
  logic        bist_active;
  logic        bist_refused_flag;

  assign tap_status = {test_mode_core, bist_refused_flag, bist_active, bist_done, bist_fail};

  jtag_tap u_jtag_tap (
    .tck(tck),
    .rst_n(tap_rst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .status_core(tap_status),
    .test_mode(test_mode),
    .bist_start(bist_start_bit)
  );

  // Registers
  logic        seq_running;
  logic        seq_draining;
  logic        fill_partial;
  logic        bridge_busy;
  logic [31:0] sticky;
  logic [7:0]  fill_addr;
  logic        start_refused;
  logic        bist_refused;
  logic        tsm_done;
  logic [1:0]  tsm_code;
  logic [63:0] tsm_read_data;
  logic [15:0] cfg_period;
  logic [7:0]  cfg_loop_start;
  logic [7:0]  cfg_loop_end;
  logic [15:0] cfg_loop_count;
  logic [7:0]  cfg_channel_en;
  logic [10:0] cfg_tsm_addr;
  logic [63:0] cfg_tsm_wdata;
  logic        tsm_command;
  logic        tsm_command_write;
  logic        start_pulse;
  logic        stop_pulse;
  logic        fill_load;
  logic [7:0]  fill_load_value;

  axi_regs u_axi_regs (
    .clk_axi(clk_axi),
    .clk_core(clk_core),
    .rst_n(axi_rst_sync_n),
    .axi_phase(axi_phase_internal),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .core_rst_n(core_rst_sync_n),
    .running(seq_running),
    .draining(seq_draining),
    .fill_partial(fill_partial),
    .bridge_busy(bridge_busy),
    .bist_running(bist_active),
    .sticky(sticky),
    .bist_fail(bist_fail),
    .bist_done(bist_done),
    .fill_addr(fill_addr),
    .start_refused(start_refused),
    .bist_refused(bist_refused),
    .tsm_done(tsm_done),
    .tsm_code(tsm_code),
    .tsm_read_data(tsm_read_data),
    .cfg_period(cfg_period),
    .cfg_loop_start(cfg_loop_start),
    .cfg_loop_end(cfg_loop_end),
    .cfg_loop_count(cfg_loop_count),
    .cfg_channel_en(cfg_channel_en),
    .tsm_addr(cfg_tsm_addr),
    .tsm_wdata(cfg_tsm_wdata),
    .tsm_command(tsm_command),
    .tsm_command_write(tsm_command_write),
    .start_pulse(start_pulse),
    .stop_pulse(stop_pulse),
    .fill_load(fill_load),
    .fill_load_value(fill_load_value)
  );

  // Run control
  logic        seq_idle;
  logic        seq_gate_request;
  logic [3:0]  part_needed;
  logic        read_high_enabled;
  logic [7:0]  channel_active;
  logic [7:0]  sticky_mask;
  logic        run_start;
  logic        run;
  logic [15:0] step;
  logic [7:0]  read_addr;
  logic        issue;
  logic [3:0]  issue_phase;
  logic        fill_busy;
  logic        lbs_open;
  logic [3:0]  dist_open;
  logic [3:0]  part_open;

  sequencer u_sequencer (
    .clk_core(clk_core),
    .clk_lbs(clk_lbs),
    .rst_n(core_rst_sync_n),
    .axi_rst_n(axi_rst_sync_n),
    .start_pulse(start_pulse),
    .stop_pulse(stop_pulse),
    .cfg_period(cfg_period),
    .cfg_loop_start(cfg_loop_start),
    .cfg_loop_end(cfg_loop_end),
    .cfg_loop_count(cfg_loop_count),
    .cfg_channel_en(cfg_channel_en),
    .fill_busy(fill_busy),
    .tsm_busy(bridge_busy),
    .bist_active(bist_active),
    .lbs_open(lbs_open),
    .dist_open(dist_open),
    .part_open(part_open),
    .issue(issue),
    .idle(seq_idle),
    .status_running(seq_running),
    .status_draining(seq_draining),
    .gate_request(seq_gate_request),
    .part_needed(part_needed),
    .read_high(read_high_enabled),
    .channel_active(channel_active),
    .sticky_mask(sticky_mask),
    .start_refused(start_refused),
    .run_start(run_start),
    .run(run),
    .step(step),
    .read_addr(read_addr)
  );

  phase_acc u_phase_acc (
    .clk(clk_lbs),
    .rst_n(core_rst_sync_n),
    .clear(run_start),
    .run(run),
    .step(step),
    .issue(issue),
    .phase(issue_phase)
  );

  // Stream fill
  logic        bist_start_rise;
  logic        fill_lbs_request;
  logic        fill_write;
  logic [7:0]  fill_write_addr;
  logic [95:0] fill_write_data;

  stream_fill u_stream_fill (
    .clk_core(clk_core),
    .clk_lbs(clk_lbs),
    .rst_n(core_rst_sync_n),
    .quiesce_n(core_quiesce_n),
    .axi_rst_n(axi_rst_sync_n),
    .vec_valid(vec_valid),
    .vec_data(vec_data),
    .vec_ready(vec_ready),
    .seq_idle(seq_idle),
    .start_pulse(start_pulse),
    .bist_rise(bist_start_rise),
    .bist_active(bist_active),
    .lbs_open(lbs_open),
    .fill_load(fill_load),
    .fill_load_value(fill_load_value),
    .fill_addr(fill_addr),
    .fill_partial(fill_partial),
    .fill_busy(fill_busy),
    .lbs_request(fill_lbs_request),
    .write_enable(fill_write),
    .write_addr(fill_write_addr),
    .write_data(fill_write_data)
  );

  // Loop buffer
  logic [95:0] vector;
  logic        bist_mode;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic        bist_last;
  logic [1:0]  buffer_fail;
  logic [1:0]  buffer_done;

  loop_buffer u_loop_buffer (
    .clk(clk_lbs),
    .rst_n(core_rst_sync_n),
    .quiesce_n(core_quiesce_n),
    .read_low(issue),
    .read_high(issue & read_high_enabled),
    .read_addr(read_addr),
    .write_enable(fill_write),
    .write_addr(fill_write_addr),
    .write_data(fill_write_data),
    .vector(vector),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_last(bist_last),
    .bist_fail(buffer_fail),
    .bist_done(buffer_done)
  );

  // Timing-set bridge
  logic [3:0]   bridge_part_request;
  logic [3:0]   tsm_req;
  logic         tsm_write;
  logic         tsm_channel;
  logic [7:0]   tsm_addr;
  logic [63:0]  tsm_wdata;
  logic [3:0]   tsm_ack;
  logic [255:0] tsm_rdata;

  tsm_bridge u_tsm_bridge (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .command(tsm_command),
    .command_write(tsm_command_write),
    .command_addr(cfg_tsm_addr),
    .command_wdata(cfg_tsm_wdata),
    .seq_idle(seq_idle),
    .bist_active(bist_active),
    .part_open(part_open),
    .tsm_ack(tsm_ack),
    .tsm_rdata(tsm_rdata),
    .busy(bridge_busy),
    .part_request(bridge_part_request),
    .tsm_req(tsm_req),
    .tsm_write(tsm_write),
    .tsm_channel(tsm_channel),
    .tsm_addr(tsm_addr),
    .tsm_wdata(tsm_wdata),
    .done(tsm_done),
    .done_code(tsm_code),
    .read_data(tsm_read_data)
  );

  // Memory BIST
  logic        bist_gate_request;
  logic [7:0]  part_fail;
  logic [7:0]  part_done;

  mbist_ctrl u_mbist_ctrl (
    .clk_core(clk_core),
    .clk_bist(clk_bist),
    .rst_n(core_rst_sync_n),
    .start_bit(bist_start_bit),
    .seq_idle(seq_idle),
    .start_pulse(start_pulse),
    .fill_busy(fill_busy),
    .tsm_busy(bridge_busy),
    .buffer_fail(buffer_fail),
    .buffer_done(buffer_done),
    .part_fail(part_fail),
    .part_done(part_done),
    .start_rise(bist_start_rise),
    .active(bist_active),
    .gate_request(bist_gate_request),
    .refused(bist_refused),
    .refused_flag(bist_refused_flag),
    .fail(bist_fail),
    .done(bist_done),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_last(bist_last)
  );

  // Root gates and distribution
  logic        lbs_request;
  logic [3:0]  dist_request;
  logic [3:0]  part_request;
  logic [3:0]  cyc_start;
  logic [3:0]  cyc_valid;
  logic [15:0] cyc_phase;
  logic [95:0] cyc_vector;
  logic [7:0]  cyc_active;
  logic [3:0]  part_bist_mode;
  logic [3:0]  part_bist_men;
  logic [3:0]  part_bist_wen;
  logic [3:0]  part_bist_ren;
  logic [31:0] part_bist_addr;
  logic [3:0]  part_bist_data;
  logic [3:0]  part_bist_check;
  logic [3:0]  part_bist_expect;
  logic [3:0]  part_bist_clear;
  logic [3:0]  part_bist_last;

  assign lbs_request = seq_gate_request | fill_lbs_request | bist_gate_request;
  assign dist_request = ({4{seq_gate_request}} & part_needed) | {4{bist_gate_request}};
  assign part_request = dist_request | bridge_part_request;

  vector_dist u_vector_dist (
    .clk_core(clk_core),
    .rst_n(core_rst_sync_n),
    .quiesce_n(core_quiesce_n),
    .test_enable(test_enable),
    .lbs_request(lbs_request),
    .bist_request(bist_gate_request),
    .dist_request(dist_request),
    .part_request(part_request),
    .clk_lbs(clk_lbs),
    .clk_bist(clk_bist),
    .clk_part(clk_part),
    .lbs_open(lbs_open),
    .dist_open(dist_open),
    .part_open(part_open),
    .issue(issue),
    .issue_phase(issue_phase),
    .run_start(run_start),
    .vector(vector),
    .channel_active(channel_active),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_last(bist_last),
    .cyc_start(cyc_start),
    .cyc_valid(cyc_valid),
    .cyc_phase(cyc_phase),
    .cyc_vector(cyc_vector),
    .cyc_active(cyc_active),
    .part_bist_mode(part_bist_mode),
    .part_bist_men(part_bist_men),
    .part_bist_wen(part_bist_wen),
    .part_bist_ren(part_bist_ren),
    .part_bist_addr(part_bist_addr),
    .part_bist_data(part_bist_data),
    .part_bist_check(part_bist_check),
    .part_bist_expect(part_bist_expect),
    .part_bist_clear(part_bist_clear),
    .part_bist_last(part_bist_last)
  );

  // Partitions. Their scan outputs are joined when the chains are stitched.
  /* verilator lint_off PINCONNECTEMPTY */
  logic [7:0] status_clamp;
  logic [7:0] status_widen;
  logic [7:0] status_conflict;
  logic [7:0] status_cut;

  fmt_part u_part0 (
    .clk_core(clk_part[0]),
    .rst_core_n(part_rst_n),
    .cyc_start(cyc_start[0]),
    .cyc_valid(cyc_valid[0]),
    .cyc_phase(cyc_phase[3:0]),
    .cyc_vector(cyc_vector[23:0]),
    .cyc_active(cyc_active[1:0]),
    .tsm_req(tsm_req[0]),
    .tsm_write(tsm_write),
    .tsm_channel(tsm_channel),
    .tsm_addr(tsm_addr),
    .tsm_wdata(tsm_wdata),
    .tsm_ack(tsm_ack[0]),
    .tsm_rdata(tsm_rdata[63:0]),
    .bist_mode(part_bist_mode[0]),
    .bist_men(part_bist_men[0]),
    .bist_wen(part_bist_wen[0]),
    .bist_ren(part_bist_ren[0]),
    .bist_addr(part_bist_addr[7:0]),
    .bist_data(part_bist_data[0]),
    .bist_check(part_bist_check[0]),
    .bist_expect(part_bist_expect[0]),
    .bist_clear(part_bist_clear[0]),
    .bist_last(part_bist_last[0]),
    .bist_fail(part_fail[1:0]),
    .bist_done(part_done[1:0]),
    .status_clamp(status_clamp[1:0]),
    .status_widen(status_widen[1:0]),
    .status_conflict(status_conflict[1:0]),
    .status_cut(status_cut[1:0]),
    .ser_drive(ser_drive[31:0]),
    .ser_enable(ser_enable[31:0]),
    .ser_strobe(ser_strobe[31:0]),
    .ser_drive_rise(ser_drive_rise[7:0]),
    .ser_drive_fall(ser_drive_fall[7:0]),
    .ser_enable_rise(ser_enable_rise[7:0]),
    .ser_enable_fall(ser_enable_fall[7:0]),
    .ser_strobe_rise(ser_strobe_rise[7:0]),
    .ser_strobe_fall(ser_strobe_fall[7:0]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out()
  );

  fmt_part u_part1 (
    .clk_core(clk_part[1]),
    .rst_core_n(part_rst_n),
    .cyc_start(cyc_start[1]),
    .cyc_valid(cyc_valid[1]),
    .cyc_phase(cyc_phase[7:4]),
    .cyc_vector(cyc_vector[47:24]),
    .cyc_active(cyc_active[3:2]),
    .tsm_req(tsm_req[1]),
    .tsm_write(tsm_write),
    .tsm_channel(tsm_channel),
    .tsm_addr(tsm_addr),
    .tsm_wdata(tsm_wdata),
    .tsm_ack(tsm_ack[1]),
    .tsm_rdata(tsm_rdata[127:64]),
    .bist_mode(part_bist_mode[1]),
    .bist_men(part_bist_men[1]),
    .bist_wen(part_bist_wen[1]),
    .bist_ren(part_bist_ren[1]),
    .bist_addr(part_bist_addr[15:8]),
    .bist_data(part_bist_data[1]),
    .bist_check(part_bist_check[1]),
    .bist_expect(part_bist_expect[1]),
    .bist_clear(part_bist_clear[1]),
    .bist_last(part_bist_last[1]),
    .bist_fail(part_fail[3:2]),
    .bist_done(part_done[3:2]),
    .status_clamp(status_clamp[3:2]),
    .status_widen(status_widen[3:2]),
    .status_conflict(status_conflict[3:2]),
    .status_cut(status_cut[3:2]),
    .ser_drive(ser_drive[63:32]),
    .ser_enable(ser_enable[63:32]),
    .ser_strobe(ser_strobe[63:32]),
    .ser_drive_rise(ser_drive_rise[15:8]),
    .ser_drive_fall(ser_drive_fall[15:8]),
    .ser_enable_rise(ser_enable_rise[15:8]),
    .ser_enable_fall(ser_enable_fall[15:8]),
    .ser_strobe_rise(ser_strobe_rise[15:8]),
    .ser_strobe_fall(ser_strobe_fall[15:8]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out()
  );

  fmt_part u_part2 (
    .clk_core(clk_part[2]),
    .rst_core_n(part_rst_n),
    .cyc_start(cyc_start[2]),
    .cyc_valid(cyc_valid[2]),
    .cyc_phase(cyc_phase[11:8]),
    .cyc_vector(cyc_vector[71:48]),
    .cyc_active(cyc_active[5:4]),
    .tsm_req(tsm_req[2]),
    .tsm_write(tsm_write),
    .tsm_channel(tsm_channel),
    .tsm_addr(tsm_addr),
    .tsm_wdata(tsm_wdata),
    .tsm_ack(tsm_ack[2]),
    .tsm_rdata(tsm_rdata[191:128]),
    .bist_mode(part_bist_mode[2]),
    .bist_men(part_bist_men[2]),
    .bist_wen(part_bist_wen[2]),
    .bist_ren(part_bist_ren[2]),
    .bist_addr(part_bist_addr[23:16]),
    .bist_data(part_bist_data[2]),
    .bist_check(part_bist_check[2]),
    .bist_expect(part_bist_expect[2]),
    .bist_clear(part_bist_clear[2]),
    .bist_last(part_bist_last[2]),
    .bist_fail(part_fail[5:4]),
    .bist_done(part_done[5:4]),
    .status_clamp(status_clamp[5:4]),
    .status_widen(status_widen[5:4]),
    .status_conflict(status_conflict[5:4]),
    .status_cut(status_cut[5:4]),
    .ser_drive(ser_drive[95:64]),
    .ser_enable(ser_enable[95:64]),
    .ser_strobe(ser_strobe[95:64]),
    .ser_drive_rise(ser_drive_rise[23:16]),
    .ser_drive_fall(ser_drive_fall[23:16]),
    .ser_enable_rise(ser_enable_rise[23:16]),
    .ser_enable_fall(ser_enable_fall[23:16]),
    .ser_strobe_rise(ser_strobe_rise[23:16]),
    .ser_strobe_fall(ser_strobe_fall[23:16]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out()
  );

  fmt_part u_part3 (
    .clk_core(clk_part[3]),
    .rst_core_n(part_rst_n),
    .cyc_start(cyc_start[3]),
    .cyc_valid(cyc_valid[3]),
    .cyc_phase(cyc_phase[15:12]),
    .cyc_vector(cyc_vector[95:72]),
    .cyc_active(cyc_active[7:6]),
    .tsm_req(tsm_req[3]),
    .tsm_write(tsm_write),
    .tsm_channel(tsm_channel),
    .tsm_addr(tsm_addr),
    .tsm_wdata(tsm_wdata),
    .tsm_ack(tsm_ack[3]),
    .tsm_rdata(tsm_rdata[255:192]),
    .bist_mode(part_bist_mode[3]),
    .bist_men(part_bist_men[3]),
    .bist_wen(part_bist_wen[3]),
    .bist_ren(part_bist_ren[3]),
    .bist_addr(part_bist_addr[31:24]),
    .bist_data(part_bist_data[3]),
    .bist_check(part_bist_check[3]),
    .bist_expect(part_bist_expect[3]),
    .bist_clear(part_bist_clear[3]),
    .bist_last(part_bist_last[3]),
    .bist_fail(part_fail[7:6]),
    .bist_done(part_done[7:6]),
    .status_clamp(status_clamp[7:6]),
    .status_widen(status_widen[7:6]),
    .status_conflict(status_conflict[7:6]),
    .status_cut(status_cut[7:6]),
    .ser_drive(ser_drive[127:96]),
    .ser_enable(ser_enable[127:96]),
    .ser_strobe(ser_strobe[127:96]),
    .ser_drive_rise(ser_drive_rise[31:24]),
    .ser_drive_fall(ser_drive_fall[31:24]),
    .ser_enable_rise(ser_enable_rise[31:24]),
    .ser_enable_fall(ser_enable_fall[31:24]),
    .ser_strobe_rise(ser_strobe_rise[31:24]),
    .ser_strobe_fall(ser_strobe_fall[31:24]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Sticky bits of this run's channels
  assign sticky = {status_cut & sticky_mask, status_conflict & sticky_mask,
                   status_widen & sticky_mask, status_clamp & sticky_mask};

endmodule
