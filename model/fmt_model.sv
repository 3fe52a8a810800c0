// Reference model of the formatter: edge placement, merge, verniers, sequencer
package fmt_model_pkg;

  import fmt_pkg::*;

  localparam int MASK_DATA = 0;
  localparam int MASK_ENABLE = 1;
  localparam int MASK_STROBE = 2;
  localparam int LAST_SLICE = WINDOW_SLICES - 1;
  localparam int NO_OWNER = -1;

  // Vector field of one channel
  localparam int FIELD_DRIVE_LEVEL = 0;
  localparam int FIELD_DRIVE_ENABLE = 1;
  localparam int FIELD_EXPECT_LEVEL = 2;
  localparam int FIELD_COMPARE_ENABLE = 3;

  typedef struct packed {
    logic [127:0] drive;
    logic [127:0] enable;
    logic [127:0] strobe;
    logic [31:0]  drive_rise;
    logic [31:0]  drive_fall;
    logic [31:0]  enable_rise;
    logic [31:0]  enable_fall;
    logic [31:0]  strobe_rise;
    logic [31:0]  strobe_fall;
  } ser_t;

  typedef struct packed {
    logic [15:0] mask;
    logic [3:0]  rise;
    logic [3:0]  fall;
  } lane_t;

  function automatic int coarse_of(logic [63:0] timing_set, int edge_index);
    return int'(timing_set[10*edge_index+4 +: 6]);
  endfunction

  function automatic logic [3:0] vernier_of(logic [63:0] timing_set, int edge_index);
    return timing_set[10*edge_index +: 4];
  endfunction

  function automatic bit coarse_in_range(logic [63:0] timing_set);
    for (int k = 0; k < 6; k++) begin
      if (coarse_of(timing_set, k) > MAX_COARSE) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] make_timing_set(int coarse[6], logic [3:0] vernier[6],
                                                   logic [1:0] format, bit drive_hold);
    logic [63:0] word;
    word = '0;
    for (int k = 0; k < 6; k++) begin
      word[10*k+4 +: 6] = coarse[k][5:0];
      word[10*k +: 4] = vernier[k];
    end
    word[61:60] = format;
    word[DRIVE_HOLD_BIT] = drive_hold;
    return word;
  endfunction

  // Events of one tester cycle on one channel, in absolute slices
  class fmt_vector;
    int order;
    longint cycle;
    int phase;
    int count[3];
    longint slice[3][3];
    bit level[3][3];
    logic [3:0] code[3][3];
    bit clamp;
    bit widen;

    function new(int order, longint cycle, int phase, logic [3:0] field, logic [63:0] timing_set);
      int position[6];
      bit drive_enable;
      bit drive_level;
      bit compare_enable;
      bit expect_level;
      bit drive_hold;
      logic [1:0] format;
      int close;
      int first_data;

      this.order = order;
      this.cycle = cycle;
      this.phase = phase;
      count = '{0, 0, 0};
      clamp = 1'b0;
      widen = 1'b0;

      drive_level = field[FIELD_DRIVE_LEVEL];
      drive_enable = field[FIELD_DRIVE_ENABLE];
      expect_level = field[FIELD_EXPECT_LEVEL];
      compare_enable = field[FIELD_COMPARE_ENABLE];
      format = timing_set[61:60];
      drive_hold = timing_set[DRIVE_HOLD_BIT];

      // placement
      for (int k = 0; k < 6; k++) begin
        position[k] = phase + coarse_of(timing_set, k);
        if (position[k] > LAST_SLICE) begin
          position[k] = LAST_SLICE;
          clamp = 1'b1;
        end
      end

      // enable mask
      if (drive_enable) begin
        add(MASK_ENABLE, position[EDGE_DRIVE_ON], 1'b1, vernier_of(timing_set, EDGE_DRIVE_ON));
        if (!drive_hold) begin
          close = close_slice(position[EDGE_DRIVE_ON], position[EDGE_DRIVE_OFF]);
          add(MASK_ENABLE, close, 1'b0, vernier_of(timing_set, EDGE_DRIVE_OFF));
        end
      end else begin
        add(MASK_ENABLE, position[EDGE_DRIVE_OFF], 1'b0, vernier_of(timing_set, EDGE_DRIVE_OFF));
      end

      // strobe mask
      if (compare_enable) begin
        add(MASK_STROBE, position[EDGE_STROBE_OPEN], 1'b1, vernier_of(timing_set, EDGE_STROBE_OPEN));
        close = close_slice(position[EDGE_STROBE_OPEN], position[EDGE_STROBE_CLOSE]);
        add(MASK_STROBE, close, 1'b0, vernier_of(timing_set, EDGE_STROBE_CLOSE));
      end

      // data mask
      if (drive_enable) begin
        if (format == FORMAT_SBC) begin
          add(MASK_DATA, phase, !drive_level, 4'd0);
        end
        add(MASK_DATA, position[EDGE_DATA], drive_level, vernier_of(timing_set, EDGE_DATA));
        if (format != FORMAT_NRZ) begin
          close = close_slice(position[EDGE_DATA], position[EDGE_RETURN]);
          case (format)
            FORMAT_RZ: add(MASK_DATA, close, 1'b0, vernier_of(timing_set, EDGE_RETURN));
            FORMAT_RO: add(MASK_DATA, close, 1'b1, vernier_of(timing_set, EDGE_RETURN));
            default: add(MASK_DATA, close, !drive_level, vernier_of(timing_set, EDGE_RETURN));
          endcase
        end
      end else if (compare_enable) begin
        if (position[EDGE_DATA] <= position[EDGE_STROBE_OPEN]) begin
          add(MASK_DATA, position[EDGE_DATA], expect_level, vernier_of(timing_set, EDGE_DATA));
        end else begin
          first_data = position[EDGE_STROBE_OPEN];
          add(MASK_DATA, first_data, expect_level, vernier_of(timing_set, EDGE_STROBE_OPEN));
        end
      end
    endfunction

    function int close_slice(int open, int close);
      if (close > open) return close;
      widen = 1'b1;
      return open + 1;
    endfunction

    // Events come in slice order, so the list order also settles equal slices
    function void add(int mask, int window_slice, bit value, logic [3:0] vernier);
      slice[mask][count[mask]] = longint'(SLICES) * cycle + longint'(window_slice);
      level[mask][count[mask]] = value;
      code[mask][count[mask]] = vernier;
      count[mask]++;
    endfunction

    function bit has_events(int mask);
      return count[mask] != 0;
    endfunction

    function longint first(int mask);
      return slice[mask][0];
    endfunction

    function bit final_level(int mask);
      return level[mask][count[mask]-1];
    endfunction

    // Level at absolute slice t (t at or after first), and the code of an event at t
    function void level_at(int mask, longint t, output bit value, output bit has_event,
                           output logic [3:0] vernier);
      value = 1'b0;
      has_event = 1'b0;
      vernier = 4'd0;
      for (int e = 0; e < count[mask]; e++) begin
        if (slice[mask][e] <= t) begin
          value = level[mask][e];
          has_event = slice[mask][e] == t;
          vernier = code[mask][e];
        end
      end
      if (!has_event) vernier = 4'd0;
    endfunction
  endclass

  // One channel: pending tails, merge, verniers and sticky bits
  class fmt_channel_model;
    // Core cycles after the last issue in which the channel still shows its levels: the
    // last window, including slice 64
    static int drain_cycles = MERGE_WINDOW + 1;

    fmt_vector live[$];
    int settled_owner[3];
    bit settled_level[3];
    bit previous_level[3];
    bit enabled;
    bit running;
    bit has_issue;
    longint last_issue;
    int next_order;
    bit sticky_clamp;
    bit sticky_widen;
    bit sticky_conflict;
    bit sticky_cut;
    bit trace;

    function new();
      trace = 1'b0;
      reset();
    endfunction

    function void reset();
      live.delete();
      for (int m = 0; m < 3; m++) begin
        settled_owner[m] = NO_OWNER;
        settled_level[m] = 1'b0;
        previous_level[m] = 1'b0;
      end
      enabled = 1'b0;
      running = 1'b0;
      has_issue = 1'b0;
      last_issue = 0;
      next_order = 0;
      clear_sticky();
    endfunction

    function void clear_sticky();
      sticky_clamp = 1'b0;
      sticky_widen = 1'b0;
      sticky_conflict = 1'b0;
      sticky_cut = 1'b0;
    endfunction

    function fmt_channel_model copy();
      fmt_channel_model other;
      other = new();
      other.live = live;
      other.settled_owner = settled_owner;
      other.settled_level = settled_level;
      other.previous_level = previous_level;
      other.enabled = enabled;
      other.running = running;
      other.has_issue = has_issue;
      other.last_issue = last_issue;
      other.next_order = next_order;
      other.sticky_clamp = sticky_clamp;
      other.sticky_widen = sticky_widen;
      other.sticky_conflict = sticky_conflict;
      other.sticky_cut = sticky_cut;
      return other;
    endfunction

    function void start(bit enable);
      live.delete();
      for (int m = 0; m < 3; m++) settled_owner[m] = NO_OWNER;
      settled_level[MASK_DATA] = previous_level[MASK_DATA];
      settled_level[MASK_ENABLE] = 1'b0;
      settled_level[MASK_STROBE] = 1'b0;
      enabled = enable;
      running = 1'b1;
      has_issue = 1'b0;
      clear_sticky();
    endfunction

    function void finish();
      running = 1'b0;
    endfunction

    function void issue(longint cycle, int phase, logic [3:0] field, logic [63:0] timing_set);
      fmt_vector vector;
      if (!enabled) return;
      vector = new(next_order, cycle, phase, field, timing_set);
      next_order++;
      if (cuts_strobe(vector)) sticky_cut = 1'b1;
      live.push_back(vector);
      has_issue = 1'b1;
      last_issue = cycle;
      if (vector.clamp) sticky_clamp = 1'b1;
      if (vector.widen) sticky_widen = 1'b1;
    endfunction

    // The cut bit is judged against the strobe that the earlier vectors leave, before a
    // later vector can take any of its slices over
    function bit cuts_strobe(fmt_vector vector);
      longint window_end;
      if (!vector.has_events(MASK_DATA)) return 1'b0;
      window_end = longint'(SLICES) * vector.cycle + longint'(MASK_SLICES - 1);
      for (longint t = vector.first(MASK_DATA); t <= window_end; t++) begin
        int strobe_owner;
        int data_owner;
        bit strobe_level;
        bit data_level;
        bit has_event;
        logic [3:0] vernier;
        if (vector.has_events(MASK_STROBE) && t >= vector.first(MASK_STROBE)) break;
        owner_at(MASK_STROBE, t, strobe_owner, strobe_level, has_event, vernier);
        owner_at(MASK_DATA, t, data_owner, data_level, has_event, vernier);
        if (strobe_owner != NO_OWNER && data_owner > strobe_owner) strobe_level = 1'b0;
        if (strobe_level) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit active(longint cycle);
      if (!enabled) return 1'b0;
      if (running) return 1'b1;
      return has_issue && cycle <= last_issue + drain_cycles;
    endfunction

    // Latest vector with an event on the mask at or before t
    function void owner_at(int mask, longint t, output int owner, output bit value,
                           output bit has_event, output logic [3:0] vernier);
      for (int v = live.size() - 1; v >= 0; v--) begin
        if (live[v].has_events(mask) && live[v].first(mask) <= t) begin
          owner = live[v].order;
          live[v].level_at(mask, t, value, has_event, vernier);
          return;
        end
      end
      owner = settled_owner[mask];
      value = settled_level[mask];
      has_event = 1'b0;
      vernier = 4'd0;
    endfunction

    function void step(longint cycle, output lane_t lane[3]);
      bit value[3];
      bit has_event[3];
      logic [3:0] vernier[3];
      int owner[3];
      bit cut;
      bit rise_seen[3];
      bit fall_seen[3];
      logic [3:0] code;

      for (int m = 0; m < 3; m++) begin
        lane[m] = '0;
        rise_seen[m] = 1'b0;
        fall_seen[m] = 1'b0;
      end

      if (!active(cycle)) begin
        previous_level[MASK_ENABLE] = 1'b0;
        previous_level[MASK_STROBE] = 1'b0;
        lane[MASK_DATA].mask = {16{previous_level[MASK_DATA]}};
        return;
      end

      // settle vectors whose window has passed
      while (live.size() != 0 && live[0].cycle + MERGE_WINDOW + 1 < cycle) begin
        for (int m = 0; m < 3; m++) begin
          if (live[0].has_events(m)) begin
            settled_owner[m] = live[0].order;
            settled_level[m] = live[0].final_level(m);
          end
        end
        void'(live.pop_front());
      end

      for (int i = 0; i < SLICES; i++) begin
        longint t;
        t = longint'(SLICES) * cycle + longint'(i);
        for (int m = 0; m < 3; m++) begin
          owner_at(m, t, owner[m], value[m], has_event[m], vernier[m]);
        end

        // strobe cut by a later data takeover
        cut = owner[MASK_STROBE] != NO_OWNER && owner[MASK_DATA] > owner[MASK_STROBE];
        if (trace && cut) $display("model cycle %0d slice %0d cut, strobe owner %0d level %0d, data owner %0d",
                                   cycle, i, owner[MASK_STROBE], value[MASK_STROBE], owner[MASK_DATA]);
        if (cut && value[MASK_STROBE]) begin
          value[MASK_STROBE] = 1'b0;
          has_event[MASK_STROBE] = 1'b1;
          vernier[MASK_STROBE] = 4'd0;
        end

        for (int m = 0; m < 3; m++) begin
          lane[m].mask[i] = value[m];
          if (value[m] != previous_level[m]) begin
            code = has_event[m] ? vernier[m] : 4'd0;
            if (trace) $display("model cycle %0d mask %0d slice %0d %s code %0d", cycle, m, i,
                                value[m] ? "rise" : "fall", code);
            if (value[m]) begin
              if (rise_seen[m] && lane[m].rise != 4'd0) sticky_conflict = 1'b1;
              rise_seen[m] = 1'b1;
              lane[m].rise = code;
            end else begin
              if (fall_seen[m] && lane[m].fall != 4'd0) sticky_conflict = 1'b1;
              fall_seen[m] = 1'b1;
              lane[m].fall = code;
            end
          end
          previous_level[m] = value[m];
        end
      end
    endfunction

    function logic [3:0] sticky();
      return {sticky_cut, sticky_conflict, sticky_widen, sticky_clamp};
    endfunction
  endclass

  // All channels of the top
  class fmt_model;
    fmt_channel_model channel[CHANNELS];

    function new();
      for (int c = 0; c < CHANNELS; c++) channel[c] = new();
    endfunction

    function fmt_model copy();
      fmt_model other;
      other = new();
      for (int c = 0; c < CHANNELS; c++) other.channel[c] = channel[c].copy();
      return other;
    endfunction

    function void reset();
      for (int c = 0; c < CHANNELS; c++) channel[c].reset();
    endfunction

    function void start(logic [7:0] enables);
      for (int c = 0; c < CHANNELS; c++) channel[c].start(enables[c]);
    endfunction

    function void finish();
      for (int c = 0; c < CHANNELS; c++) channel[c].finish();
    endfunction

    function bit draining(longint cycle);
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel[c].active(cycle)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Fields of the stream vector, timing sets already looked up per channel
    function void issue(longint cycle, int phase, logic [95:0] vector, logic [63:0] timing_set[CHANNELS]);
      for (int c = 0; c < CHANNELS; c++) begin
        channel[c].issue(cycle, phase, vector[12*c +: 4], timing_set[c]);
      end
    endfunction

    function ser_t step(longint cycle);
      ser_t out;
      lane_t lane[3];
      for (int c = 0; c < CHANNELS; c++) begin
        channel[c].step(cycle, lane);
        out.drive[16*c +: 16] = lane[MASK_DATA].mask;
        out.enable[16*c +: 16] = lane[MASK_ENABLE].mask;
        out.strobe[16*c +: 16] = lane[MASK_STROBE].mask;
        out.drive_rise[4*c +: 4] = lane[MASK_DATA].rise;
        out.drive_fall[4*c +: 4] = lane[MASK_DATA].fall;
        out.enable_rise[4*c +: 4] = lane[MASK_ENABLE].rise;
        out.enable_fall[4*c +: 4] = lane[MASK_ENABLE].fall;
        out.strobe_rise[4*c +: 4] = lane[MASK_STROBE].rise;
        out.strobe_fall[4*c +: 4] = lane[MASK_STROBE].fall;
      end
      return out;
    endfunction

    // STICKY register layout
    function logic [31:0] sticky();
      logic [31:0] value;
      value = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        value[c] = channel[c].sticky_clamp;
        value[8 + c] = channel[c].sticky_widen;
        value[16 + c] = channel[c].sticky_conflict;
        value[24 + c] = channel[c].sticky_cut;
      end
      return value;
    endfunction
  endclass

  // The two channels of a partition as seen at its ports, one core cycle of the cyc_
  // ports at a time. A start clears the pending tails of both channels, a channel that
  // is not active shows idle masks and keeps no tail, and a valid cycle issues one vector
  // on every active channel. The sticky events of the cycle are left in events, with bit
  // 0 clamp, 1 widen, 2 conflict and 3 cut.
  class fmt_partition_model;
    fmt_channel_model channel[2];
    logic [3:0] events[2];

    function new();
      for (int ch = 0; ch < 2; ch++) channel[ch] = new();
      events = '{4'd0, 4'd0};
    endfunction

    function void reset();
      for (int ch = 0; ch < 2; ch++) channel[ch].reset();
      events = '{4'd0, 4'd0};
    endfunction

    function void slot(longint cycle, bit start, bit valid, int phase, logic [23:0] vector,
                       logic [1:0] active, logic [63:0] sets[2], output lane_t lanes[2][3]);
      for (int ch = 0; ch < 2; ch++) begin
        if (start || !active[ch]) channel[ch].start(active[ch]);
        channel[ch].enabled = active[ch];
        channel[ch].running = active[ch];
        channel[ch].clear_sticky();
        if (valid) channel[ch].issue(cycle, phase, vector[12*ch +: 4], sets[ch]);
        channel[ch].step(cycle, lanes[ch]);
        events[ch] = channel[ch].sticky();
      end
    endfunction
  endclass

  // Phase accumulator and loop sequencer
  class fmt_sequencer;
    bit running;
    int accumulator;
    int period;
    int address;
    int loop_start;
    int loop_end;
    int loop_count;
    int passes;

    function new();
      running = 1'b0;
      accumulator = 0;
      period = 16;
      address = 0;
      loop_start = 0;
      loop_end = 255;
      loop_count = 0;
      passes = 0;
    endfunction

    function fmt_sequencer copy();
      fmt_sequencer other;
      other = new();
      other.running = running;
      other.accumulator = accumulator;
      other.period = period;
      other.address = address;
      other.loop_start = loop_start;
      other.loop_end = loop_end;
      other.loop_count = loop_count;
      other.passes = passes;
      return other;
    endfunction

    function void start(int period, int loop_start, int loop_end, int loop_count);
      this.period = period;
      this.loop_start = loop_start;
      this.loop_end = loop_end;
      this.loop_count = loop_count;
      running = 1'b1;
      accumulator = 0;
      address = loop_start;
      passes = 0;
    endfunction

    function void stop();
      running = 1'b0;
    endfunction

    // One running core cycle; returns 1 when a vector issues
    function bit step(output int phase, output int issue_address);
      phase = 0;
      issue_address = 0;
      if (!running) return 1'b0;
      if (accumulator >= SLICES) begin
        accumulator -= SLICES;
        return 1'b0;
      end
      phase = accumulator;
      issue_address = address;
      accumulator += period - SLICES;
      if (address == loop_end) begin
        address = loop_start;
        passes++;
        if (loop_count != 0 && passes == loop_count) running = 1'b0;
      end else begin
        address = (address + 1) % 256;
      end
      return 1'b1;
    endfunction
  endclass

endpackage
