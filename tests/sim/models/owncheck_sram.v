// Single-port SRAM with a BIST port and one plantable stuck cell
module owncheck_sram #(
  parameter WIDTH = 64
) (
  input              A_CLK,
  input              A_MEN,
  input              A_WEN,
  input              A_REN,
  input  [7:0]       A_ADDR,
  input  [WIDTH-1:0] A_DIN,
  input  [WIDTH-1:0] A_BM,
  output [WIDTH-1:0] A_DOUT,
  input              A_BIST_CLK,
  input              A_BIST_EN,
  input              A_BIST_MEN,
  input              A_BIST_WEN,
  input              A_BIST_REN,
  input  [7:0]       A_BIST_ADDR,
  input  [WIDTH-1:0] A_BIST_DIN,
  input  [WIDTH-1:0] A_BIST_BM
);

  reg [WIDTH-1:0] memory [0:255];
  reg [WIDTH-1:0] read_data;
  reg [8*400-1:0] path;
  integer number;
  integer stuck_sram;
  integer stuck_addr;
  integer stuck_bit;
  integer stuck_value;
  reg stuck;
  reg report_switches;
  reg last_bist_en;
  reg edge_known;
  reg edge_quiet;
  reg switch_pending;
  real last_edge_ns;
  real switch_ns;
  integer bist_operations;
  integer unknown_edges;
  real last_unknown_ns;
  integer i;

  assign A_DOUT = read_data;

  // Port select, as in the macro: A_BIST_EN switches every pin, the clock included
  wire             clk_sel = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             men_sel = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             wen_sel = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             ren_sel = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]       addr_sel = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] din_sel = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] bm_sel = A_BIST_EN ? A_BIST_BM : A_BM;

  // SRAM number of the BIST fields, from the instance path: 0 and 1 for the loop buffer,
  // 2 + 2p + c for channel c of partition p
  function integer sram_number(input [8*400-1:0] text);
    integer k;
    integer found;
    begin
      found = -1;
      for (k = 0; k < 390; k = k + 1) begin
        if (text[8*k +: 80] == "u_sram_low") found = 0;
        if (text[8*k +: 88] == "u_sram_high") found = 1;
      end
      if (found < 0) begin
        for (k = 1; k < 394; k = k + 1) begin
          if (text[8*k +: 48] == "u_part" && text[8*k - 8 +: 8] >= "0" && text[8*k - 8 +: 8] <= "3")
            found = 2 + 2 * (text[8*k - 8 +: 8] - "0");
        end
        if (found >= 0) begin
          for (k = 1; k < 391; k = k + 1) begin
            if (text[8*k +: 72] == "u_channel" && text[8*k - 8 +: 8] == "1") found = found + 1;
          end
        end
      end
      sram_number = found;
    end
  endfunction

  // Stuck cell from the plusargs
  initial begin
    unknown_edges = 0;
    $sformat(path, "%m");
    number = sram_number(path);
    if (!$value$plusargs("stuck_sram=%d", stuck_sram)) stuck_sram = -1;
    if (!$value$plusargs("stuck_addr=%d", stuck_addr)) stuck_addr = 37;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = WIDTH - 3;
    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 1;
    if (stuck_sram >= 0 && number < 0) begin
      $display("ERROR: SRAM model %m has no SRAM number");
      $finish;
    end
    stuck = (stuck_sram == number);
    report_switches = $test$plusargs("bist_switches");
    last_bist_en = 1'bx;
    edge_known = 1'b0;
    edge_quiet = 1'b0;
    switch_pending = 1'b0;
    last_edge_ns = 0.0;
    switch_ns = 0.0;
    bist_operations = 0;
    if (stuck) $display("SRAM %0d (%m): bit %0d of word %0d stuck at %0d", number, stuck_bit, stuck_addr, stuck_value);
  end

  task store(input [7:0] addr, input [WIDTH-1:0] value, input [WIDTH-1:0] mask);
    begin
      memory[addr] = (memory[addr] & ~mask) | (value & mask);
      if (stuck && addr == stuck_addr) memory[addr][stuck_bit] = stuck_value;
    end
  endtask

  // Access. An edge with unknown controls spoils whatever it may have written or read,
  // and is counted.
  always @(posedge clk_sel) begin
    if (men_sel === 1'b1 && wen_sel === 1'b1) begin
      if (^addr_sel === 1'bx) begin
        for (i = 0; i < 256; i = i + 1) memory[i] = {WIDTH{1'bx}};
        unknown_edges = unknown_edges + 1;
        last_unknown_ns = $realtime;
      end else begin
        store(addr_sel, din_sel, bm_sel);
      end
      if (ren_sel !== 1'b0) read_data <= (ren_sel === 1'b1 && ^addr_sel !== 1'bx) ? memory[addr_sel] : {WIDTH{1'bx}};
    end else if (men_sel === 1'b1 && wen_sel === 1'b0) begin
      if (ren_sel === 1'b1) read_data <= (^addr_sel === 1'bx) ? {WIDTH{1'bx}} : memory[addr_sel];
      else if (ren_sel !== 1'b0) read_data <= {WIDTH{1'bx}};
    end else if (men_sel !== 1'b0) begin
      unknown_edges = unknown_edges + 1;
      last_unknown_ns = $realtime;
      if (wen_sel !== 1'b0) begin
        if (^addr_sel === 1'bx) for (i = 0; i < 256; i = i + 1) memory[i] = {WIDTH{1'bx}};
        else memory[addr_sel] = {WIDTH{1'bx}};
      end
      if (ren_sel !== 1'b0) read_data <= {WIDTH{1'bx}};
    end
  end

  // Port switches, reported with +bist_switches. The datasheet allows A_BIST_EN to change
  // only with both memory enables low at the clock edges on either side, because the
  // macro switches its clock with that pin. The switch may come while the clock is stopped.
  always @(posedge A_CLK) begin
    if (report_switches) begin
      if (switch_pending && $realtime > switch_ns) begin
        if (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0)
          $display("ERROR: SRAM %0d (%m): a memory enable is high at the first clock edge after A_BIST_EN switched at %0.1f ns",
                   number, switch_ns);
        switch_pending = 1'b0;
      end
      if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) bist_operations = bist_operations + 1;
      edge_known = (A_MEN === 1'b0 || A_MEN === 1'b1) && (A_BIST_MEN === 1'b0 || A_BIST_MEN === 1'b1);
      edge_quiet = (A_MEN === 1'b0 && A_BIST_MEN === 1'b0);
      last_edge_ns = $realtime;
    end
  end

  always @(A_BIST_EN) begin
    if (report_switches && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1) && (last_bist_en === 1'b0 || last_bist_en === 1'b1)) begin
      if ((edge_known && !edge_quiet) || A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0)
        $display("ERROR: SRAM %0d (%m): A_BIST_EN switched to %b at %0.1f ns with a memory enable high", number,
                 A_BIST_EN, $realtime);
      if (A_BIST_EN) begin
        $display("SRAM %0d: BIST port entered at %0.1f ns, the last clock edge at %0.1f ns", number, $realtime,
                 last_edge_ns);
        bist_operations = 0;
      end else begin
        $display("SRAM %0d: BIST port left at %0.1f ns after %0d operations", number, $realtime, bist_operations);
      end
      switch_pending = 1'b1;
      switch_ns = $realtime;
    end
    last_bist_en = A_BIST_EN;
  end

  final begin
    if (report_switches) $display("SRAM %0d: A_BIST_EN ends at %b", number, A_BIST_EN);
    if (unknown_edges != 0)
      $display("SRAM %0d (%m): %0d clock edges with unknown controls, the last at %0.1f ns", number, unknown_edges,
               last_unknown_ns);
  end

endmodule
