// March C- on all ten SRAMs through their BIST ports. The TAP's start bit is
// synchronized and accepted only while everything is stopped, and the March engine then
// runs behind its own clock gate. We switch bist_mode only with every memory enable low
// for several cycles on both sides, on entry, exit and abort.
module mbist_ctrl (
  input  logic       clk_core,
  input  logic       clk_bist,
  input  logic       rst_n,
  input  logic       start_bit,
  input  logic       seq_idle,
  input  logic       start_pulse,
  input  logic       fill_busy,
  input  logic       tsm_busy,
  input  logic [1:0] buffer_fail,
  input  logic [1:0] buffer_done,
  input  logic [7:0] part_fail,
  input  logic [7:0] part_done,
  output logic       start_rise,
  output logic       active,
  output logic       gate_request,
  output logic       refused,
  output logic       refused_flag,
  output logic [9:0] fail,
  output logic [9:0] done,
  output logic       bist_mode,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear,
  output logic       bist_last
);

  // Quiet cycles around each bist_mode switch and before the done pulse
  localparam int QUIET_CYCLES = 4;

  typedef enum logic [3:0] {
    IDLE,
    ENTRY,
    MODE_ON,
    SETUP,
    MARCH,
    LAST_WAIT,
    LAST,
    EXIT,
    MODE_OFF,
    FINISHED
  } state_t;

  logic       start_level;
  logic       start_level_delayed;
  logic       accept;
  logic       abort;
  logic       engine_busy;
  state_t     state;
  logic [2:0] quiet;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       op_read;
  logic       op_value;
  logic       element_down;
  logic       element_end;

  assign fail = {part_fail, buffer_fail};
  assign done = {part_done, buffer_done};

  // Start bit from the TAP
  sync_cell u_start_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .data_in(start_bit),
    .data_out(start_level)
  );

  // The delayed copy resets high, so that a start bit left set through a core reset
  // must be cleared and set again before another March starts.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      start_level_delayed <= 1'b1;
    end else begin
      start_level_delayed <= start_level;
    end
  end

  assign start_rise = start_level & ~start_level_delayed;
  assign accept = start_rise & ~active & seq_idle & ~start_pulse & ~fill_busy & ~tsm_busy;
  assign refused = start_rise & ~accept;
  assign abort = active & ~start_level;
  assign engine_busy = (state != IDLE);
  assign gate_request = active | engine_busy;

  // Run flag and refusal flag
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      refused_flag <= 1'b0;
    end else begin
      if (accept) begin
        active <= 1'b1;
      end else if (state == FINISHED) begin
        active <= 1'b0;
      end
      if (refused) begin
        refused_flag <= 1'b1;
      end else if (accept) begin
        refused_flag <= 1'b0;
      end
    end
  end

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign op_read = (element != 3'd0) & ~second_op;
  assign op_value = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_end = element_down ? (address == 8'd0) : (address == 8'd255);

  // March engine
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      quiet <= '0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      bist_mode <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
      bist_last <= 1'b0;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
      bist_last <= 1'b0;
      quiet <= quiet + 3'd1;
      case (state)
        IDLE: begin
          quiet <= '0;
          if (active && abort) begin
            state <= FINISHED;
          end else if (active) begin
            bist_clear <= 1'b1;
            state <= ENTRY;
          end
        end
        ENTRY: begin
          if (abort) begin
            state <= FINISHED;
          end else if (quiet == 3'(QUIET_CYCLES - 1)) begin
            bist_mode <= 1'b1;
            quiet <= '0;
            state <= MODE_ON;
          end
        end
        MODE_ON: begin
          if (abort) begin
            quiet <= '0;
            state <= EXIT;
          end else if (quiet == 3'(QUIET_CYCLES - 1)) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          element <= '0;
          second_op <= 1'b0;
          address <= '0;
          state <= MARCH;
        end
        MARCH: begin
          if (abort) begin
            quiet <= '0;
            state <= EXIT;
          end else begin
            bist_men <= 1'b1;
            bist_wen <= ~op_read;
            bist_ren <= op_read;
            bist_addr <= address;
            bist_data <= op_value;
            bist_check <= op_read;
            bist_expect <= op_value;
            if (op_read && element != 3'd0 && element != 3'd5) begin
              second_op <= 1'b1;
            end else begin
              second_op <= 1'b0;
              if (element_end) begin
                quiet <= '0;
                if (element == 3'd5) begin
                  state <= LAST_WAIT;
                end else begin
                  element <= element + 3'd1;
                  address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                end
              end else if (element_down) begin
                address <= address - 8'd1;
              end else begin
                address <= address + 8'd1;
              end
            end
          end
        end
        LAST_WAIT: begin
          if (abort) begin
            quiet <= '0;
            state <= EXIT;
          end else if (quiet == 3'(QUIET_CYCLES - 1)) begin
            bist_last <= 1'b1;
            state <= LAST;
          end
        end
        LAST: begin
          quiet <= '0;
          state <= EXIT;
        end
        EXIT: begin
          if (quiet == 3'(QUIET_CYCLES - 1)) begin
            bist_mode <= 1'b0;
            quiet <= '0;
            state <= MODE_OFF;
          end
        end
        MODE_OFF: begin
          if (quiet == 3'(QUIET_CYCLES - 1)) begin
            state <= FINISHED;
          end
        end
        FINISHED: begin
          if (!active) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
