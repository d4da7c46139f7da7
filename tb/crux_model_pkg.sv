// Cycle-level reference model of Crux-PMU for the top-level testbench
package crux_model_pkg;

  import crux_pkg::*;

  localparam int MAX_COUNTERS = 24;
  localparam int WINDOWS = 6;

  typedef struct packed {
    logic        issue_valid;
    logic [3:0]  issue_warp;
    logic [47:0] issue_pc;
    logic [2:0]  issue_class;
    logic [15:0] warp_active;
    logic [63:0] warp_stall;
    logic [31:0] warp_ctx;
    logic [15:0] event_bits;
    logic [3:0]  event_warp;
  } sched_bus_t;

  // One picked sample. cycle is the port cycle whose timestamp it carries.
  typedef struct packed {
    longint      cycle;
    longint      overflow_cycle;
    int          delay;
    logic [47:0] pc;
    logic [3:0]  stall;
    logic [3:0]  warp;
    logic [4:0]  counter;
    logic [2:0]  source;
    logic [1:0]  slot;
    logic        lost;
    logic [5:0]  event_code;
  } sample_t;

  typedef enum int {
    KIND_RESERVED,
    KIND_ID,
    KIND_CTRL,
    KIND_STATUS,
    KIND_TIME_LO,
    KIND_TIME_HI,
    KIND_LOST,
    KIND_COUNT_LO,
    KIND_COUNT_HI,
    KIND_INTERVAL_LO,
    KIND_INTERVAL_HI,
    KIND_SELECT
  } reg_kind_t;

  typedef struct packed {
    reg_kind_t kind;
    int        window;
    int        source;
    int        counter;
  } reg_decode_t;

  function automatic logic [127:0] record_bits(sample_t sample, logic [47:0] timestamp);
    logic [127:0] record;
    record = '0;
    record[REC_TS_LSB +: TS_WIDTH] = timestamp;
    record[REC_PC_LSB +: PC_WIDTH] = sample.pc;
    record[REC_STALL_LSB +: 4] = sample.stall;
    record[REC_WARP_LSB +: 4] = sample.warp;
    record[REC_COUNTER_LSB +: 5] = sample.counter;
    record[REC_SOURCE_LSB +: 3] = sample.source;
    record[REC_SLOT_LSB +: 2] = sample.slot;
    record[REC_LOST_BIT] = sample.lost;
    record[REC_EVENT_LSB +: 6] = sample.event_code;
    return record;
  endfunction

  // Timestamps are ordered by the sign of their 48-bit difference
  function automatic bit ts_before(logic [47:0] a, logic [47:0] b);
    logic [47:0] difference;
    difference = a - b;
    return difference[47];
  endfunction

  function automatic string record_text(logic [127:0] record);
    return $sformatf("ts=%012h pc=%012h stall=%0d warp=%0d counter=%0d source=%0d slot=%0d lost=%0d event=%02h low=%02h",
                     record[127:80], record[79:32], record[31:28], record[27:24], record[23:19],
                     record[18:16], record[15:14], record[13], record[12:7], record[6:0]);
  endfunction

  // Queue of expected samples. Every access goes through a method, because
  // the Verilator release in use loses pushes to an indexed element of an
  // array of queues.
  class crux_sample_fifo;
    sample_t items [$];

    function void push(sample_t sample);
      items.push_back(sample);
    endfunction

    function sample_t head();
      return items[0];
    endfunction

    function sample_t pop();
      sample_t sample;
      sample = items[0];
      items.delete(0);
      return sample;
    endfunction

    function int size();
      return items.size();
    endfunction

    function bit holds(longint cycle);
      foreach (items[i]) if (items[i].cycle == cycle) return 1'b1;
      return 1'b0;
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Port cycles of a source's recent samples and of their arrival at the
  // trace port, to bound how many of them a buffer could have held
  class crux_arrival_log;
    longint sample_cycle [$];
    longint arrival_cycle [$];

    function void push(longint sample_at, longint arrival_at);
      sample_cycle.push_back(sample_at);
      arrival_cycle.push_back(arrival_at);
      if (sample_cycle.size() > 600) begin
        sample_cycle.delete(0);
        arrival_cycle.delete(0);
      end
    endfunction

    // Earlier samples still on their way to the trace port at a given cycle
    function int in_flight(longint sample_at, longint at);
      int total = 0;
      foreach (sample_cycle[i])
        if (sample_cycle[i] < sample_at && arrival_cycle[i] > at) total++;
      return total;
    endfunction

    function void clear();
      sample_cycle.delete();
      arrival_cycle.delete();
    endfunction
  endclass

  // The model steps once per port cycle. A step runs the pick of 2 cycles
  // later, which reads this port cycle's stall reasons, slots and PC shadow,
  // then applies the previous cycle's overflows and counts this cycle.
  class crux_model;

    int revision;
    int counters;
    bit slot_filter;

    bit enabled;
    bit invalidate_all;

    // While frozen the model keeps its PC shadow and takes register writes,
    // but counts and picks nothing, for scenarios that the bench checks from
    // the records alone.
    bit frozen;

    // counter state, indexed [source][counter]
    logic [47:0] count [SOURCES][MAX_COUNTERS];
    logic [47:0] interval [SOURCES][MAX_COUNTERS];
    logic [5:0]  event_code [SOURCES][MAX_COUNTERS];
    logic [3:0]  slot_mask [SOURCES][MAX_COUNTERS];
    bit          pending [SOURCES][MAX_COUNTERS];
    longint      pending_cycle [SOURCES][MAX_COUNTERS];
    bit          lost_flag [SOURCES][MAX_COUNTERS];
    logic [3:0]  blamed [SOURCES][MAX_COUNTERS];
    int          last_pick [SOURCES];
    logic [31:0] lost_count [SOURCES];

    // overflows of the previous port cycle, applied after this cycle's pick
    bit          overflow [SOURCES][MAX_COUNTERS];
    logic [3:0]  overflow_warp [SOURCES][MAX_COUNTERS];
    longint      overflow_cycle;

    // PC shadow
    bit          pc_valid [4][WARPS];
    logic [47:0] pc_value [4][WARPS];
    logic [15:0] active_last [4];
    logic [31:0] ctx_last [4];

    // register file
    logic [31:0] staging [WINDOWS];
    logic [15:0] high_half [WINDOWS];

    crux_sample_fifo expected [SOURCES];

    longint slot_discards [SOURCES];
    longint ambiguous_blames;

    function new(int revision_value, int counters_value);
      revision = revision_value;
      counters = counters_value;
      slot_filter = (revision_value >= 2);
      frozen = 1'b0;
      for (int s = 0; s < SOURCES; s++) expected[s] = new();
      for (int s = 0; s < 4; s++) begin
        active_last[s] = '0;
        ctx_last[s] = '0;
      end
      reset();
    endfunction

    function int counters_of(int source);
      return (source < 4) ? counters : SHARED_COUNTERS;
    endfunction

    // Core reset. The expected queues are left to the bench, which still
    // accepts records already on their way out.
    function void reset();
      enabled = 1'b0;
      invalidate_all = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        for (int n = 0; n < MAX_COUNTERS; n++) begin
          count[s][n] = '0;
          interval[s][n] = '0;
          event_code[s][n] = '0;
          slot_mask[s][n] = '0;
          pending[s][n] = 1'b0;
          pending_cycle[s][n] = 0;
          lost_flag[s][n] = 1'b0;
          blamed[s][n] = 4'd15;
          overflow[s][n] = 1'b0;
          overflow_warp[s][n] = '0;
        end
        last_pick[s] = counters_of(s) - 1;
        lost_count[s] = '0;
        slot_discards[s] = 0;
      end
      for (int s = 0; s < 4; s++)
        for (int w = 0; w < WARPS; w++) begin
          pc_valid[s][w] = 1'b0;
          pc_value[s][w] = '0;
        end
      for (int window = 0; window < WINDOWS; window++) begin
        staging[window] = '0;
        high_half[window] = '0;
      end
      ambiguous_blames = 0;
    endfunction

    function void clear_expected();
      for (int s = 0; s < SOURCES; s++) expected[s].clear();
    endfunction

    function int outstanding();
      int total = 0;
      for (int s = 0; s < SOURCES; s++) total += expected[s].size();
      return total;
    endfunction

    function int pending_count(int source);
      int total = 0;
      for (int n = 0; n < counters_of(source); n++) total += (pending[source][n] || overflow[source][n]) ? 1 : 0;
      return total;
    endfunction

    function bit any_pending();
      for (int s = 0; s < SOURCES; s++)
        for (int n = 0; n < counters_of(s); n++)
          if (pending[s][n] || overflow[s][n]) return 1'b1;
      return 1'b0;
    endfunction

    // Register map

    function reg_decode_t decode(logic [15:0] address);
      reg_decode_t result;
      logic [11:0] offset;
      int relative;
      result.kind = KIND_RESERVED;
      result.window = int'(address[15:12]);
      result.source = -1;
      result.counter = -1;
      offset = {address[11:2], 2'b00};
      if (address[15:12] == 4'd0) begin
        case (offset)
          12'h000: result.kind = KIND_ID;
          12'h004: result.kind = KIND_CTRL;
          12'h008: result.kind = KIND_STATUS;
          12'h010: result.kind = KIND_TIME_LO;
          12'h014: result.kind = KIND_TIME_HI;
          default: result.kind = KIND_RESERVED;
        endcase
      end else if (address[15:12] <= 4'd5) begin
        result.source = int'(address[15:12]) - 1;
        if (offset == 12'h000) begin
          result.kind = KIND_LOST;
        end else if (offset >= 12'h100) begin
          relative = int'(offset) - 'h100;
          if (relative / 'h20 < counters_of(result.source)) begin
            result.counter = relative / 'h20;
            case (relative % 'h20)
              'h00: result.kind = KIND_COUNT_LO;
              'h04: result.kind = KIND_COUNT_HI;
              'h08: result.kind = KIND_INTERVAL_LO;
              'h0C: result.kind = KIND_INTERVAL_HI;
              'h10: result.kind = KIND_SELECT;
              default: result.kind = KIND_RESERVED;
            endcase
          end
        end
      end
      if (result.kind == KIND_RESERVED) begin
        result.source = -1;
        result.counter = -1;
      end
      return result;
    endfunction

    function logic [31:0] id_value();
      return {ID_VERSION, 8'(counters), 8'(revision)};
    endfunction

    function logic [31:0] select_value(int source, int counter);
      logic [31:0] value;
      value = '0;
      value[5:0] = event_code[source][counter];
      value[19:16] = slot_mask[source][counter];
      return value;
    endfunction

    // Expected read data of a register that the core does not change on its
    // own. STATUS, TIME and LOST under buffer loss are checked by the bench.
    function logic [31:0] read(logic [15:0] address);
      reg_decode_t target;
      target = decode(address);
      case (target.kind)
        KIND_ID: return id_value();
        KIND_CTRL: return {31'd0, enabled};
        KIND_LOST: return lost_count[target.source];
        KIND_COUNT_LO: begin
          high_half[target.window] = count[target.source][target.counter][47:32];
          return count[target.source][target.counter][31:0];
        end
        KIND_COUNT_HI: return {16'd0, high_half[target.window]};
        KIND_INTERVAL_LO: return interval[target.source][target.counter][31:0];
        KIND_INTERVAL_HI: return {16'd0, interval[target.source][target.counter][47:32]};
        KIND_SELECT: return select_value(target.source, target.counter);
        default: return '0;
      endcase
    endfunction

    // Applies a completed write and returns the response it must get
    function logic [1:0] write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      reg_decode_t target;
      if (strobe != 4'hF) return 2'b10;
      target = decode(address);
      case (target.kind)
        KIND_CTRL: begin
          if (data[0] && !enabled) invalidate_all = 1'b1;
          enabled = data[0];
        end
        KIND_TIME_LO: staging[0] = data;
        KIND_LOST: lost_count[target.source] = '0;
        KIND_COUNT_LO, KIND_INTERVAL_LO: staging[target.window] = data;
        KIND_COUNT_HI: count[target.source][target.counter] = {data[15:0], staging[target.window]};
        KIND_INTERVAL_HI: interval[target.source][target.counter] = {data[15:0], staging[target.window]};
        KIND_SELECT: begin
          event_code[target.source][target.counter] = data[5:0];
          slot_mask[target.source][target.counter] = (slot_filter && target.source < 4) ? data[19:16] : 4'd0;
        end
        default: ;
      endcase
      return 2'b00;
    endfunction

    // Event matching

    function logic [15:0] match(int source, int counter, sched_bus_t bus);
      logic [5:0] code;
      logic [15:0] warps;
      code = event_code[source][counter];
      warps = '0;
      if (code == EVENT_ISSUE) begin
        if (bus.issue_valid) warps[bus.issue_warp] = 1'b1;
      end else if (code == EVENT_ACTIVE) begin
        warps = bus.warp_active;
      end else if (code[5:3] == 3'b001) begin
        if (bus.issue_valid && bus.issue_class == code[2:0]) warps[bus.issue_warp] = 1'b1;
      end else if (code[5:4] == 2'b01 && code[3:0] != 4'd0) begin
        for (int w = 0; w < WARPS; w++) warps[w] = (bus.warp_stall[4*w +: 4] == code[3:0]);
      end else if (code[5:4] == 2'b10) begin
        if (bus.event_bits[code[3:0]]) warps[bus.event_warp] = 1'b1;
      end
      if (slot_filter)
        for (int w = 0; w < WARPS; w++)
          if (!slot_mask[source][counter][bus.warp_ctx[2*w +: 2]]) warps[w] = 1'b0;
      return warps;
    endfunction

    function logic [3:0] blame(logic [15:0] warps, logic [3:0] last);
      logic [3:0] candidate;
      for (int i = 1; i <= WARPS; i++) begin
        candidate = last + 4'(i);
        if (warps[candidate]) return candidate;
      end
      return last;
    endfunction

    function void lose(int source, int counter);
      if (lost_count[source] != 32'hFFFF_FFFF) lost_count[source] = lost_count[source] + 1;
      lost_flag[source][counter] = 1'b1;
    endfunction

    // One port cycle

    function void update_shadow(sched_bus_t bus [4]);
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < WARPS; w++) begin
          if (invalidate_all) pc_valid[s][w] = 1'b0;
          if (active_last[s][w] && !bus[s].warp_active[w]) pc_valid[s][w] = 1'b0;
          if (slot_filter && ctx_last[s][2*w +: 2] != bus[s].warp_ctx[2*w +: 2]) pc_valid[s][w] = 1'b0;
        end
        if (bus[s].issue_valid) begin
          pc_valid[s][bus[s].issue_warp] = 1'b1;
          pc_value[s][bus[s].issue_warp] = bus[s].issue_pc;
        end
        active_last[s] = bus[s].warp_active;
        ctx_last[s] = bus[s].warp_ctx;
      end
      invalidate_all = 1'b0;
    endfunction

    // The pick of this step runs 2 cycles after the port cycle being
    // stepped, so it reads that port cycle's stall reasons and slots.
    function void pick(int source, longint cycle, sched_bus_t bus [4]);
      int total;
      int counter;
      sample_t sample;
      logic [3:0] warp;
      total = counters_of(source);
      counter = -1;
      for (int i = 1; i <= total; i++) begin
        int candidate = (last_pick[source] + i) % total;
        if (pending[source][candidate]) begin
          counter = candidate;
          break;
        end
      end
      if (counter < 0) return;

      pending[source][counter] = 1'b0;
      last_pick[source] = counter;
      sample = '0;
      sample.cycle = cycle - 2;
      sample.overflow_cycle = pending_cycle[source][counter];
      sample.delay = int'(cycle + 2 - (pending_cycle[source][counter] + 4));
      sample.counter = 5'(counter);
      sample.source = 3'(source);
      sample.event_code = event_code[source][counter];
      if (source < 4) begin
        warp = blamed[source][counter];
        sample.warp = warp;
        sample.stall = bus[source].warp_stall[4*warp +: 4];
        sample.pc = pc_valid[source][warp] ? pc_value[source][warp] : 48'd0;
        if (slot_filter) begin
          sample.slot = bus[source].warp_ctx[2*warp +: 2];
          if (!slot_mask[source][counter][sample.slot]) begin
            lose(source, counter);
            slot_discards[source]++;
            return;
          end
        end
      end
      sample.lost = lost_flag[source][counter];
      lost_flag[source][counter] = 1'b0;
      expected[source].push(sample);
    endfunction

    // Every overflow blames a warp, lost or not, so a lost overflow also
    // moves the warp that the pending sample reads. Where that changes the
    // warp it is counted in ambiguous_blames.
    function void apply_overflows();
      for (int s = 0; s < SOURCES; s++)
        for (int n = 0; n < counters_of(s); n++) begin
          if (!overflow[s][n]) continue;
          if (pending[s][n]) begin
            lose(s, n);
            if (overflow_warp[s][n] != blamed[s][n]) ambiguous_blames++;
          end else begin
            pending[s][n] = 1'b1;
            pending_cycle[s][n] = overflow_cycle;
          end
          blamed[s][n] = overflow_warp[s][n];
          overflow[s][n] = 1'b0;
        end
    endfunction

    function void count_events(longint cycle, sched_bus_t bus [4], logic [31:0] shared);
      logic [15:0] warps;
      logic [48:0] sum;
      int increment;
      for (int s = 0; s < SOURCES; s++)
        for (int n = 0; n < counters_of(s); n++) begin
          overflow[s][n] = 1'b0;
          if (!enabled || event_code[s][n] == EVENT_OFF) continue;
          if (s < 4) begin
            warps = match(s, n, bus[s]);
            increment = $countones(warps);
          end else begin
            warps = '0;
            increment = (event_code[s][n][5] && shared[event_code[s][n][4:0]]) ? 1 : 0;
          end
          sum = {1'b0, count[s][n]} + 49'(increment);
          if (sum[48]) begin
            count[s][n] = interval[s][n];
            overflow[s][n] = 1'b1;
            overflow_warp[s][n] = (s < 4) ? blame(warps, blamed[s][n]) : 4'd0;
          end else begin
            count[s][n] = sum[47:0];
          end
        end
      overflow_cycle = cycle;
    endfunction

    function void step(longint cycle, sched_bus_t bus [4], logic [31:0] shared);
      update_shadow(bus);
      if (frozen) return;
      for (int s = 0; s < SOURCES; s++) pick(s, cycle, bus);
      apply_overflows();
      count_events(cycle, bus, shared);
    endfunction

  endclass

endpackage
