// AXI4-Lite register slave on clk_axi that handles one transaction at a time, with a
// pending write served ahead of a read. The ready signals are registers raised one
// cycle after the valid they answer. We bring core values across through a view bank
// on clk_core that loads only in core cycles in which clk_axi does not rise, so each
// view value meets exactly one clk_axi edge and a core event becomes a one-cycle pulse.
module axi_regs
  import fmt_pkg::*;
(
  input  logic        clk_axi,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        axi_phase,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte lanes of a 32-bit register are ignored
  input  logic [7:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_rst_n,
  input  logic        running,
  input  logic        draining,
  input  logic        fill_partial,
  input  logic        bridge_busy,
  input  logic        bist_running,
  input  logic [31:0] sticky,
  input  logic [9:0]  bist_fail,
  input  logic [9:0]  bist_done,
  input  logic [7:0]  fill_addr,
  input  logic        start_refused,
  input  logic        bist_refused,
  input  logic        tsm_done,
  input  logic [1:0]  tsm_code,
  input  logic [63:0] tsm_read_data,

  output logic [15:0] cfg_period,
  output logic [7:0]  cfg_loop_start,
  output logic [7:0]  cfg_loop_end,
  output logic [15:0] cfg_loop_count,
  output logic [7:0]  cfg_channel_en,
  output logic [10:0] tsm_addr,
  output logic [63:0] tsm_wdata,
  output logic        tsm_command,
  output logic        tsm_command_write,
  output logic        start_pulse,
  output logic        stop_pulse,
  output logic        fill_load,
  output logic [7:0]  fill_load_value
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [5:0] REG_CONTROL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_PERIOD = 6'h02;
  localparam logic [5:0] REG_LOOP_START = 6'h03;
  localparam logic [5:0] REG_LOOP_END = 6'h04;
  localparam logic [5:0] REG_LOOP_COUNT = 6'h05;
  localparam logic [5:0] REG_CHANNEL_EN = 6'h06;
  localparam logic [5:0] REG_FILL_ADDR = 6'h07;
  localparam logic [5:0] REG_TSM_ADDR = 6'h08;
  localparam logic [5:0] REG_TSM_WDATA_LO = 6'h09;
  localparam logic [5:0] REG_TSM_WDATA_HI = 6'h0A;
  localparam logic [5:0] REG_TSM_COMMAND = 6'h0B;
  localparam logic [5:0] REG_TSM_RDATA_LO = 6'h0C;
  localparam logic [5:0] REG_TSM_RDATA_HI = 6'h0D;
  localparam logic [5:0] REG_STICKY = 6'h0E;
  localparam logic [5:0] REG_ERROR = 6'h0F;
  localparam logic [5:0] REG_BIST_RESULT = 6'h10;
  localparam logic [5:0] REG_ID = 6'h11;

  localparam int ERROR_TSM_RANGE = 0;
  localparam int ERROR_START_REFUSED = 1;
  localparam int ERROR_TSM_REFUSED = 2;
  localparam int ERROR_TSM_ABORTED = 3;
  localparam int ERROR_BIST_REFUSED = 4;

  // Core view bank
  logic [3:0]  events;
  logic [3:0]  events_held;
  logic [1:0]  code_held;
  logic        view_start_refused;
  logic        view_bist_refused;
  logic        view_tsm_done;
  logic        view_core_reset;
  logic [1:0]  view_tsm_code;
  logic        view_running;
  logic        view_draining;
  logic        view_fill_partial;
  logic        view_bridge_busy;
  logic        view_bist_running;
  logic [31:0] view_sticky;
  logic [9:0]  view_fail;
  logic [9:0]  view_done;
  logic [7:0]  view_fill_addr;

  assign events = {~core_rst_n, tsm_done, bist_refused, start_refused};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      events_held <= '0;
      code_held <= '0;
      view_start_refused <= 1'b0;
      view_bist_refused <= 1'b0;
      view_tsm_done <= 1'b0;
      view_core_reset <= 1'b0;
      view_tsm_code <= '0;
      view_running <= 1'b0;
      view_draining <= 1'b0;
      view_fill_partial <= 1'b0;
      view_bridge_busy <= 1'b0;
      view_bist_running <= 1'b0;
      view_sticky <= '0;
      view_fail <= '0;
      view_done <= '0;
      view_fill_addr <= '0;
    end else if (axi_phase) begin
      events_held <= events_held | events;
      if (tsm_done) begin
        code_held <= tsm_code;
      end
    end else begin
      events_held <= '0;
      {view_core_reset, view_tsm_done, view_bist_refused, view_start_refused} <= events_held | events;
      view_tsm_code <= tsm_done ? tsm_code : code_held;
      view_running <= running;
      view_draining <= draining;
      view_fill_partial <= fill_partial;
      view_bridge_busy <= bridge_busy;
      view_bist_running <= bist_running;
      if (!sticky_frozen) begin
        view_sticky <= sticky;
      end
      view_fail <= bist_fail;
      view_done <= bist_done;
      view_fill_addr <= fill_addr;
    end
  end

  // A core reset clears the channels' sticky bits, but STICKY keeps the last run's
  // bits until the next START
  logic sticky_frozen;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sticky_frozen <= 1'b0;
    end else if (!core_rst_n) begin
      sticky_frozen <= 1'b1;
    end else if (start_pulse) begin
      sticky_frozen <= 1'b0;
    end
  end

  // Pulses to the core. An AXI register holds for two core cycles, and only the
  // second of them has axi_phase high, so each pulse lasts exactly one core cycle.
  logic start_request;
  logic stop_request;
  logic fill_request;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      stop_pulse <= 1'b0;
      fill_load <= 1'b0;
    end else begin
      start_pulse <= start_request & axi_phase;
      stop_pulse <= stop_request & axi_phase;
      fill_load <= fill_request & axi_phase;
    end
  end

  // Transaction state
  typedef enum logic [3:0] {
    IDLE,
    WRITE_COLLECT,
    WRITE_EXEC,
    RESET_WAIT,
    TSM_WAIT,
    WRITE_RESP,
    READ_ADDR,
    READ_DECODE,
    READ_RESP
  } state_t;

  state_t      state;
  logic        have_addr;
  logic        have_data;
  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [5:0]  read_index;
  logic [2:0]  reset_wait;
  logic [4:0]  error;
  logic [4:0]  error_set;
  logic [4:0]  error_clear;
  logic [63:0] tsm_rdata;
  logic [15:0] period_merged;
  logic [15:0] loop_count_merged;
  logic [10:0] tsm_addr_merged;
  logic        aw_taken;
  logic        w_taken;

  assign aw_taken = s_axi_awvalid & s_axi_awready;
  assign w_taken = s_axi_wvalid & s_axi_wready;
  assign period_merged = {write_strb[1] ? write_data[15:8] : cfg_period[15:8],
                          write_strb[0] ? write_data[7:0] : cfg_period[7:0]};

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                               input logic [31:0] new_value,
                                               input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  assign loop_count_merged = {write_strb[1] ? write_data[15:8] : cfg_loop_count[15:8],
                              write_strb[0] ? write_data[7:0] : cfg_loop_count[7:0]};
  assign tsm_addr_merged = {write_strb[1] ? write_data[10:8] : tsm_addr[10:8],
                            write_strb[0] ? write_data[7:0] : tsm_addr[7:0]};

  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      have_addr <= 1'b0;
      have_data <= 1'b0;
      write_index <= '0;
      write_data <= '0;
      write_strb <= '0;
      read_index <= '0;
      reset_wait <= '0;
      cfg_period <= 16'd16;
      cfg_loop_start <= 8'd0;
      cfg_loop_end <= 8'd255;
      cfg_loop_count <= 16'd0;
      cfg_channel_en <= 8'hFF;
      tsm_addr <= '0;
      tsm_wdata <= '0;
      tsm_rdata <= '0;
      tsm_command <= 1'b0;
      tsm_command_write <= 1'b0;
      start_request <= 1'b0;
      stop_request <= 1'b0;
      fill_request <= 1'b0;
      fill_load_value <= '0;
      error_set <= '0;
      error_clear <= '0;
    end else begin
      start_request <= 1'b0;
      stop_request <= 1'b0;
      fill_request <= 1'b0;
      error_set <= '0;
      error_clear <= '0;
      case (state)
        IDLE: begin
          have_addr <= 1'b0;
          have_data <= 1'b0;
          if (s_axi_awvalid || s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_COLLECT;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_ADDR;
          end
        end

        WRITE_COLLECT: begin
          if (aw_taken) begin
            write_index <= s_axi_awaddr[7:2];
            s_axi_awready <= 1'b0;
            have_addr <= 1'b1;
          end
          if (w_taken) begin
            write_data <= s_axi_wdata;
            write_strb <= s_axi_wstrb;
            s_axi_wready <= 1'b0;
            have_data <= 1'b1;
          end
          if ((have_addr || aw_taken) && (have_data || w_taken)) begin
            state <= WRITE_EXEC;
          end
        end

        WRITE_EXEC: begin
          s_axi_bresp <= RESP_OKAY;
          s_axi_bvalid <= 1'b1;
          state <= WRITE_RESP;
          case (write_index)
            REG_CONTROL: begin
              if (write_strb[0]) begin
                start_request <= write_data[0];
                stop_request <= write_data[1];
              end
            end
            REG_STATUS, REG_TSM_RDATA_LO, REG_TSM_RDATA_HI, REG_STICKY, REG_BIST_RESULT, REG_ID: begin
            end
            REG_PERIOD: begin
              if (period_merged < 16'd16) begin
                s_axi_bresp <= RESP_SLVERR;
              end else begin
                cfg_period <= period_merged;
              end
            end
            REG_LOOP_START: begin
              if (write_strb[0]) begin
                cfg_loop_start <= write_data[7:0];
              end
            end
            REG_LOOP_END: begin
              if (write_strb[0]) begin
                cfg_loop_end <= write_data[7:0];
              end
            end
            REG_LOOP_COUNT: begin
              cfg_loop_count <= loop_count_merged;
            end
            REG_CHANNEL_EN: begin
              if (write_strb[0]) begin
                cfg_channel_en <= write_data[7:0];
              end
            end
            REG_FILL_ADDR: begin
              if (write_strb[0]) begin
                fill_request <= 1'b1;
                fill_load_value <= write_data[7:0];
              end
            end
            REG_TSM_ADDR: begin
              tsm_addr <= tsm_addr_merged;
            end
            REG_TSM_WDATA_LO: begin
              tsm_wdata[31:0] <= merge_bytes(tsm_wdata[31:0], write_data, write_strb);
            end
            REG_TSM_WDATA_HI: begin
              tsm_wdata[63:32] <= merge_bytes(tsm_wdata[63:32], write_data, write_strb);
            end
            REG_TSM_COMMAND: begin
              if (write_strb[0] && (write_data[0] || write_data[1])) begin
                tsm_command_write <= write_data[0];
                s_axi_bvalid <= 1'b0;
                reset_wait <= '0;
                state <= RESET_WAIT;
              end
            end
            REG_ERROR: begin
              if (write_strb[0]) begin
                error_clear <= write_data[4:0];
              end
            end
            default: begin
              s_axi_bresp <= RESP_SLVERR;
            end
          endcase
        end

        // A command that meets a core reset waits up to four cycles before it is
        // aborted, so that one sent just after the reset pin rises, while the reset
        // is still in its synchronizer, is carried out normally.
        RESET_WAIT: begin
          reset_wait <= reset_wait + 3'd1;
          if (!view_core_reset) begin
            tsm_command <= 1'b1;
            state <= TSM_WAIT;
          end else if (reset_wait == 3'd3) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
            error_set[ERROR_TSM_ABORTED] <= 1'b1;
            state <= WRITE_RESP;
          end
        end

        TSM_WAIT: begin
          if (view_tsm_done) begin
            tsm_command <= 1'b0;
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESP;
            case (view_tsm_code)
              2'd0: begin
                s_axi_bresp <= RESP_OKAY;
                if (!tsm_command_write) begin
                  tsm_rdata <= tsm_read_data;
                end
              end
              2'd1: begin
                s_axi_bresp <= RESP_SLVERR;
                error_set[ERROR_TSM_RANGE] <= 1'b1;
              end
              default: begin
                s_axi_bresp <= RESP_SLVERR;
                error_set[ERROR_TSM_REFUSED] <= 1'b1;
              end
            endcase
          end else if (view_core_reset) begin
            tsm_command <= 1'b0;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
            error_set[ERROR_TSM_ABORTED] <= 1'b1;
            state <= WRITE_RESP;
          end
        end

        WRITE_RESP: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_ADDR: begin
          if (s_axi_arvalid) begin
            read_index <= s_axi_araddr[7:2];
            s_axi_arready <= 1'b0;
            state <= READ_DECODE;
          end
        end

        READ_DECODE: begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= RESP_OKAY;
          state <= READ_RESP;
          case (read_index)
            REG_CONTROL, REG_TSM_COMMAND: s_axi_rdata <= '0;
            REG_STATUS: s_axi_rdata <= {26'd0, view_core_reset, view_bist_running,
                                        view_bridge_busy, view_fill_partial, view_draining,
                                        view_running};
            REG_PERIOD: s_axi_rdata <= {16'd0, cfg_period};
            REG_LOOP_START: s_axi_rdata <= {24'd0, cfg_loop_start};
            REG_LOOP_END: s_axi_rdata <= {24'd0, cfg_loop_end};
            REG_LOOP_COUNT: s_axi_rdata <= {16'd0, cfg_loop_count};
            REG_CHANNEL_EN: s_axi_rdata <= {24'd0, cfg_channel_en};
            REG_FILL_ADDR: s_axi_rdata <= {24'd0, view_fill_addr};
            REG_TSM_ADDR: s_axi_rdata <= {21'd0, tsm_addr};
            REG_TSM_WDATA_LO: s_axi_rdata <= tsm_wdata[31:0];
            REG_TSM_WDATA_HI: s_axi_rdata <= tsm_wdata[63:32];
            REG_TSM_RDATA_LO: s_axi_rdata <= tsm_rdata[31:0];
            REG_TSM_RDATA_HI: s_axi_rdata <= tsm_rdata[63:32];
            REG_STICKY: s_axi_rdata <= view_sticky;
            REG_ERROR: s_axi_rdata <= {27'd0, error};
            REG_BIST_RESULT: s_axi_rdata <= {6'd0, view_done, 6'd0, view_fail};
            REG_ID: s_axi_rdata <= IDCODE;
            default: begin
              s_axi_rdata <= '0;
              s_axi_rresp <= RESP_SLVERR;
            end
          endcase
        end

        READ_RESP: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ERROR, set by events and cleared by writing ones
  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
      if (view_start_refused) begin
        error[ERROR_START_REFUSED] <= 1'b1;
      end
      if (view_bist_refused) begin
        error[ERROR_BIST_REFUSED] <= 1'b1;
      end
    end
  end

endmodule
