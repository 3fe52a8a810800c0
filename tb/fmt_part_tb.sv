// Self-checking testbench of one partition, driven at its own ports
module fmt_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fmt_pkg::*;
  import fmt_model_pkg::*;

  // Core cycles from a cycle on the cyc_ ports to its first slice on the ser_ ports
  localparam int LATENCY = 6;

  // Core cycles from a command on the bist_ ports to its effect on bist_fail and bist_done
  localparam int BIST_LATENCY = 4;

  localparam int ACK_LIMIT = 16;
  localparam int SETS = 32;
  localparam int QUIET_CYCLES = 4;

  // Ports
  logic         clk_core;
  logic         rst_core_n;
  logic         cyc_start;
  logic         cyc_valid;
  logic [3:0]   cyc_phase;
  logic [23:0]  cyc_vector;
  logic [1:0]   cyc_active;
  logic         tsm_req;
  logic         tsm_write;
  logic         tsm_channel;
  logic [7:0]   tsm_addr;
  logic [63:0]  tsm_wdata;
  logic         tsm_ack;
  logic [63:0]  tsm_rdata;
  logic         bist_mode;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic         bist_clear;
  logic         bist_last;
  logic [1:0]   bist_fail;
  logic [1:0]   bist_done;
  logic [1:0]   status_clamp;
  logic [1:0]   status_widen;
  logic [1:0]   status_conflict;
  logic [1:0]   status_cut;
  logic [31:0]  ser_drive;
  logic [31:0]  ser_enable;
  logic [31:0]  ser_strobe;
  logic [7:0]   ser_drive_rise;
  logic [7:0]   ser_drive_fall;
  logic [7:0]   ser_enable_rise;
  logic [7:0]   ser_enable_fall;
  logic [7:0]   ser_strobe_rise;
  logic [7:0]   ser_strobe_fall;
  logic         scan_mode;
  logic         scan_en;
  logic [1:0]   scan_in;
  // Not checked: zero in the RTL, the last flop of each stitched chain in the netlist
  logic [1:0]   scan_out;

  fmt_part dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .cyc_start(cyc_start),
    .cyc_valid(cyc_valid),
    .cyc_phase(cyc_phase),
    .cyc_vector(cyc_vector),
    .cyc_active(cyc_active),
    .tsm_req(tsm_req),
    .tsm_write(tsm_write),
    .tsm_channel(tsm_channel),
    .tsm_addr(tsm_addr),
    .tsm_wdata(tsm_wdata),
    .tsm_ack(tsm_ack),
    .tsm_rdata(tsm_rdata),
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
    .bist_fail(bist_fail),
    .bist_done(bist_done),
    .status_clamp(status_clamp),
    .status_widen(status_widen),
    .status_conflict(status_conflict),
    .status_cut(status_cut),
    .ser_drive(ser_drive),
    .ser_enable(ser_enable),
    .ser_strobe(ser_strobe),
    .ser_drive_rise(ser_drive_rise),
    .ser_drive_fall(ser_drive_fall),
    .ser_enable_rise(ser_enable_rise),
    .ser_enable_fall(ser_enable_fall),
    .ser_strobe_rise(ser_strobe_rise),
    .ser_strobe_fall(ser_strobe_fall),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // What the cyc_ ports carried in one core cycle
  typedef struct {
    bit start;
    bit valid;
    logic [3:0] phase;
    logic [23:0] vector;
    logic [1:0] active;
  } slot_t;

  // What the bist_ ports carried in one core cycle
  typedef struct {
    bit mode;
    bit men;
    bit wen;
    bit ren;
    logic [7:0] addr;
    bit data;
    bit check;
    bit expect_level;
    bit clear;
    bit last;
  } command_t;

  typedef struct {
    longint slot;
    int channel;
    logic [3:0] bits;
  } status_event_t;

  typedef struct {
    longint slot;
    logic [7:0] value;
  } status_seen_t;

  // Bench state
  string test_name;
  real period_ns;
  int seed;
  longint cycle;
  int errors;
  bit checking;
  bit finished;

  slot_t slots[longint];
  command_t commands[longint];
  longint stepped;
  longint bist_stepped;
  logic [1:0] fail_expected;
  logic [1:0] done_expected;
  bit compared_expected;
  fmt_partition_model model;
  logic [63:0] set_image[2][256];
  bit set_known[2][256];

  status_event_t status_events[$];
  longint starts[$];
  status_seen_t status_seen[$];

  bit access_pending;
  bit access_read;
  logic [63:0] access_expected;
  longint access_limit;
  bit rdata_known;
  logic [63:0] rdata_held;
  int access_count;
  int bist_reads;
  longint valid_count;
  real first_valid_ns;
  real last_valid_ns;
  longint trace_from;
  longint trace_to;

  // Clock
  initial begin
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("errors: %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string lane_text(ser_t value, int ch);
    return $sformatf("drive %04h enable %04h strobe %04h verniers drive %0d/%0d enable %0d/%0d strobe %0d/%0d",
                     value.drive[16*ch +: 16], value.enable[16*ch +: 16], value.strobe[16*ch +: 16],
                     value.drive_rise[4*ch +: 4], value.drive_fall[4*ch +: 4],
                     value.enable_rise[4*ch +: 4], value.enable_fall[4*ch +: 4],
                     value.strobe_rise[4*ch +: 4], value.strobe_fall[4*ch +: 4]);
  endfunction

  function automatic ser_t observed();
    ser_t value;
    value = '0;
    value.drive[31:0] = ser_drive;
    value.enable[31:0] = ser_enable;
    value.strobe[31:0] = ser_strobe;
    value.drive_rise[7:0] = ser_drive_rise;
    value.drive_fall[7:0] = ser_drive_fall;
    value.enable_rise[7:0] = ser_enable_rise;
    value.enable_fall[7:0] = ser_enable_fall;
    value.strobe_rise[7:0] = ser_strobe_rise;
    value.strobe_fall[7:0] = ser_strobe_fall;
    return value;
  endfunction

  function automatic logic [7:0] status_ports();
    return {status_cut[1], status_conflict[1], status_widen[1], status_clamp[1],
            status_cut[0], status_conflict[0], status_widen[0], status_clamp[0]};
  endfunction

  // Expected ser_ outputs of one cycle of the cyc_ ports
  function automatic ser_t expected_of(longint number);
    slot_t item;
    logic [63:0] sets[2];
    lane_t lanes[2][3];
    ser_t value;

    item = '{start: 1'b0, valid: 1'b0, phase: 4'd0, vector: 24'd0, active: 2'b00};
    if (slots.exists(number)) item = slots[number];
    for (int ch = 0; ch < 2; ch++) begin
      logic [7:0] index;
      index = item.vector[12*ch+4 +: 8];
      sets[ch] = set_image[ch][index];
      if (item.valid && item.active[ch] && !set_known[ch][index]) begin
        fail($sformatf("vector on channel %0d uses timing set %0d, which the bench never wrote", ch, index));
      end
    end
    model.slot(number, item.start, item.valid, int'(item.phase), item.vector, item.active, sets, lanes);
    for (int ch = 0; ch < 2; ch++) begin
      if (model.events[ch] != 0) status_events.push_back('{slot: number, channel: ch, bits: model.events[ch]});
    end

    value = '0;
    for (int ch = 0; ch < 2; ch++) begin
      value.drive[16*ch +: 16] = lanes[ch][MASK_DATA].mask;
      value.enable[16*ch +: 16] = lanes[ch][MASK_ENABLE].mask;
      value.strobe[16*ch +: 16] = lanes[ch][MASK_STROBE].mask;
      value.drive_rise[4*ch +: 4] = lanes[ch][MASK_DATA].rise;
      value.drive_fall[4*ch +: 4] = lanes[ch][MASK_DATA].fall;
      value.enable_rise[4*ch +: 4] = lanes[ch][MASK_ENABLE].rise;
      value.enable_fall[4*ch +: 4] = lanes[ch][MASK_ENABLE].fall;
      value.strobe_rise[4*ch +: 4] = lanes[ch][MASK_STROBE].rise;
      value.strobe_fall[4*ch +: 4] = lanes[ch][MASK_STROBE].fall;
    end
    return value;
  endfunction

  // The status ports are checked against the model's events with the tolerance in time
  // that the interface gives. An event of a cycle may show once that cycle has been on the
  // cyc_ ports and must show with its first slice. A start clears the bits in the same
  // window, and the events of a vector at most three cycles older than the start may
  // stay.
  function automatic logic [7:0] status_between(longint first, longint last);
    logic [7:0] bits;
    bits = '0;
    foreach (status_events[i]) begin
      if (status_events[i].slot >= first && status_events[i].slot <= last) begin
        bits[4*status_events[i].channel +: 4] |= status_events[i].bits;
      end
    end
    return bits;
  endfunction

  function automatic longint last_start_by(longint number);
    longint found;
    found = -1000;
    foreach (starts[i]) begin
      if (starts[i] <= number) found = starts[i];
    end
    return found;
  endfunction

  function automatic void check_status(longint number, logic [7:0] value);
    longint cleared;
    bit pending;
    logic [7:0] must;
    logic [7:0] may;
    cleared = last_start_by(number);
    pending = last_start_by(number + LATENCY - 1) > number;
    must = pending ? 8'd0 : status_between(cleared, number);
    may = status_between(cleared - 3, number + LATENCY - 1);
    if ((must & ~value) != 0 || (value & ~may) != 0) begin
      fail($sformatf("status of cycle %0d reads cut/conflict/widen/clamp %04b %04b (channels 1, 0), model has %04b %04b and allows %04b %04b",
                     number, value[7:4], value[3:0], must[7:4], must[3:0], may[7:4], may[3:0]));
    end
  endfunction

  // One command of the bist_ ports at the SRAM pins and in both collars. A write stores
  // the background in every bit, and a compare takes the word that the same command read.
  function automatic void bist_step(longint number);
    command_t item;
    bit compared_next;
    logic [63:0] word;
    if (!commands.exists(number)) return;
    item = commands[number];
    for (int ch = 0; ch < 2; ch++) begin
      bit mismatch;
      mismatch = 1'b0;
      if (item.mode && item.men && item.wen) begin
        set_image[ch][item.addr] = {64{item.data}};
        set_known[ch][item.addr] = 1'b1;
      end
      if (item.check) begin
        if (!(item.mode && item.men && item.ren)) begin
          fail($sformatf("bench compares without a BIST read in cycle %0d", number));
        end else if (!set_known[ch][item.addr]) begin
          fail($sformatf("bench compares word %0d of channel %0d, which it never wrote", item.addr, ch));
        end else begin
          word = set_image[ch][item.addr];
          mismatch = word != {64{item.expect_level}};
          if (ch == 0) bist_reads++;
        end
      end
      fail_expected[ch] = (fail_expected[ch] && !item.clear) || mismatch;
    end
    compared_next = (compared_expected && !item.clear) || item.check;
    if (item.clear) done_expected = {2{item.last && compared_next}};
    else if (item.last && compared_next) done_expected = 2'b11;
    compared_expected = compared_next;
  endfunction

  // Output check, one cycle of the cyc_ ports at a time
  function automatic void monitor(longint now);
    longint number;
    ser_t seen;
    ser_t expected;

    number = now - LATENCY;
    seen = observed();

    if (!rst_core_n) begin
      model.reset();
      stepped = now;
      status_events.delete();
      starts.delete();
      status_seen.delete();
      rdata_known = 1'b1;
      rdata_held = '0;
      access_pending = 1'b0;
      // a BIST write that the reset may have cut leaves its word unknown
      for (longint n = bist_stepped + 1; n < now; n++) begin
        if (commands.exists(n) && commands[n].mode && commands[n].men && commands[n].wen) begin
          set_known[0][commands[n].addr] = 1'b0;
          set_known[1][commands[n].addr] = 1'b0;
        end
      end
      bist_stepped = now;
      fail_expected = '0;
      done_expected = '0;
      compared_expected = 1'b0;
      if (checking && (seen !== '0 || status_ports() !== '0 || bist_fail !== '0 || bist_done !== '0 ||
                       tsm_ack !== 1'b0 || tsm_rdata !== '0)) begin
        fail("outputs not cleared during the core reset");
      end
      return;
    end

    // cycles of the ports that a reset cut off never reach the outputs
    if (number <= stepped) begin
      if (checking && (seen.enable !== '0 || seen.strobe !== '0 || seen.drive !== '0)) begin
        fail($sformatf("masks of cycle %0d not idle after the core reset", number));
      end
    end else begin
      stepped = number;
      expected = expected_of(number);
      if (number >= trace_from && number <= trace_to) begin
        slot_t item;
        item = '{start: 1'b0, valid: 1'b0, phase: 4'd0, vector: 24'd0, active: 2'b00};
        if (slots.exists(number)) item = slots[number];
        $display("trace %0d: start %b valid %b phase %0d vector %06h active %b events %04b %04b status %08b",
                 number, item.start, item.valid, item.phase, item.vector, item.active, model.events[1],
                 model.events[0], status_ports());
        for (int ch = 0; ch < 2; ch++) begin
          $display("trace %0d:   channel %0d expected %s", number, ch, lane_text(expected, ch));
          $display("trace %0d:   channel %0d got      %s", number, ch, lane_text(seen, ch));
        end
      end
      if (checking && seen !== expected) begin
        for (int ch = 0; ch < 2; ch++) begin
          if (lane_text(seen, ch) != lane_text(expected, ch)) begin
            fail($sformatf("cycle %0d channel %0d\n    expected %s\n    got      %s", number, ch,
                           lane_text(expected, ch), lane_text(seen, ch)));
          end
        end
      end
    end

    // status of a cycle is judged once the events of every cycle then on the ports are known
    status_seen.push_back('{slot: number, value: status_ports()});
    while (status_seen.size() != 0 && status_seen[0].slot <= number - (LATENCY - 1)) begin
      if (checking) check_status(status_seen[0].slot, status_seen[0].value);
      void'(status_seen.pop_front());
    end
    // events before a start that has surely cleared them are dropped
    begin
      longint settled;
      settled = last_start_by(number - 2 * LATENCY);
      while (status_events.size() != 0 && status_events[0].slot < settled - 3) void'(status_events.pop_front());
      while (starts.size() > 1 && starts[1] <= settled) void'(starts.pop_front());
    end

    // timing-set access: one acknowledge per request, read data held between them
    if (checking && tsm_ack === 1'b1) begin
      if (!access_pending) begin
        fail("tsm_ack without a request");
      end else if (access_read && tsm_rdata !== access_expected) begin
        fail($sformatf("timing-set read returns %016h, expected %016h", tsm_rdata, access_expected));
      end
      access_pending = 1'b0;
      rdata_known = 1'b1;
      rdata_held = tsm_rdata;
      access_count++;
    end else if (checking && rdata_known && tsm_rdata !== rdata_held) begin
      fail($sformatf("tsm_rdata changed to %016h without an acknowledge", tsm_rdata));
    end
    if (access_pending && now > access_limit) begin
      fail("timing-set access without an acknowledge");
      access_pending = 1'b0;
    end

    // BIST flags
    if (now - BIST_LATENCY > bist_stepped) begin
      bist_stepped = now - BIST_LATENCY;
      bist_step(bist_stepped);
    end
    if (checking && (bist_fail !== fail_expected || bist_done !== done_expected)) begin
      fail($sformatf("BIST fail %b done %b, expected fail %b done %b", bist_fail, bist_done, fail_expected,
                     done_expected));
    end
  endfunction

  // Outputs are read just before each rising edge, and the inputs that the edge takes are
  // kept as one cycle of the ports
  always @(posedge clk_core) begin
    cycle++;
    if (!finished) monitor(cycle);
    slots[cycle] = '{start: cyc_start === 1'b1, valid: cyc_valid === 1'b1, phase: cyc_phase,
                     vector: cyc_vector, active: cyc_active};
    commands[cycle] = '{mode: bist_mode === 1'b1, men: bist_men === 1'b1, wen: bist_wen === 1'b1,
                        ren: bist_ren === 1'b1, addr: bist_addr, data: bist_data === 1'b1,
                        check: bist_check === 1'b1, expect_level: bist_expect === 1'b1,
                        clear: bist_clear === 1'b1, last: bist_last === 1'b1};
    if (!rst_core_n) begin
      slots[cycle] = '{start: 1'b0, valid: 1'b0, phase: 4'd0, vector: 24'd0, active: 2'b00};
      commands[cycle] = '{default: 0};
    end
    if (slots[cycle].start) starts.push_back(cycle);
    if (slots[cycle].valid && slots[cycle].active != 0) begin
      if (valid_count == 0) first_valid_ns = $realtime;
      last_valid_ns = $realtime;
      valid_count++;
    end
    if (slots.exists(cycle - 80)) slots.delete(cycle - 80);
    if (commands.exists(cycle - 80)) commands.delete(cycle - 80);
  end

  // Stimulus: inputs change at the falling edge
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic quiet_inputs();
    cyc_start = 1'b0;
    cyc_valid = 1'b0;
    cyc_phase = '0;
    cyc_vector = '0;
    cyc_active = '0;
    tsm_req = 1'b0;
    tsm_write = 1'b0;
    tsm_channel = 1'b0;
    tsm_addr = '0;
    tsm_wdata = '0;
    bist_mode = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_check = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
    bist_last = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Timing-set access while both channels are inactive
  task automatic access(input int ch, input int index, input bit write, input logic [63:0] value);
    if (cyc_active != 0) fail("bench issues a timing-set access to an active partition");
    access_pending = 1'b1;
    access_read = !write;
    access_expected = set_image[ch][index];
    access_limit = cycle + ACK_LIMIT;
    tsm_req = 1'b1;
    tsm_write = write;
    tsm_channel = ch[0];
    tsm_addr = 8'(index);
    tsm_wdata = value;
    tick();
    tsm_req = 1'b0;
    tsm_write = 1'($urandom);
    tsm_channel = 1'($urandom);
    tsm_addr = 8'($urandom);
    tsm_wdata = {$urandom, $urandom};
    while (access_pending) tick();
    tick(random_range(0, 2));
    if (write) begin
      set_image[ch][index] = value;
      set_known[ch][index] = 1'b1;
    end
  endtask

  task automatic write_set(input int ch, input int index, input logic [63:0] value);
    access(ch, index, 1'b1, value);
  endtask

  task automatic read_set(input int ch, input int index);
    access(ch, index, 1'b0, '0);
  endtask

  function automatic logic [63:0] timing_set(int c0, int c1, int c2, int c3, int c4, int c5,
                                             int v0, int v1, int v2, int v3, int v4, int v5,
                                             logic [1:0] format, bit hold = 1'b0);
    int coarse[6];
    logic [3:0] vernier[6];
    coarse = '{c0, c1, c2, c3, c4, c5};
    vernier = '{v0[3:0], v1[3:0], v2[3:0], v3[3:0], v4[3:0], v5[3:0]};
    return make_timing_set(coarse, vernier, format, hold);
  endfunction

  function automatic logic [63:0] random_set(int max_coarse, int hold_percent);
    int coarse[6];
    logic [3:0] vernier[6];
    foreach (coarse[k]) coarse[k] = random_range(0, max_coarse);
    foreach (vernier[k]) vernier[k] = 4'($urandom);
    return make_timing_set(coarse, vernier, 2'($urandom), random_range(0, 99) < hold_percent);
  endfunction

  // Six edges inside the cycle, surround by complement
  function automatic logic [63:0] random_workload_set();
    int coarse[6];
    logic [3:0] vernier[6];
    for (int pair = 0; pair < 3; pair++) begin
      coarse[2*pair] = random_range(0, 14);
      coarse[2*pair+1] = random_range(coarse[2*pair] + 1, 15);
    end
    foreach (vernier[k]) vernier[k] = 4'($urandom);
    return make_timing_set(coarse, vernier, FORMAT_SBC, 1'b0);
  endfunction

  function automatic logic [11:0] field(int index, bit compare, bit expect_level, bit drive, bit drive_level);
    return {8'(index), compare, expect_level, drive, drive_level};
  endfunction

  // One cycle of the cyc_ ports
  task automatic port_cycle(input bit start, input bit valid, input int phase, input logic [23:0] vector);
    cyc_start = start;
    cyc_valid = valid;
    cyc_phase = valid ? 4'(phase) : 4'($urandom);
    cyc_vector = valid ? vector : 24'($urandom);
    tick();
    cyc_start = 1'b0;
    cyc_valid = 1'b0;
  endtask

  // Channels become active, and the start follows a few cycles later as at the top
  task automatic activate(input logic [1:0] active);
    cyc_active = active;
    tick(random_range(1, 4));
  endtask

  // The last window runs out, slice 64 included, before the channels go idle
  task automatic drain();
    repeat (MERGE_WINDOW + 2) port_cycle(1'b0, 1'b0, 0, '0);
    cyc_active = 2'b00;
    tick(random_range(2, 6));
  endtask

  // Vectors at a period, counted from the accumulator of the top
  task automatic send_vectors(input logic [23:0] vectors[$], input int period, input int first_phase = 0);
    int accumulator;
    int next;
    accumulator = first_phase;
    next = 0;
    while (next < vectors.size()) begin
      if (accumulator < SLICES) begin
        port_cycle(1'b0, 1'b1, accumulator, vectors[next]);
        next++;
        accumulator += period - SLICES;
      end else begin
        port_cycle(1'b0, 1'b0, 0, '0);
        accumulator -= SLICES;
      end
    end
  endtask

  function automatic logic [23:0] random_vector(int sets, logic [23:0] previous);
    logic [23:0] vector;
    for (int ch = 0; ch < 2; ch++) begin
      int index;
      do index = random_range(0, sets - 1); while (sets > 1 && index == int'(previous[12*ch+4 +: 8]));
      vector[12*ch +: 12] = {8'(index), 4'($urandom)};
    end
    return vector;
  endfunction

  task automatic core_reset(input int length);
    rst_core_n = 1'b0;
    quiet_inputs();
    tick(length);
    rst_core_n = 1'b1;
  endtask

  // Bench start: the reset is released for a while and then asserted, so that the
  // asynchronous clears see a falling edge from any start state
  task automatic reset_all();
    rst_core_n = 1'b1;
    tick(8);
    rst_core_n = 1'b0;
    tick(2);
    checking = 1'b1;
    tick(3);
    rst_core_n = 1'b1;
    tick(2);
  endtask

  // Full load at the ports: both channels, a vector every cycle, six edges in surround
  // by complement
  task automatic test_workload();
    logic [23:0] vectors[$];
    logic [23:0] previous;
    for (int ch = 0; ch < 2; ch++) begin
      for (int s = 0; s < 16; s++) write_set(ch, s, random_workload_set());
    end
    for (int s = 0; s < 16; s += 5) begin
      read_set(0, s);
      read_set(1, s);
    end
    previous = '0;
    for (int v = 0; v < 512; v++) begin
      previous = random_vector(16, previous);
      vectors.push_back(previous);
    end
    activate(2'b11);
    port_cycle(1'b1, 1'b0, 0, '0);
    valid_count = 0;
    send_vectors(vectors, 16);
    drain();
    if (status_ports() !== '0) fail($sformatf("status %08b after the workload", status_ports()));
    if (valid_count != vectors.size()) fail($sformatf("%0d vectors sent, expected %0d", valid_count, vectors.size()));

    // vectors per microsecond on one channel, from the first slice of the first vector
    // to the end of the last vector's cycle on the ser_ ports
    begin
      real start_ns;
      real end_ns;
      start_ns = first_valid_ns + real'(LATENCY) * period_ns;
      end_ns = last_valid_ns + real'(LATENCY + 1) * period_ns;
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", end_ns);
      $display("FIGURE mvectors_per_s %0.2f", real'(valid_count) * 1000.0 / (end_ns - start_ns));
    end
  endtask

  // Starts that meet the pending tails of earlier vectors
  task automatic test_restart();
    logic [23:0] vectors[$];
    logic [23:0] previous;
    logic [1:0] active;

    // Long tails on every mask: drive off, return and strobe close late in the window,
    // and a drive hold
    for (int ch = 0; ch < 2; ch++) begin
      write_set(ch, 0, timing_set(2, 47, 4, 40, 6, 48, 5, 9, 3, 7, 2, 12, FORMAT_RZ));
      write_set(ch, 1, timing_set(0, 32, 16, 32, 1, 32, 1, 9, 6, 11, 4, 13, FORMAT_SBC));
      write_set(ch, 2, timing_set(3, 20, 8, 0, 10, 44, 6, 2, 5, 0, 8, 3, FORMAT_NRZ, 1'b1));
      write_set(ch, 3, timing_set(1, 15, 2, 12, 3, 14, 1, 2, 3, 4, 5, 6, FORMAT_RO));
      for (int s = 4; s < SETS; s++) write_set(ch, s, random_set(48, 15));
    end

    // a start one to four cycles after a vector whose edges reach three cycles on,
    // with and without a vector in the start cycle
    for (int gap = 1; gap <= 4; gap++) begin
      for (int with_vector = 0; with_vector < 2; with_vector++) begin
        activate(2'b11);
        port_cycle(1'b1, 1'b0, 0, '0);
        port_cycle(1'b0, 1'b0, 0, '0);
        port_cycle(1'b0, 1'b1, gap, {field(1, 1, 1, 1, gap[0]), field(0, 1, 0, 1, 1)});
        repeat (gap - 1) port_cycle(1'b0, 1'b0, 0, '0);
        port_cycle(1'b1, with_vector, 0, {field(3, 1, 0, 1, 0), field(3, 0, 0, 0, 0)});
        drain();
      end
    end

    // the old drive-off falls in the first slice of the start cycle with a vernier of
    // its own, which the start must not send
    activate(2'b11);
    port_cycle(1'b1, 1'b0, 0, '0);
    port_cycle(1'b0, 1'b1, 0, {field(1, 0, 0, 1, 1), field(1, 1, 1, 1, 0)});
    port_cycle(1'b0, 1'b0, 0, '0);
    port_cycle(1'b1, 1'b0, 0, '0);
    port_cycle(1'b0, 1'b1, 5, {field(3, 0, 0, 1, 1), field(3, 0, 0, 0, 0)});
    drain();

    // a start during the drain after the last vector, and one before the first vector
    activate(2'b11);
    port_cycle(1'b1, 1'b0, 0, '0);
    send_vectors('{{field(2, 1, 1, 1, 1), field(0, 1, 0, 1, 0)}, {field(0, 0, 0, 1, 0), field(2, 1, 1, 1, 1)}}, 24);
    port_cycle(1'b0, 1'b0, 0, '0);
    port_cycle(1'b1, 1'b0, 0, '0);
    repeat (3) port_cycle(1'b0, 1'b0, 0, '0);
    port_cycle(1'b1, 1'b0, 0, '0);
    send_vectors('{{field(1, 1, 0, 1, 1), field(1, 1, 0, 1, 1)}, {field(3, 0, 0, 1, 0), field(3, 0, 0, 1, 0)}}, 16);
    drain();

    // a disabled channel beside an enabled one, each way round, with restarts
    for (int ch = 0; ch < 2; ch++) begin
      activate(2'b01 << ch);
      port_cycle(1'b1, 1'b0, 0, '0);
      previous = '0;
      vectors.delete();
      for (int v = 0; v < 12; v++) begin
        previous = random_vector(4, previous);
        vectors.push_back(previous);
      end
      send_vectors(vectors, 17);
      port_cycle(1'b1, 1'b0, 0, '0);
      send_vectors(vectors, 20);
      drain();
    end

    // a core reset in mid-traffic with the sticky bits set, just after a start, and a
    // start in the first cycle after the reset; sets 30 and 31 give a vernier conflict
    for (int ch = 0; ch < 2; ch++) begin
      write_set(ch, 30, timing_set(0, 15, 18, 20, 0, 0, 0, 0, 5, 9, 0, 0, FORMAT_RZ));
      write_set(ch, 31, timing_set(0, 15, 8, 12, 0, 0, 0, 0, 6, 10, 0, 0, FORMAT_RZ));
    end
    activate(2'b11);
    port_cycle(1'b1, 1'b0, 0, '0);
    send_vectors('{{field(30, 1, 1, 1, 1), field(0, 1, 0, 1, 0)}, {field(31, 0, 0, 1, 1), field(2, 1, 1, 1, 1)},
                   {field(30, 1, 1, 1, 1), field(30, 1, 1, 1, 1)}, {field(31, 0, 0, 1, 1), field(31, 0, 0, 1, 1)}}, 16);
    repeat (LATENCY + 2) port_cycle(1'b0, 1'b0, 0, '0);
    if (status_ports() == '0) fail("no sticky bit set before the core reset");
    port_cycle(1'b1, 1'b1, 0, {field(1, 1, 1, 1, 1), field(1, 1, 1, 1, 1)});
    core_reset(3);
    cyc_active = 2'b11;
    port_cycle(1'b1, 1'b0, 0, '0);
    send_vectors('{{field(3, 1, 1, 1, 1), field(3, 1, 0, 1, 0)}}, 16);
    drain();

    // random runs that restart with their tails still pending
    for (int run = 0; run < 60; run++) begin
      int count;
      int period;
      active = (run % 7 == 3) ? 2'($urandom) : 2'b11;
      if (cyc_active != active) begin
        if (cyc_active != 0) drain();
        if ($urandom % 3 == 0) write_set(random_range(0, 1), random_range(4, SETS - 1), random_set(48, 15));
        if ($urandom % 3 == 0) read_set(random_range(0, 1), random_range(0, SETS - 1));
        activate(active);
      end
      count = random_range(0, 24);
      period = (run % 5 == 4) ? random_range(65, 90) : random_range(16, 40);
      vectors.delete();
      for (int v = 0; v < count; v++) begin
        previous = random_vector(SETS, previous);
        vectors.push_back(previous);
      end
      port_cycle(1'b1, $urandom % 4 == 0, random_range(0, 15), random_vector(SETS, previous));
      send_vectors(vectors, period, random_range(0, 15));
      repeat (random_range(0, 5)) port_cycle(1'b0, 1'b0, 0, '0);
    end
    drain();
  endtask


  // BIST commands, one core cycle each, with the mode and enables as the top's March
  // engine gives them
  task automatic bist_cycle(input bit men, input bit wen, input bit ren, input int address,
                            input bit data, input bit check, input bit expect_level,
                            input bit clear = 1'b0, input bit last = 1'b0);
    bist_men = men;
    bist_wen = wen;
    bist_ren = ren;
    bist_addr = 8'(address);
    bist_data = data;
    bist_check = check;
    bist_expect = expect_level;
    bist_clear = clear;
    bist_last = last;
    tick();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 8'($urandom);
    bist_data = 1'($urandom);
    bist_check = 1'b0;
    bist_expect = 1'($urandom);
    bist_clear = 1'b0;
    bist_last = 1'b0;
  endtask

  // Clear, then bist_mode rises between quiet cycles
  task automatic bist_entry();
    if (cyc_active != 0) fail("bench starts BIST in an active partition");
    bist_cycle(1'b0, 1'b0, 1'b0, 0, 1'b0, 1'b0, 1'b0, 1'b1);
    tick(QUIET_CYCLES - 1);
    bist_mode = 1'b1;
    tick(QUIET_CYCLES);
  endtask

  // Done for the collars that compared, unless the run was aborted, then bist_mode falls
  // between quiet cycles. Contents are undefined after BIST.
  task automatic bist_exit(input bit aborted);
    tick(QUIET_CYCLES);
    if (!aborted) bist_cycle(1'b0, 1'b0, 1'b0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    tick(QUIET_CYCLES);
    bist_mode = 1'b0;
    tick(QUIET_CYCLES + BIST_LATENCY);
    foreach (set_known[ch, a]) set_known[ch][a] = 1'b0;
  endtask

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. It stops after
  // stop_after operations when that is not negative, with a core reset if asked.
  task automatic march(input int stop_after = -1, input bit reset_at_stop = 1'b0);
    int operations;
    bist_entry();
    operations = 0;
    for (int element = 0; element < 6; element++) begin
      bit down;
      bit value;
      down = element == 3 || element == 4;
      value = element == 2 || element == 4;
      for (int step = 0; step < 256; step++) begin
        int address;
        address = down ? 255 - step : step;
        if (element != 0) begin
          if (operations == stop_after) break;
          bist_cycle(1'b1, 1'b0, 1'b1, address, 1'b0, 1'b1, value);
          operations++;
        end
        if (element != 5) begin
          if (operations == stop_after) break;
          bist_cycle(1'b1, 1'b1, 1'b0, address, !value ^ (element == 0), 1'b0, 1'b0);
          operations++;
        end
      end
      if (operations == stop_after) break;
    end
    if (operations == stop_after && reset_at_stop) begin
      core_reset(random_range(1, 3));
      foreach (set_known[ch, a]) set_known[ch][a] = 1'b0;
    end else begin
      bist_exit(operations == stop_after);
    end
  endtask

  task automatic expect_bist(input logic [1:0] fail_bits, input logic [1:0] done_bits, input string what);
    if (bist_fail !== fail_bits || bist_done !== done_bits) begin
      fail($sformatf("BIST fail %b done %b %s, expected fail %b done %b", bist_fail, bist_done, what,
                     fail_bits, done_bits));
    end
  endtask

  // Vectors on both channels at period 16 from sets 0 to count - 1, then a read of each set
  task automatic short_run(input int count, input int length);
    logic [23:0] vectors[$];
    logic [23:0] previous;
    previous = '0;
    for (int v = 0; v < length; v++) begin
      previous = random_vector(count, previous);
      vectors.push_back(previous);
    end
    activate(2'b11);
    port_cycle(1'b1, 1'b0, 0, '0);
    send_vectors(vectors, random_range(16, 20), random_range(0, 15));
    drain();
    for (int s = 0; s < count; s++) read_set(s % 2, s);
  endtask

  // Memory test through the bist_ ports
  task automatic test_bist();
    // a word that differs from the background fails on its own SRAM only
    write_set(0, 5, 64'h0123_4567_89AB_CDEF);
    write_set(1, 5, '0);
    write_set(0, 9, '1);
    write_set(1, 9, '1);
    bist_entry();
    bist_cycle(1'b1, 1'b0, 1'b1, 5, 1'b0, 1'b1, 1'b0);
    bist_cycle(1'b1, 1'b0, 1'b1, 9, 1'b0, 1'b1, 1'b1);
    bist_exit(1'b0);
    expect_bist(2'b01, 2'b11, "after reading a written word");

    // the background the other way round fails on both
    write_set(0, 5, '1);
    write_set(1, 5, '0);
    bist_entry();
    expect_bist(2'b00, 2'b00, "after the clear");
    bist_cycle(1'b1, 1'b0, 1'b1, 5, 1'b0, 1'b1, 1'b1);
    bist_exit(1'b0);
    expect_bist(2'b10, 2'b11, "after reading a written word");

    // full March
    march();
    expect_bist(2'b00, 2'b11, "after the March");

    // a March that ends without bist_last leaves done low
    march(random_range(300, 1500));
    expect_bist(2'b00, 2'b00, "after an aborted March");

    // a March that reads nothing sets no done
    bist_entry();
    for (int a = 0; a < 8; a++) bist_cycle(1'b1, 1'b1, 1'b0, a, a[0], 1'b0, 1'b0);
    bist_exit(1'b0);
    expect_bist(2'b00, 2'b00, "after a March without reads");

    // a core reset in mid-March, then a timing-set access in the first cycle after it
    march(random_range(100, 2400), 1'b1);
    expect_bist(2'b00, 2'b00, "after a core reset");
    write_set(1, 3, random_set(48, 0));
    write_set(0, 3, random_set(48, 0));

    // the SRAMs are loaded again and run after BIST
    for (int ch = 0; ch < 2; ch++) begin
      for (int s = 0; s < 8; s++) write_set(ch, s, random_set(48, 20));
    end
    short_run(8, 40);

    // and a last March after the functional run passes again
    march();
    expect_bist(2'b00, 2'b11, "after the last March");
  endtask

  // Timing-set request that a core reset cuts, length cycles after the request
  task automatic cut_access(input int ch, input int index, input bit write, input int length);
    access_pending = 1'b1;
    access_read = !write;
    access_expected = set_image[ch][index];
    access_limit = cycle + ACK_LIMIT;
    tsm_req = 1'b1;
    tsm_write = write;
    tsm_channel = ch[0];
    tsm_addr = 8'(index);
    tsm_wdata = {$urandom, $urandom};
    tick();
    tsm_req = 1'b0;
    tick(length);
    core_reset(random_range(1, 4));
    if (write) set_known[ch][index] = 1'b0;
  endtask

  // Core resets in mid-traffic, mid-access and mid-March, each followed by a request in
  // the first cycle after it
  task automatic test_reset();
    logic [23:0] vectors[$];
    logic [23:0] previous;

    for (int ch = 0; ch < 2; ch++) begin
      for (int s = 0; s < SETS; s++) write_set(ch, s, random_set(s < 4 ? 63 : 48, 15));
    end

    previous = '0;
    for (int round = 0; round < 24; round++) begin
      int count;
      count = random_range(1, 20);
      vectors.delete();
      for (int v = 0; v < count; v++) begin
        previous = random_vector(SETS, previous);
        vectors.push_back(previous);
      end
      case (round % 4)
        // vectors in flight, or a start whose clear is still on its way
        0, 1: begin
          activate(round % 8 == 5 ? 2'b10 : 2'b11);
          port_cycle(1'b1, 1'b0, 0, '0);
          send_vectors(vectors, random_range(16, 24), random_range(0, 15));
          if (round % 8 == 1) port_cycle(1'b1, 1'b0, 0, '0);
          core_reset(random_range(1, 4));
        end
        // an access that the reset cuts at every stage; a cut write goes to a set that
        // no vector uses
        2: begin
          if ((round / 4) % 2 == 0) cut_access(round % 2, random_range(SETS, 255), 1'b1, (round / 4) % 5);
          else cut_access(round % 2, random_range(0, SETS - 1), 1'b0, (round / 4) % 5);
        end
        default: march(random_range(0, 40), 1'b1);
      endcase

      // first cycle after the reset
      if (round % 4 == 3) write_set(round % 2, random_range(0, SETS - 1), random_set(48, 15));
      else case ((round / 4) % 3)
        0: begin
          cyc_active = 2'b11;
          port_cycle(1'b1, 1'b1, random_range(0, 15), random_vector(SETS, previous));
          send_vectors(vectors, 16);
          drain();
        end
        1: begin
          cyc_active = 2'b11;
          send_vectors(vectors, 17);
          drain();
        end
        default: read_set(round % 2, random_range(0, 3));
      endcase

      // sets that a cut write or a March left unknown are written again
      for (int ch = 0; ch < 2; ch++) begin
        for (int s = 0; s < SETS; s++) begin
          if (!set_known[ch][s]) write_set(ch, s, random_set(s < 4 ? 63 : 48, 15));
        end
      end
    end

    // a long reset while the outputs drive
    activate(2'b11);
    port_cycle(1'b1, 1'b0, 0, '0);
    send_vectors(vectors, 16);
    core_reset(20);
    read_set(0, 1);
  endtask

  // Channels enabled and disabled in mid-traffic, one beside the other, in test mode
  // with shift off
  task automatic test_enables();
    logic [23:0] previous;
    int accumulator;
    int period;

    scan_mode = 1'b1;
    for (int ch = 0; ch < 2; ch++) begin
      for (int s = 0; s < SETS; s++) write_set(ch, s, random_set(s < 2 ? 63 : 48, 10));
    end

    previous = '0;
    for (int run = 0; run < 12; run++) begin
      activate(2'($urandom) | 2'b01 << (run % 2));
      port_cycle(1'b1, 1'b0, 0, '0);
      accumulator = random_range(0, 15);
      period = run % 3 == 0 ? 16 : random_range(16, 40);
      for (int n = 0; n < 120; n++) begin
        // a channel drops out or comes back now and then, with or without a start
        if (random_range(0, 9) == 0) cyc_active[random_range(0, 1)] ^= 1'b1;
        if (accumulator < SLICES) begin
          previous = random_vector(SETS, previous);
          port_cycle(random_range(0, 29) == 0, 1'b1, accumulator, previous);
          accumulator += period - SLICES;
        end else begin
          port_cycle(random_range(0, 29) == 0, 1'b0, 0, '0);
          accumulator -= SLICES;
        end
      end
      drain();
      read_set(run % 2, random_range(0, SETS - 1));
    end
    scan_mode = 1'b0;
  endtask


  // Two transitions of each direction in one core cycle on each mask, the first ones at
  // slice s with vernier 0 and the later ones with codes of their own. The later codes
  // are sent and no conflict is set. Vector A comes a cycle ahead with its edges in the
  // next cycle, and vector B takes the mask over at slice s + 2.
  task automatic test_verniers();
    localparam int KINDS = 3;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int slice = 0; slice <= 12; slice++) begin
        int index;
        logic [3:0] rise_code;
        logic [3:0] fall_code;
        index = 2 * (13 * kind + slice);
        rise_code = 4'(random_range(1, 15));
        fall_code = 4'(random_range(1, 15));
        for (int ch = 0; ch < 2; ch++) begin
          case (kind)
            // enable: drive on and off, data at a fixed level
            0: begin
              write_set(ch, index, timing_set(16 + slice, 17 + slice, 16, 0, 0, 0, 0, 0, 0, 0, 0, 0, FORMAT_NRZ));
              write_set(ch, index + 1, timing_set(0, 1, 0, 0, 0, 0, rise_code, fall_code, 0, 0, 0, 0, FORMAT_NRZ));
            end
            // strobe: open and close, expected level at the start of the window
            1: begin
              write_set(ch, index, timing_set(0, 0, 16, 0, 16 + slice, 17 + slice, 0, 0, 0, 0, 0, 0, FORMAT_NRZ));
              write_set(ch, index + 1, timing_set(0, 0, 0, 0, 0, 1, 0, 0, 0, 0, rise_code, fall_code, FORMAT_NRZ));
            end
            // data: return to zero, enable held on
            default: begin
              write_set(ch, index, timing_set(16, 0, 16 + slice, 17 + slice, 0, 0, 0, 0, 0, 0, 0, 0, FORMAT_RZ, 1'b1));
              write_set(ch, index + 1, timing_set(0, 0, 0, 1, 0, 0, 0, 0, rise_code, fall_code, 0, 0, FORMAT_RZ, 1'b1));
            end
          endcase
        end
      end
    end

    activate(2'b11);
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int slice = 0; slice <= 12; slice++) begin
        int index;
        logic [11:0] first;
        logic [11:0] second;
        index = 2 * (13 * kind + slice);
        case (kind)
          0: begin
            first = field(index, 0, 0, 1, 1);
            second = field(index + 1, 0, 0, 1, 1);
          end
          1: begin
            first = field(index, 1, 1, 0, 0);
            second = field(index + 1, 1, 1, 0, 0);
          end
          default: begin
            first = field(index, 0, 0, 1, 1);
            second = field(index + 1, 0, 0, 1, 1);
          end
        endcase
        port_cycle(1'b1, 1'b0, 0, '0);
        port_cycle(1'b0, 1'b1, 0, {first, first});
        port_cycle(1'b0, 1'b1, slice + 2, {second, second});
        repeat (MERGE_WINDOW + 2) port_cycle(1'b0, 1'b0, 0, '0);
        if (status_ports() !== '0) fail($sformatf("status %08b after two transitions of a kind from slice %0d",
                                                   status_ports(), slice));
      end
    end
    drain();
  endtask

  // Main
  initial begin
    errors = 0;
    cycle = 0;
    stepped = 0;
    checking = 1'b0;
    finished = 1'b0;
    access_pending = 1'b0;
    access_read = 1'b0;
    access_expected = '0;
    access_limit = 0;
    access_count = 0;
    bist_reads = 0;
    valid_count = 0;
    first_valid_ns = 0.0;
    last_valid_ns = 0.0;
    bist_stepped = 0;
    fail_expected = '0;
    done_expected = '0;
    compared_expected = 1'b0;
    rdata_known = 1'b0;
    rdata_held = '0;
    model = new();
    foreach (set_image[ch, a]) set_image[ch][a] = '0;
    foreach (set_known[ch, a]) set_known[ch][a] = 1'b0;
    rst_core_n = 1'b1;
    quiet_inputs();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    void'($urandom(seed));
    $display("test %s, period %0.3f ns, seed %0d", test_name, period_ns, seed);

    fork
      begin
        #(200.0 * 1000.0);
        fail($sformatf("watchdog: %s did not end within 200 us", test_name));
        finish_bench();
      end
    join_none

    reset_all();
    case (test_name)
      "workload": test_workload();
      "restart": test_restart();
      "bist": test_bist();
      "reset": test_reset();
      "enables": test_enables();
      "verniers": test_verniers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tick(LATENCY + 8);
    if (access_count == 0) fail("no timing-set access was acknowledged");
    if (test_name == "bist" && bist_reads == 0) fail("no BIST read was compared");
    finish_bench();
  end

endmodule
