// Carries timing-set reads and writes from the AXI registers to the partitions while
// the pattern is stopped. We take one request per rising command level and capture its
// address and data in the next cycle, then answer range errors and refusals or open the
// partition's gate and send one tsm_req. An access whose command level fell meanwhile
// (AXI reset) runs to its end without an answer.
module tsm_bridge
  import fmt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         command,
  input  logic         command_write,
  input  logic [10:0]  command_addr,
  input  logic [63:0]  command_wdata,
  input  logic         seq_idle,
  input  logic         bist_active,
  input  logic [3:0]   part_open,
  input  logic [3:0]   tsm_ack,
  input  logic [255:0] tsm_rdata,
  output logic         busy,
  output logic [3:0]   part_request,
  output logic [3:0]   tsm_req,
  output logic         tsm_write,
  output logic         tsm_channel,
  output logic [7:0]   tsm_addr,
  output logic [63:0]  tsm_wdata,
  output logic         done,
  output logic [1:0]   done_code,
  output logic [63:0]  read_data
);

  localparam logic [1:0] CODE_OKAY = 2'd0;
  localparam logic [1:0] CODE_RANGE = 2'd1;
  localparam logic [1:0] CODE_REFUSED = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    CHECK,
    WAKE,
    WAIT_ACK
  } state_t;

  state_t     state;
  logic       blocked;
  logic       abandoned;
  logic [1:0] partition;
  logic       range_error;
  logic       refused;
  logic       acked;
  logic       take;
  logic       refused_at_take;

  // Coarse field check on the write data
  always_comb begin
    range_error = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (tsm_wdata[10*k+4 +: 6] > 6'(MAX_COARSE)) begin
        range_error = 1'b1;
      end
    end
    range_error = range_error & tsm_write;
  end

  assign take = (state == IDLE) & command & ~blocked;
  assign refused = ~seq_idle | bist_active;
  assign busy = (state != IDLE) | take;
  assign acked = |(tsm_ack & (4'b0001 << partition));

  always_comb begin
    part_request = '0;
    if (state == WAKE || state == WAIT_ACK) begin
      part_request[partition] = 1'b1;
    end
  end

  // After a reset the bridge waits for the command level to fall, so that a
  // command from before the reset is never taken twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 1'b1;
    end else if (!command) begin
      blocked <= 1'b0;
    end else if (take) begin
      blocked <= 1'b1;
    end
  end

  // Access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
      refused_at_take <= 1'b0;
      partition <= '0;
      tsm_req <= '0;
      tsm_write <= 1'b0;
      tsm_channel <= 1'b0;
      tsm_addr <= '0;
      tsm_wdata <= '0;
      done <= 1'b0;
      done_code <= CODE_OKAY;
    end else begin
      done <= 1'b0;
      tsm_req <= '0;
      if (state != IDLE && !command) begin
        abandoned <= 1'b1;
      end
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (take) begin
            refused_at_take <= refused;
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          partition <= command_addr[10:9];
          tsm_write <= command_write;
          tsm_channel <= command_addr[8];
          tsm_addr <= command_addr[7:0];
          tsm_wdata <= command_wdata;
          state <= CHECK;
        end
        CHECK: begin
          if (range_error) begin
            done <= command & ~abandoned;
            done_code <= CODE_RANGE;
            state <= IDLE;
          end else if (refused_at_take) begin
            done <= command & ~abandoned;
            done_code <= CODE_REFUSED;
            state <= IDLE;
          end else begin
            state <= WAKE;
          end
        end
        WAKE: begin
          if (part_open[partition]) begin
            tsm_req[partition] <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acked) begin
            state <= IDLE;
            done <= command & ~abandoned;
            done_code <= CODE_OKAY;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data of the last acknowledged access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (state == WAIT_ACK && acked) begin
      read_data <= tsm_rdata[64*partition +: 64];
    end
  end

endmodule
