// Vector loop buffer: channels 0 to 3 in the low SRAM and 4 to 7 in the high one,
// read data captured at the SRAM pins, and a BIST collar on each SRAM.
module loop_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce_n,
  input  logic        read_low,
  input  logic        read_high,
  input  logic [7:0]  read_addr,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [95:0] write_data,
  output logic [95:0] vector,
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
  output logic [1:0]  bist_done
);

  logic [7:0]  addr;
  logic        men_low;
  logic        men_high;
  logic        bist_men_pin;
  logic [47:0] read_data_low;
  logic [47:0] read_data_high;
  logic        captured_low;
  logic        captured_high;
  logic [1:0]  check_pipe;
  logic [1:0]  expect_pipe;
  logic [1:0]  clear_pipe;
  logic [1:0]  last_pipe;

  // SRAM pins. Enables drop in the quiesce cycle ahead of a core reset.
  assign addr = write_enable ? write_addr : read_addr;
  assign men_low = (write_enable | read_low) & quiesce_n;
  assign men_high = (write_enable | read_high) & quiesce_n;
  assign bist_men_pin = bist_men & quiesce_n;

  sram_256x48 u_sram_low (
    .clk(clk),
    .mem_enable(men_low),
    .write_enable(write_enable),
    .read_enable(read_low),
    .addr(addr),
    .write_data(write_data[47:0]),
    .read_data(read_data_low),
    .bist_mode(bist_mode),
    .bist_mem_enable(bist_men_pin),
    .bist_write_enable(bist_wen),
    .bist_read_enable(bist_ren),
    .bist_addr(bist_addr),
    .bist_write_data({48{bist_data}})
  );

  sram_256x48 u_sram_high (
    .clk(clk),
    .mem_enable(men_high),
    .write_enable(write_enable),
    .read_enable(read_high),
    .addr(addr),
    .write_data(write_data[95:48]),
    .read_data(read_data_high),
    .bist_mode(bist_mode),
    .bist_mem_enable(bist_men_pin),
    .bist_write_enable(bist_wen),
    .bist_read_enable(bist_ren),
    .bist_addr(bist_addr),
    .bist_write_data({48{bist_data}})
  );

  // Read capture at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_low <= 1'b0;
      captured_high <= 1'b0;
    end else if (bist_mode) begin
      captured_low <= bist_men & bist_ren;
      captured_high <= bist_men & bist_ren;
    end else begin
      captured_low <= read_low;
      captured_high <= read_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector <= '0;
    end else begin
      if (captured_low) begin
        vector[47:0] <= read_data_low;
      end
      if (captured_high) begin
        vector[95:48] <= read_data_high;
      end
    end
  end

  // Compare commands wait two cycles for the captured data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= '0;
      expect_pipe <= '0;
      clear_pipe <= '0;
      last_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[0], bist_check};
      expect_pipe <= {expect_pipe[0], bist_expect};
      clear_pipe <= {clear_pipe[0], bist_clear};
      last_pipe <= {last_pipe[0], bist_last};
    end
  end

  bist_collar #(
    .WIDTH(48)
  ) u_collar_low (
    .clk(clk),
    .rst_n(rst_n),
    .bist_clear(clear_pipe[1]),
    .bist_check(check_pipe[1]),
    .bist_expect(expect_pipe[1]),
    .bist_last(last_pipe[1]),
    .read_data(vector[47:0]),
    .fail(bist_fail[0]),
    .done(bist_done[0])
  );

  bist_collar #(
    .WIDTH(48)
  ) u_collar_high (
    .clk(clk),
    .rst_n(rst_n),
    .bist_clear(clear_pipe[1]),
    .bist_check(check_pipe[1]),
    .bist_expect(expect_pipe[1]),
    .bist_last(last_pipe[1]),
    .read_data(vector[95:48]),
    .fail(bist_fail[1]),
    .done(bist_done[1])
  );

endmodule
