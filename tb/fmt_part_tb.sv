// Self-checking testbench of one partition, driven at its own ports
module fmt_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fmt_pkg::*;
  import fmt_model_pkg::*;

  // Core cycles from a cycle on the cyc_ ports to its first slice on the ser_ ports
  localparam int LATENCY = 6;

  localparam int ACK_LIMIT = 16;
  localparam int SETS = 32;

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
  longint stepped;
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
      rdata_known = 1'b0;
      access_pending = 1'b0;
      if (checking && (seen !== '0 || status_ports() !== '0 || bist_fail !== '0 || bist_done !== '0 || tsm_ack !== 1'b0)) begin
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

    if (checking && (bist_fail !== '0 || bist_done !== '0)) fail("BIST flags set without a BIST run");
    if (checking && scan_out !== '0) fail($sformatf("scan_out %b in the RTL", scan_out));
  endfunction

  // Outputs are read just before each rising edge, and the inputs that the edge takes are
  // kept as one cycle of the ports
  always @(posedge clk_core) begin
    cycle++;
    if (!finished) monitor(cycle);
    slots[cycle] = '{start: cyc_start === 1'b1, valid: cyc_valid === 1'b1, phase: cyc_phase,
                     vector: cyc_vector, active: cyc_active};
    if (!rst_core_n) slots[cycle] = '{start: 1'b0, valid: 1'b0, phase: 4'd0, vector: 24'd0, active: 2'b00};
    if (slots[cycle].start) starts.push_back(cycle);
    if (slots.exists(cycle - 80)) slots.delete(cycle - 80);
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
    send_vectors(vectors, 16);
    drain();
    if (status_ports() !== '0) fail($sformatf("status %08b after the workload", status_ports()));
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tick(LATENCY + 8);
    if (access_count == 0) fail("no timing-set access was acknowledged");
    finish_bench();
  end

endmodule
