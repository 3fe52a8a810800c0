// Run control of the pattern. START latches the run settings, waits for a fill write
// or timing-set access to end, opens the gates of the loop buffer and of the partitions
// with enabled channels, raises cyc_active and then sends one start cycle. A run ends
// on STOP, an AXI reset or its last pass, and we then drain for a fixed time in which
// cyc_active falls first and the gates close last.
module sequencer (
  input  logic        clk_core,
  input  logic        clk_lbs,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        start_pulse,
  input  logic        stop_pulse,
  input  logic [15:0] cfg_period,
  input  logic [7:0]  cfg_loop_start,
  input  logic [7:0]  cfg_loop_end,
  input  logic [15:0] cfg_loop_count,
  input  logic [7:0]  cfg_channel_en,
  input  logic        fill_busy,
  input  logic        tsm_busy,
  input  logic        bist_active,
  input  logic        lbs_open,
  input  logic [3:0]  dist_open,
  input  logic [3:0]  part_open,
  input  logic        issue,
  output logic        idle,
  output logic        status_running,
  output logic        status_draining,
  output logic        gate_request,
  output logic [3:0]  part_needed,
  output logic        read_high,
  output logic [7:0]  channel_active,
  output logic [7:0]  sticky_mask,
  output logic        start_refused,
  output logic        run_start,
  output logic        run,
  output logic [15:0] step,
  output logic [7:0]  read_addr
);

  // cyc_active falls for the partitions' slot that follows the last window of the
  // last vector issued (slice 64 included), so a held driver is released exactly 14
  // cycles after that issue. It is cleared once DRAIN_ACTIVE cycles have passed since
  // the last issue.
  // The gates stay open to DRAIN_CYCLES so that the partitions present idle masks
  // before their clocks stop.
  localparam int DRAIN_ACTIVE = 5;
  localparam int DRAIN_CYCLES = 32;
  localparam int PREP_CYCLES = 4;
  localparam int STICKY_HOLD = 7;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACCESS,
    WAKE,
    PREP,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic [7:0]  channel_en;
  logic [7:0]  loop_start;
  logic [7:0]  loop_end;
  logic [15:0] loop_count;
  logic        sticky_valid;
  logic        stop_request;
  logic        gates_open;
  logic        last_vector;
  logic [15:0] passes_left;
  logic [2:0]  since_issue;

  assign stop_request = stop_pulse | ~axi_rst_n;
  assign gates_open = lbs_open & (&(dist_open | ~part_needed)) & (&(part_open | ~part_needed));
  assign last_vector = issue & (read_addr == loop_end) & (passes_left == 16'd1);

  assign idle = (state == IDLE);
  assign status_running = (state == WAIT_ACCESS) | (state == WAKE) | (state == PREP) | (state == RUN);
  assign status_draining = (state == DRAIN);
  assign gate_request = (state == WAKE) | (state == PREP) | (state == RUN) | (state == DRAIN);
  assign run = (state == RUN);
  assign run_start = (state == PREP) & (count == 5'(PREP_CYCLES - 1));
  assign start_refused = idle & start_pulse & axi_rst_n & bist_active;
  assign sticky_mask = channel_en & {8{sticky_valid}};

  // Run state
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      channel_active <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_pulse && axi_rst_n && !bist_active) begin
            state <= (fill_busy || tsm_busy) ? WAIT_ACCESS : WAKE;
          end
        end
        WAIT_ACCESS: begin
          if (stop_request) begin
            state <= IDLE;
          end else if (!fill_busy && !tsm_busy) begin
            state <= WAKE;
          end
        end
        WAKE: begin
          count <= '0;
          if (stop_request) begin
            state <= DRAIN;
          end else if (gates_open) begin
            state <= PREP;
            channel_active <= channel_en;
          end
        end
        PREP: begin
          count <= count + 5'd1;
          if (stop_request) begin
            state <= DRAIN;
            count <= '0;
          end else if (run_start) begin
            state <= RUN;
          end
        end
        RUN: begin
          count <= '0;
          if (stop_request || last_vector) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          count <= count + 5'd1;
          if (since_issue >= 3'(DRAIN_ACTIVE)) begin
            channel_active <= '0;
          end
          if (count == 5'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Run settings, taken at START
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      channel_en <= '0;
      loop_start <= '0;
      loop_end <= '0;
      loop_count <= '0;
      step <= '0;
      part_needed <= '0;
      read_high <= 1'b0;
    end else if (idle && start_pulse && axi_rst_n && !bist_active) begin
      channel_en <= cfg_channel_en;
      loop_start <= cfg_loop_start;
      loop_end <= cfg_loop_end;
      loop_count <= cfg_loop_count;
      step <= cfg_period - 16'd16;
      for (int p = 0; p < 4; p++) begin
        part_needed[p] <= |cfg_channel_en[2*p +: 2];
      end
      read_high <= |cfg_channel_en[7:4];
    end
  end

  // STICKY is masked from START until the start cycle has cleared the partitions'
  // bits, and then shows only the channels of this run.
  logic [2:0] sticky_count;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sticky_valid <= 1'b0;
      sticky_count <= '0;
    end else if (idle && start_pulse && axi_rst_n && !bist_active) begin
      sticky_valid <= 1'b0;
      sticky_count <= '0;
    end else if (run_start) begin
      sticky_count <= 3'd1;
    end else if (sticky_count != 3'd0 && !sticky_valid) begin
      sticky_count <= sticky_count + 3'd1;
      if (sticky_count == 3'(STICKY_HOLD)) begin
        sticky_valid <= 1'b1;
      end
    end
  end

  // Loop-buffer address and passes
  always_ff @(posedge clk_lbs or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      passes_left <= '0;
    end else if (run_start) begin
      read_addr <= loop_start;
      passes_left <= loop_count;
    end else if (issue) begin
      if (read_addr == loop_end) begin
        read_addr <= loop_start;
        if (passes_left != 16'd0) begin
          passes_left <= passes_left - 16'd1;
        end
      end else begin
        read_addr <= read_addr + 8'd1;
      end
    end
  end

  // Cycles since the last issue, saturating; a run with no issue counts as drained
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      since_issue <= '1;
    end else if (issue) begin
      since_issue <= '0;
    end else if (state == IDLE) begin
      since_issue <= '1;
    end else if (since_issue != '1) begin
      since_issue <= since_issue + 3'd1;
    end
  end

endmodule
