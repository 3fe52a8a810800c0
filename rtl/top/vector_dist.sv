// Root clock gates and the distribution pipes. We register every gate enable here and
// again beside its gate, so a gate opens three cycles after its request and counts as
// open while both enable flops are high. Each partition gets one register stage for its
// cyc_ and bist_ ports, placed beside it behind its own gate.
module vector_dist (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        quiesce_n,
  input  logic        test_enable,

  input  logic        lbs_request,
  input  logic        bist_request,
  input  logic [3:0]  dist_request,
  input  logic [3:0]  part_request,
  output logic        clk_lbs,
  output logic        clk_bist,
  output logic [3:0]  clk_part,
  output logic        lbs_open,
  output logic [3:0]  dist_open,
  output logic [3:0]  part_open,

  input  logic        issue,
  input  logic [3:0]  issue_phase,
  input  logic        run_start,
  input  logic [95:0] vector,
  input  logic [7:0]  channel_active,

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

  output logic [3:0]  cyc_start,
  output logic [3:0]  cyc_valid,
  output logic [15:0] cyc_phase,
  output logic [95:0] cyc_vector,
  output logic [7:0]  cyc_active,
  output logic [3:0]  part_bist_mode,
  output logic [3:0]  part_bist_men,
  output logic [3:0]  part_bist_wen,
  output logic [3:0]  part_bist_ren,
  output logic [31:0] part_bist_addr,
  output logic [3:0]  part_bist_data,
  output logic [3:0]  part_bist_check,
  output logic [3:0]  part_bist_expect,
  output logic [3:0]  part_bist_clear,
  output logic [3:0]  part_bist_last
);

  logic       lbs_enable;
  logic       bist_enable;
  logic [3:0] dist_enable;
  logic [3:0] part_enable;
  logic       lbs_enable_local;
  logic [3:0] dist_enable_local;
  logic [3:0] part_enable_local;
  logic [3:0] clk_dist;

  // Gate enable registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lbs_enable <= 1'b0;
      bist_enable <= 1'b0;
      dist_enable <= '0;
      part_enable <= '0;
    end else begin
      lbs_enable <= lbs_request;
      bist_enable <= bist_request;
      dist_enable <= dist_request;
      part_enable <= part_request;
    end
  end

  assign lbs_open = lbs_enable & lbs_enable_local;
  assign dist_open = dist_enable & dist_enable_local;
  assign part_open = part_enable & part_enable_local;

  // Root gates
  root_gate u_gate_lbs (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(lbs_enable),
    .test_enable(test_enable),
    .enable_local(lbs_enable_local),
    .gated_clk(clk_lbs)
  );

  // The March engine only runs once its gate has clocked it, so nothing waits on this one
  /* verilator lint_off PINCONNECTEMPTY */
  root_gate u_gate_bist (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(bist_enable),
    .test_enable(test_enable),
    .enable_local(),
    .gated_clk(clk_bist)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Issue pipeline to the captured vector
  logic [1:0] valid_pipe;
  logic [1:0] start_pipe;
  logic [3:0] phase_delayed;
  logic [3:0] phase_captured;

  always_ff @(posedge clk_lbs or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      start_pipe <= '0;
      phase_delayed <= '0;
      phase_captured <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], issue};
      start_pipe <= {start_pipe[0], run_start};
      phase_delayed <= issue_phase;
      phase_captured <= phase_delayed;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_partition
    root_gate u_gate_dist (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(dist_enable[p]),
      .test_enable(test_enable),
      .enable_local(dist_enable_local[p]),
      .gated_clk(clk_dist[p])
    );

    root_gate u_gate_part (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(part_enable[p]),
      .test_enable(test_enable),
      .enable_local(part_enable_local[p]),
      .gated_clk(clk_part[p])
    );

    // Distribution stage
    logic        start_stage;
    logic        valid_stage;
    logic [3:0]  phase_stage;
    logic [23:0] vector_stage;
    logic [1:0]  active_stage;

    always_ff @(posedge clk_dist[p] or negedge rst_n) begin
      if (!rst_n) begin
        start_stage <= 1'b0;
        valid_stage <= 1'b0;
        phase_stage <= '0;
        vector_stage <= '0;
        active_stage <= '0;
      end else begin
        start_stage <= start_pipe[1];
        valid_stage <= valid_pipe[1];
        phase_stage <= phase_captured;
        vector_stage <= vector[24*p +: 24];
        active_stage <= channel_active[2*p +: 2];
      end
    end

    assign cyc_start[p] = start_stage;
    assign cyc_valid[p] = valid_stage;
    assign cyc_phase[4*p +: 4] = phase_stage;
    assign cyc_vector[24*p +: 24] = vector_stage;
    assign cyc_active[2*p +: 2] = active_stage;

    // BIST command stage. The memory enable drops in the quiesce cycle so that the
    // partition sees it low for a cycle before its own reset clears bist_mode.
    logic       mode_stage;
    logic       men_stage;
    logic       wen_stage;
    logic       ren_stage;
    logic [7:0] addr_stage;
    logic       data_stage;
    logic       check_stage;
    logic       expect_stage;
    logic       clear_stage;
    logic       last_stage;

    always_ff @(posedge clk_dist[p] or negedge rst_n) begin
      if (!rst_n) begin
        mode_stage <= 1'b0;
        men_stage <= 1'b0;
        wen_stage <= 1'b0;
        ren_stage <= 1'b0;
        addr_stage <= '0;
        data_stage <= 1'b0;
        check_stage <= 1'b0;
        expect_stage <= 1'b0;
        clear_stage <= 1'b0;
        last_stage <= 1'b0;
      end else begin
        mode_stage <= bist_mode;
        men_stage <= bist_men;
        wen_stage <= bist_wen;
        ren_stage <= bist_ren;
        addr_stage <= bist_addr;
        data_stage <= bist_data;
        check_stage <= bist_check;
        expect_stage <= bist_expect;
        clear_stage <= bist_clear;
        last_stage <= bist_last;
      end
    end

    assign part_bist_mode[p] = mode_stage;
    assign part_bist_wen[p] = wen_stage;
    assign part_bist_ren[p] = ren_stage;
    assign part_bist_addr[8*p +: 8] = addr_stage;
    assign part_bist_data[p] = data_stage;
    assign part_bist_check[p] = check_stage;
    assign part_bist_expect[p] = expect_stage;
    assign part_bist_clear[p] = clear_stage;
    assign part_bist_last[p] = last_stage;
    assign part_bist_men[p] = men_stage & quiesce_n;
  end

endmodule
