// Packs the 64-bit stream into 96-bit vectors and writes them to the loop buffer at
// the fill address while the pattern is stopped. vec_ready is a register that rises only
// once the loop-buffer gate is open and stays low while a run, a START or a BIST start
// is pending. We stage each offered word and pack it a cycle later, so the late
// vec_valid reaches only a few flops.
module stream_fill (
  input  logic        clk_core,
  input  logic        clk_lbs,
  input  logic        rst_n,
  input  logic        quiesce_n,
  input  logic        axi_rst_n,
  input  logic        vec_valid,
  input  logic [63:0] vec_data,
  output logic        vec_ready,
  input  logic        seq_idle,
  input  logic        start_pulse,
  input  logic        bist_rise,
  input  logic        bist_active,
  input  logic        lbs_open,
  input  logic        fill_load,
  input  logic [7:0]  fill_load_value,
  output logic [7:0]  fill_addr,
  output logic        fill_partial,
  output logic        fill_busy,
  output logic        lbs_request,
  output logic        write_enable,
  output logic [7:0]  write_addr,
  output logic [95:0] write_data
);

  logic        allowed;
  logic        wanted;
  logic        take;
  logic        taken;
  logic [1:0]  taken_slot;
  logic [1:0]  word_count;
  logic [2:0]  linger;
  logic        stage_enable;
  logic [63:0] staged_word;
  logic [63:0] first_word;
  logic [31:0] second_high;

  assign allowed = seq_idle & ~start_pulse & ~bist_rise & ~bist_active & quiesce_n;
  assign wanted = allowed & (vec_valid | (linger != 3'd0));
  assign take = vec_valid & vec_ready;
  assign lbs_request = wanted | vec_ready | taken | write_enable;
  assign fill_busy = take | taken | write_enable;
  assign fill_partial = (word_count != 2'd0);

  // Stream handshake
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      vec_ready <= 1'b0;
      stage_enable <= 1'b0;
      word_count <= '0;
      linger <= '0;
    end else begin
      vec_ready <= wanted & lbs_open;
      stage_enable <= wanted;
      if (take) begin
        word_count <= (word_count == 2'd2) ? 2'd0 : word_count + 2'd1;
        linger <= 3'd7;
      end else if (linger != 3'd0) begin
        linger <= linger - 3'd1;
      end
    end
  end

  // Fill address, an AXI register that a core reset leaves alone
  always_ff @(posedge clk_core or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      fill_addr <= '0;
    end else if (fill_load) begin
      fill_addr <= fill_load_value;
    end else if (taken && taken_slot != 2'd0) begin
      fill_addr <= fill_addr + 8'd1;
    end
  end

  // Staging. The word register has its own enable flop, a superset of vec_ready,
  // to keep the load off the vec_ready port flop.
  always_ff @(posedge clk_lbs or negedge rst_n) begin
    if (!rst_n) begin
      staged_word <= '0;
      taken <= 1'b0;
      taken_slot <= '0;
    end else begin
      taken <= take;
      taken_slot <= word_count;
      if (stage_enable) begin
        staged_word <= vec_data;
      end
    end
  end

  // Packer
  always_ff @(posedge clk_lbs or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
      second_high <= '0;
      write_enable <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_enable <= taken && taken_slot != 2'd0;
      if (taken && taken_slot == 2'd0) begin
        first_word <= staged_word;
      end
      if (taken && taken_slot == 2'd1) begin
        second_high <= staged_word[63:32];
        write_data <= {staged_word[31:0], first_word};
        write_addr <= fill_addr;
      end
      if (taken && taken_slot == 2'd2) begin
        write_data <= {staged_word, second_high};
        write_addr <= fill_addr;
      end
    end
  end

endmodule
