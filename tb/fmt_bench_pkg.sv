// Bench side of the model: memory images and candidate timelines
package fmt_bench_pkg;

  import fmt_pkg::*;
  import fmt_model_pkg::*;

  localparam int LATENCY = 9;
  localparam int UNKNOWN = -1;

  // Channel whose issued vectors are printed, or -1
  int trace_channel_issue = -1;

  // Images of the loop buffer and the timing-set SRAMs
  logic [95:0] loop_image[256];
  bit          loop_known[256];
  logic [63:0] set_image[CHANNELS][256];
  bit          set_known[CHANNELS][256];

  typedef enum int {ACTION_START, ACTION_STOP, ACTION_AXI_STOP} action_kind_t;

  typedef struct {
    action_kind_t kind;
    longint cycle;
    int period;
    int loop_start;
    int loop_end;
    int loop_count;
    logic [7:0] enables;
    int prior;
  } action_t;

  // One guess at when the core acted on the commands seen at the ports. The bench keeps
  // every guess that still matches the outputs.
  class fmt_candidate;
    fmt_model model;
    fmt_sequencer sequencer;
    action_t actions[$];
    int start_delay;
    int stop_delay;
    int axi_stop_delay;
    longint first_issue;
    longint last_issue;
    int issued;
    int unknown_reads;
    string mismatch;

    function new();
      model = new();
      sequencer = new();
      start_delay = UNKNOWN;
      stop_delay = UNKNOWN;
      axi_stop_delay = UNKNOWN;
      first_issue = -1;
      last_issue = -1;
      issued = 0;
      unknown_reads = 0;
      mismatch = "";
    endfunction

    function fmt_candidate copy();
      fmt_candidate other;
      other = new();
      other.model = model.copy();
      other.sequencer = sequencer.copy();
      other.actions = actions;
      other.start_delay = start_delay;
      other.stop_delay = stop_delay;
      other.axi_stop_delay = axi_stop_delay;
      other.first_issue = first_issue;
      other.last_issue = last_issue;
      other.issued = issued;
      other.unknown_reads = unknown_reads;
      return other;
    endfunction

    function string label();
      return $sformatf("start delay %0d, stop delay %0d, axi stop delay %0d",
                       start_delay, stop_delay, axi_stop_delay);
    endfunction

    function void add(action_t action);
      actions.push_back(action);
    endfunction

    // Expected outputs of window cycle w (shown at w + LATENCY)
    function ser_t step(longint cycle);
      int phase;
      int address;
      logic [63:0] sets[CHANNELS];
      logic [95:0] vector;
      bit was_running;

      for (int a = 0; a < actions.size(); a++) begin
        if (actions[a].cycle == cycle) begin
          case (actions[a].kind)
            ACTION_START: begin
              if (!sequencer.running && !model.draining(cycle)) begin
                sequencer.start(actions[a].period, actions[a].loop_start, actions[a].loop_end,
                                actions[a].loop_count);
                model.start(actions[a].enables);
                first_issue = -1;
                last_issue = -1;
                issued = 0;
              end else begin
                start_delay = actions[a].prior;
              end
            end
            ACTION_STOP: begin
              if (sequencer.running) begin
                sequencer.stop();
                model.finish();
              end else if (!cancel_start(cycle)) begin
                stop_delay = actions[a].prior;
              end
            end
            default: begin
              if (sequencer.running) begin
                sequencer.stop();
                model.finish();
              end else if (!cancel_start(cycle)) begin
                axi_stop_delay = actions[a].prior;
              end
            end
          endcase
        end
      end
      while (actions.size() != 0 && actions[0].cycle <= cycle) void'(actions.pop_front());

      was_running = sequencer.running;
      if (sequencer.step(phase, address)) begin
        vector = loop_image[address];
        if (!loop_known[address]) unknown_reads++;
        for (int c = 0; c < CHANNELS; c++) begin
          sets[c] = set_image[c][vector[12*c+4 +: 8]];
          if (!set_known[c][vector[12*c+4 +: 8]] && model.channel[c].enabled) unknown_reads++;
        end
        if (trace_channel_issue >= 0) begin
          $display("issue window cycle %0d phase %0d address %0d field %03h set %016h", cycle, phase, address,
                   vector[12*trace_channel_issue +: 12], sets[trace_channel_issue]);
        end
        model.issue(cycle, phase, vector, sets);
        if (first_issue < 0) first_issue = cycle;
        last_issue = cycle;
        issued++;
      end
      if (was_running && !sequencer.running) model.finish();
      return model.step(cycle);
    endfunction

    // A stop that comes after a START but before its first vector ends the run with no
    // vector. The START still clears the sticky bits.
    function bit cancel_start(longint cycle);
      for (int a = 0; a < actions.size(); a++) begin
        if (actions[a].kind == ACTION_START && actions[a].cycle > cycle) begin
          actions.delete(a);
          for (int c = 0; c < CHANNELS; c++) model.channel[c].clear_sticky();
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit busy(longint cycle);
      return sequencer.running || model.draining(cycle) || actions.size() != 0;
    endfunction
  endclass

  function automatic string describe(ser_t value, int channel);
    return $sformatf("drive %04h enable %04h strobe %04h verniers drive %0d/%0d enable %0d/%0d strobe %0d/%0d",
                     value.drive[16*channel +: 16], value.enable[16*channel +: 16],
                     value.strobe[16*channel +: 16],
                     value.drive_rise[4*channel +: 4], value.drive_fall[4*channel +: 4],
                     value.enable_rise[4*channel +: 4], value.enable_fall[4*channel +: 4],
                     value.strobe_rise[4*channel +: 4], value.strobe_fall[4*channel +: 4]);
  endfunction

endpackage
