// Hand-worked cases for the reference model alone
module fmt_model_tb;

  import fmt_pkg::*;
  import fmt_model_pkg::*;

  int errors = 0;

  fmt_channel_model channel;
  lane_t lane[3];

  function automatic logic [63:0] timing_set(int c0, int c1, int c2, int c3, int c4, int c5,
                                             int v0, int v1, int v2, int v3, int v4, int v5,
                                             logic [1:0] format, bit hold = 1'b0);
    int coarse[6];
    logic [3:0] vernier[6];
    coarse = '{c0, c1, c2, c3, c4, c5};
    vernier = '{v0[3:0], v1[3:0], v2[3:0], v3[3:0], v4[3:0], v5[3:0]};
    return make_timing_set(coarse, vernier, format, hold);
  endfunction

  function automatic logic [3:0] field(bit compare, bit expect_level, bit drive, bit drive_level);
    return {compare, expect_level, drive, drive_level};
  endfunction

  task automatic expect_lane(string name, int mask, logic [15:0] bits, logic [3:0] rise, logic [3:0] fall);
    if (lane[mask].mask !== bits || lane[mask].rise !== rise || lane[mask].fall !== fall) begin
      $display("MODEL ERROR %s mask %0d: got %04h rise %0d fall %0d, expected %04h rise %0d fall %0d",
               name, mask, lane[mask].mask, lane[mask].rise, lane[mask].fall, bits, rise, fall);
      errors++;
    end
  endtask

  task automatic expect_sticky(string name, logic [3:0] value);
    if (channel.sticky() !== value) begin
      $display("MODEL ERROR %s sticky cut/conflict/widen/clamp %04b, expected %04b",
               name, channel.sticky(), value);
      errors++;
    end
  endtask

  initial begin
    logic [63:0] set;

    // Surround by complement, drive 1 then drive 0 at period 16
    channel = new();
    channel.start(1'b1);
    set = timing_set(0, 15, 4, 12, 0, 0, 0, 0, 3, 7, 0, 0, FORMAT_SBC);
    channel.issue(0, 0, field(0, 0, 1, 1), set);
    channel.step(0, lane);
    expect_lane("sbc cycle 0", MASK_DATA, 16'h0FF0, 4'd3, 4'd7);
    channel.issue(1, 0, field(0, 0, 1, 0), set);
    channel.step(1, lane);
    expect_lane("sbc cycle 1", MASK_DATA, 16'hF00F, 4'd7, 4'd3);
    expect_lane("sbc cycle 1", MASK_ENABLE, 16'h7FFF, 4'd0, 4'd0);
    channel.finish();
    channel.step(2, lane);
    expect_lane("sbc cycle 2", MASK_DATA, 16'hFFFF, 4'd0, 4'd0);
    expect_sticky("sbc", 4'b0000);

    // Strobe open and close in one slice
    channel = new();
    channel.start(1'b1);
    set = timing_set(0, 4, 0, 0, 5, 5, 0, 0, 0, 0, 2, 9, FORMAT_NRZ);
    channel.issue(0, 0, field(1, 1, 0, 0), set);
    channel.finish();
    channel.step(0, lane);
    expect_lane("sub-slice strobe", MASK_STROBE, 16'h0020, 4'd2, 4'd9);
    expect_lane("sub-slice strobe", MASK_DATA, 16'hFFFF, 4'd0, 4'd0);
    expect_sticky("sub-slice strobe", 4'b0010);

    // Return to zero with data and return in one slice
    channel = new();
    channel.start(1'b1);
    set = timing_set(0, 10, 7, 3, 0, 0, 1, 2, 6, 11, 0, 0, FORMAT_RZ);
    channel.issue(0, 0, field(0, 0, 1, 1), set);
    channel.finish();
    channel.step(0, lane);
    expect_lane("sub-slice rz", MASK_DATA, 16'h0080, 4'd6, 4'd11);
    expect_lane("sub-slice rz", MASK_ENABLE, 16'h03FF, 4'd1, 4'd2);
    expect_sticky("sub-slice rz", 4'b0010);

    // Clamp: phase 15, strobe 50 to 60 both land on 63, close widened to 64
    channel = new();
    channel.start(1'b1);
    set = timing_set(0, 4, 0, 0, 50, 60, 0, 0, 0, 0, 5, 6, FORMAT_NRZ);
    channel.issue(0, 15, field(1, 0, 0, 0), set);
    channel.finish();
    for (int cycle = 0; cycle < 5; cycle++) begin
      channel.step(cycle, lane);
      if (cycle == 3) expect_lane("clamp cycle 3", MASK_STROBE, 16'h8000, 4'd5, 4'd0);
      else if (cycle == 4) expect_lane("clamp cycle 4", MASK_STROBE, 16'h0000, 4'd0, 4'd6);
      else expect_lane("clamp", MASK_STROBE, 16'h0000, 4'd0, 4'd0);
    end
    expect_sticky("clamp", 4'b0011);

    // Widened close at slice 63 lands on slice 64, no clamp
    channel = new();
    channel.start(1'b1);
    set = timing_set(0, 4, 48, 0, 48, 48, 0, 0, 4, 0, 4, 13, FORMAT_NRZ);
    channel.issue(0, 15, field(1, 1, 0, 0), set);
    channel.finish();
    for (int cycle = 0; cycle < 6; cycle++) begin
      channel.step(cycle, lane);
      if (cycle == 3) expect_lane("slice 64 cycle 3", MASK_STROBE, 16'h8000, 4'd4, 4'd0);
      else if (cycle == 4) expect_lane("slice 64 cycle 4", MASK_STROBE, 16'h0000, 4'd0, 4'd13);
      else expect_lane("slice 64", MASK_STROBE, 16'h0000, 4'd0, 4'd0);
      if (cycle == 0) expect_lane("slice 64 cycle 0", MASK_DATA, 16'h0000, 4'd0, 4'd0);
      if (cycle == 3) expect_lane("slice 64 cycle 3", MASK_DATA, 16'h8000, 4'd4, 4'd0);
    end
    expect_sticky("slice 64", 4'b0010);

    // Strobe cut: A expects 1, B expects 0, data at 0, strobe 20 to 24
    channel = new();
    channel.start(1'b1);
    set = timing_set(0, 4, 0, 0, 20, 24, 0, 0, 3, 0, 5, 6, FORMAT_NRZ);
    channel.issue(0, 0, field(1, 1, 0, 0), set);
    channel.step(0, lane);
    expect_lane("cut cycle 0", MASK_DATA, 16'hFFFF, 4'd3, 4'd0);
    expect_lane("cut cycle 0", MASK_STROBE, 16'h0000, 4'd0, 4'd0);
    channel.issue(1, 0, field(1, 0, 0, 0), set);
    channel.finish();
    channel.step(1, lane);
    expect_lane("cut cycle 1", MASK_DATA, 16'h0000, 4'd0, 4'd3);
    expect_lane("cut cycle 1", MASK_STROBE, 16'h0000, 4'd0, 4'd0);
    channel.step(2, lane);
    expect_lane("cut cycle 2", MASK_STROBE, 16'h00F0, 4'd5, 4'd6);
    expect_sticky("cut", 4'b1000);

    // Strobe partly cut: open 18, close 24, next vector takes over data at 20
    channel = new();
    channel.start(1'b1);
    channel.issue(0, 0, field(1, 1, 0, 0), timing_set(0, 4, 0, 0, 18, 24, 0, 0, 0, 0, 5, 6, FORMAT_NRZ));
    channel.step(0, lane);
    channel.issue(1, 0, field(0, 0, 1, 0), timing_set(0, 15, 4, 0, 0, 0, 0, 0, 9, 0, 0, 0, FORMAT_NRZ));
    channel.finish();
    channel.step(1, lane);
    expect_lane("partial cut", MASK_STROBE, 16'h000C, 4'd5, 4'd0);
    expect_lane("partial cut", MASK_DATA, 16'h000F, 4'd0, 4'd9);
    expect_sticky("partial cut", 4'b1000);

    // Cut judged when B merges: C's strobe later covers the cut slices, and the bit stays
    channel = new();
    channel.start(1'b1);
    channel.issue(0, 0, field(1, 1, 0, 0), timing_set(0, 15, 0, 0, 40, 44, 0, 0, 1, 0, 6, 7, FORMAT_NRZ));
    channel.step(0, lane);
    channel.issue(1, 0, field(0, 0, 1, 0), timing_set(0, 15, 1, 0, 0, 0, 0, 0, 5, 0, 0, 0, FORMAT_NRZ));
    channel.step(1, lane);
    channel.issue(2, 0, field(1, 0, 0, 0), timing_set(0, 15, 8, 0, 8, 12, 0, 0, 2, 0, 9, 10, FORMAT_NRZ));
    channel.finish();
    channel.step(2, lane);
    expect_lane("covered cut cycle 2", MASK_STROBE, 16'h0F00, 4'd9, 4'd10);
    expect_sticky("covered cut", 4'b1000);

    // A later vector that takes data and strobe in one slice cuts nothing
    channel = new();
    channel.start(1'b1);
    channel.issue(0, 0, field(1, 1, 0, 0), timing_set(0, 4, 0, 0, 20, 24, 0, 0, 1, 0, 5, 6, FORMAT_NRZ));
    channel.step(0, lane);
    channel.issue(1, 0, field(1, 0, 0, 0), timing_set(0, 4, 2, 0, 2, 6, 0, 0, 3, 0, 4, 7, FORMAT_NRZ));
    channel.finish();
    channel.step(1, lane);
    expect_lane("no cut", MASK_STROBE, 16'h003C, 4'd4, 4'd7);
    expect_sticky("no cut", 4'b0000);

    // Vernier conflict: a tail rise at 2 and a new rise at 10 in one cycle
    channel = new();
    channel.start(1'b1);
    channel.issue(0, 0, field(1, 0, 0, 0), timing_set(0, 4, 0, 0, 18, 20, 0, 0, 0, 0, 5, 6, FORMAT_NRZ));
    channel.step(0, lane);
    channel.issue(1, 0, field(1, 0, 0, 0), timing_set(0, 4, 10, 0, 10, 12, 0, 0, 0, 0, 7, 8, FORMAT_NRZ));
    channel.finish();
    channel.step(1, lane);
    expect_lane("conflict", MASK_STROBE, 16'h0C0C, 4'd7, 4'd8);
    expect_sticky("conflict", 4'b0100);

    // Drive hold keeps the enable high until a vector that does not drive
    channel = new();
    channel.start(1'b1);
    channel.issue(0, 0, field(0, 0, 1, 1), timing_set(3, 8, 3, 0, 0, 0, 2, 0, 0, 0, 0, 0, FORMAT_NRZ, 1'b1));
    channel.step(0, lane);
    expect_lane("hold cycle 0", MASK_ENABLE, 16'hFFF8, 4'd2, 4'd0);
    for (int cycle = 1; cycle < 10; cycle++) begin
      channel.step(cycle, lane);
      expect_lane("hold", MASK_ENABLE, 16'hFFFF, 4'd0, 4'd0);
    end
    channel.issue(10, 0, field(0, 0, 0, 0), timing_set(0, 6, 0, 0, 0, 0, 0, 9, 0, 0, 0, 0, FORMAT_NRZ));
    channel.finish();
    channel.step(10, lane);
    expect_lane("hold release", MASK_ENABLE, 16'h003F, 4'd0, 4'd9);
    expect_sticky("hold", 4'b0000);

    // A start two cycles after a vector whose edges reach its third cycle: every tail
    // goes, the data mask keeps the level last sent, and the old codes are not sent
    begin
      fmt_partition_model part;
      lane_t lanes[2][3];
      logic [63:0] sets[2];
      part = new();
      sets[0] = timing_set(0, 32, 16, 32, 1, 32, 1, 9, 6, 11, 4, 13, FORMAT_SBC);
      sets[1] = sets[0];
      part.slot(0, 1'b1, 1'b0, 0, '0, 2'b11, sets, lanes);
      part.slot(1, 1'b0, 1'b1, 0, {8'd0, field(1, 1, 1, 1), 8'd0, field(1, 1, 1, 1)}, 2'b11, sets, lanes);
      part.slot(2, 1'b0, 1'b0, 0, '0, 2'b11, sets, lanes);
      lane = lanes[0];
      expect_lane("start cycle 2", MASK_ENABLE, 16'hFFFF, 4'd0, 4'd0);
      expect_lane("start cycle 2", MASK_DATA, 16'hFFFF, 4'd6, 4'd0);
      expect_lane("start cycle 2", MASK_STROBE, 16'hFFFF, 4'd0, 4'd0);
      part.slot(3, 1'b1, 1'b0, 0, '0, 2'b11, sets, lanes);
      lane = lanes[0];
      expect_lane("start cycle 3", MASK_ENABLE, 16'h0000, 4'd0, 4'd0);
      expect_lane("start cycle 3", MASK_DATA, 16'hFFFF, 4'd0, 4'd0);
      expect_lane("start cycle 3", MASK_STROBE, 16'h0000, 4'd0, 4'd0);
      part.slot(4, 1'b0, 1'b0, 0, '0, 2'b01, sets, lanes);
      lane = lanes[1];
      expect_lane("inactive channel", MASK_ENABLE, 16'h0000, 4'd0, 4'd0);
      expect_lane("inactive channel", MASK_DATA, 16'hFFFF, 4'd0, 4'd0);
    end

    // Sequencer at period 17: phases 0, 1, 2 and a skipped cycle after phase 15
    begin
      fmt_sequencer sequencer;
      int phase;
      int address;
      int issued;
      sequencer = new();
      sequencer.start(17, 5, 6, 2);
      issued = 0;
      for (int cycle = 0; cycle < 20; cycle++) begin
        if (sequencer.step(phase, address)) begin
          if (phase != issued || address != 5 + issued % 2) begin
            $display("MODEL ERROR sequencer cycle %0d phase %0d address %0d", cycle, phase, address);
            errors++;
          end
          issued++;
        end
      end
      if (issued != 4) begin
        $display("MODEL ERROR sequencer issued %0d vectors, expected 4", issued);
        errors++;
      end
    end

    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL");
    $finish;
  end

endmodule
