// ============================================================================
// dac_monitor.sv -- DAC capture and reference channel comparison
// ============================================================================

module dac_monitor
  import bseq_tb_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic [DAC_BITS-1:0] dac_sample0,
  input  logic [DAC_BITS-1:0] dac_sample1,
  input  logic [DAC_BITS-1:0] dac_sample2,
  input  logic [DAC_BITS-1:0] dac_sample3,
  input  longint              cycle
);

  localparam int RING         = 65536;
  localparam int RING_MASK    = RING - 1;
  localparam int MATCH_SPAN   = 8;
  localparam int LATE_WINDOW  = 3000;
  localparam int LATENCY_LOW  = 1;
  localparam int LATENCY_HIGH = 40;
  localparam int REPORT_LIMIT = 6;

  typedef struct {
    bit                  broadcast;
    longint              cycle;
    bit                  late;
    int                  channel;
    logic [CHANNELS-1:0] mask;
    bit                  detune;
    logic [31:0]         value;
    record_t             record;
    logic [27:0]         phase;
    logic [27:0]         detune_value;
    int                  group;
    longint              placed;
    int                  latency;
    bit                  done;
  } event_t;

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic [15:0] observed [CHANNELS][RING];
  logic [15:0] expected [CHANNELS][RING];

  beat_t       env_model [PARTS][ENV_WORDS];
  bit          env_known [PARTS][ENV_WORDS];

  event_t      events[$];
  longint      window_first  = -1;
  longint      fall_cycle    = -1;
  longint      release_cycle = -1;
  bit          reset_seen    = 1'b0;
  bit          zero_reported = 1'b0;
  longint      checked_until = -1;

  // results of the last check
  int          latency_min;
  int          latency_max;
  int          latency_seen;
  int          latency_unclear;
  int          mismatches;

  initial begin
    build_sine_table();
    foreach (env_known[p, a]) env_known[p][a] = 1'b0;
  end

  function automatic logic [15:0] dac_of(int channel);
    case (channel / CPP)
      0:       return dac_sample0[16*(channel % CPP) +: 16];
      1:       return dac_sample1[16*(channel % CPP) +: 16];
      2:       return dac_sample2[16*(channel % CPP) +: 16];
      default: return dac_sample3[16*(channel % CPP) +: 16];
    endcase
  endfunction

  // one caller of check, so it is built once
  bit     check_request = 1'b0;
  longint check_from;

  initial forever begin
    wait (check_request);
    check(check_from);
    check_request = 1'b0;
  end

  always @(negedge core_rst_n) begin
    if (window_first >= 0 && cycle - 17 > checked_until) begin
      check_from    = cycle - 17;
      check_request = 1'b1;
      wait (!check_request);
    end
    window_first  = -1;
    events.delete();
    fall_cycle    = cycle;
    reset_seen    = 1'b1;
    zero_reported = 1'b0;
  end

  always @(posedge core_rst_n) begin
    release_cycle = cycle;
    window_first  = cycle;
    checked_until = cycle - 1;
  end

  // Outputs are judged only once a reset has acted, from the 16th cycle
  // after its assertion.
  always @(posedge core_clk) begin : capture
    bit          quiet;
    logic [15:0] sample;
    quiet = reset_seen && cycle >= fall_cycle + START_LATENCY &&
            (core_rst_n !== 1'b1 || cycle < release_cycle + START_LATENCY);
    for (int c = 0; c < CHANNELS; c++) begin
      sample = dac_of(c);
      observed[c][int'(cycle) & RING_MASK] = sample;
      if (reset_seen && cycle >= fall_cycle + START_LATENCY && !zero_reported) begin
        if ($isunknown(sample)) begin
          fail($sformatf("channel %0d DAC output unknown (%h) in cycle %0d",
                         c, sample, cycle));
          zero_reported = 1'b1;
        end else if (quiet && sample !== 16'h0) begin
          fail($sformatf("channel %0d DAC output %h during or right after reset, cycle %0d",
                         c, sample, cycle));
          zero_reported = 1'b1;
        end
      end
    end
  end

  // Drops the open window unchecked, for a state that the host drives at
  // random before a reset.
  function automatic void forget();
    window_first = -1;
    events.delete();
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================

  function automatic void add_event(event_t item);
    int position = events.size();
    while (position > 0 && events[position - 1].cycle > item.cycle) position--;
    item.placed  = item.late ? -1 : item.cycle;
    item.latency = -1;
    item.done    = 1'b0;
    events.insert(position, item);
  endfunction

  function automatic void add_start(longint start_cycle, record_t record,
                                    logic [27:0] phase, logic [27:0] detune,
                                    bit late = 1'b0, int group = -1);
    event_t item;
    item.broadcast    = 1'b0;
    item.cycle        = start_cycle;
    item.late         = late;
    item.channel      = int'(record.channel);
    item.mask         = '0;
    item.detune       = 1'b0;
    item.value        = '0;
    item.record       = record;
    item.phase        = phase;
    item.detune_value = detune;
    item.group        = group;
    add_event(item);
  endfunction

  function automatic void add_broadcast(longint apply_cycle,
                                        logic [CHANNELS-1:0] mask, bit detune,
                                        logic [31:0] value);
    event_t item;
    item.broadcast    = 1'b1;
    item.cycle        = apply_cycle;
    item.late         = 1'b0;
    item.channel      = -1;
    item.mask         = mask;
    item.detune       = detune;
    item.value        = value;
    item.record       = '0;
    item.phase        = '0;
    item.detune_value = '0;
    item.group        = -1;
    add_event(item);
  endfunction

  // ==========================================================================
  // Reference channel
  // ==========================================================================

  function automatic int envelope_point(int part, record_t record, int point);
    int words   = int'(record.length) + 1;
    int address = (int'(record.shape) + point / 8) % ENV_WORDS;
    if (point >= 8 * words) return 0;
    if (!env_known[part][address]) begin
      fail($sformatf("gate uses envelope word %0d of partition %0d, never written",
                     address, part));
      env_known[part][address] = 1'b1;
    end
    return point_of(env_model[part][address], point % 8);
  endfunction

  function automatic int envelope(int part, record_t record, int m);
    int step = int'(record.step);
    int k    = m >> step;
    int t    = m & ((1 << step) - 1);
    int here = envelope_point(part, record, k);
    int next = envelope_point(part, record, k + 1);
    return here + (((next - here) * t) >>> step);
  endfunction

  // Sample of a gate started in the cycle of the state given, m cycles on,
  // with nothing else acting on the channel.
  function automatic logic [15:0] lone_sample(event_t item, logic [31:0] phase,
                                              logic [31:0] frequency, int m);
    logic [31:0] offset = item.record.phase_apply ? {item.phase, 4'b0} : 32'h0;
    logic [31:0] p = (item.record.phase_reset ? 32'h0 : phase) + frequency + offset;
    logic [31:0] f = item.record.detune_load ? {item.detune_value, 4'b0} : frequency;
    for (int j = 0; j < m; j++) p = p + f;
    if (m >= record_cycles(item.record)) return 16'h0;
    return product(amplitude(p), envelope(int'(item.channel) / CPP, item.record, m));
  endfunction

  function automatic bit late_start_fits(event_t item, longint k, logic [31:0] phase,
                                         logic [31:0] frequency);
    bit nonzero = 1'b0;
    for (int m = 0; m < MATCH_SPAN; m++) begin
      logic [15:0] value = lone_sample(item, phase, frequency, m);
      if (observed[item.channel][int'(k + START_LATENCY + m) & RING_MASK] !== value)
        return 1'b0;
      if (value != 16'h0) nonzero = 1'b1;
    end
    return nonzero;
  endfunction

  // Runs the reference over cycles window_first..last and compares every
  // channel with the DAC pins START_LATENCY cycles later.
  function automatic void check(longint last);
    logic [31:0] phase     [CHANNELS];
    logic [31:0] frequency [CHANNELS];
    int          gate      [CHANNELS];
    int          sample    [CHANNELS];
    int          reported  [CHANNELS];
    int          next_event = 0;
    longint      first = window_first;
    longint      report_from = checked_until + 1;

    mismatches = 0;
    if (first < 0 || last < report_from) return;
    checked_until = last;
    if (last - report_from > RING - 64) begin
      fail($sformatf("%0d cycles to compare, more than the capture holds", last - report_from));
      return;
    end
    if (last + START_LATENCY >= cycle) begin
      fail("check window reaches past the captured cycles");
      return;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      phase[c] = '0; frequency[c] = '0; gate[c] = -1; sample[c] = 0; reported[c] = 0;
    end
    while (next_event < events.size() && events[next_event].cycle < first) begin
      if (!events[next_event].late)
        fail($sformatf("event at cycle %0d lies before the window at %0d",
                       events[next_event].cycle, first));
      next_event++;
    end

    for (longint k = first; k <= last; k++) begin
      logic [31:0] offset [CHANNELS];
      logic [31:0] added  [CHANNELS];
      int          start  [CHANNELS];

      for (int c = 0; c < CHANNELS; c++) begin
        offset[c] = '0; added[c] = '0; start[c] = -1;
      end

      // late starts placed where the pins show them
      foreach (events[i]) begin
        if (events[i].late && events[i].placed < 0 && events[i].cycle <= k &&
            late_start_fits(events[i], k, phase[events[i].channel],
                            frequency[events[i].channel]))
          events[i].placed = k;
        if (events[i].late && events[i].placed == k) start[events[i].channel] = i;
      end

      while (next_event < events.size() && events[next_event].cycle == k) begin
        if (events[next_event].broadcast) begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (events[next_event].mask[c] && events[next_event].detune)
              added[c] += events[next_event].value;
            else if (events[next_event].mask[c])
              offset[c] += events[next_event].value;
          end
        end else if (!events[next_event].late) begin
          start[events[next_event].channel] = next_event;
        end
        next_event++;
      end

      for (int c = 0; c < CHANNELS; c++) begin
        logic [31:0] p = phase[c];
        logic [31:0] f = frequency[c];
        logic [15:0] value = 16'h0;
        if (start[c] >= 0) begin
          event_t item = events[start[c]];
          if (item.record.phase_apply) offset[c] += {item.phase, 4'b0};
          if (item.record.phase_reset) p = '0;
          if (item.record.detune_load) f = {item.detune_value, 4'b0};
          gate[c]   = start[c];
          sample[c] = 0;
        end
        phase[c]     = p + frequency[c] + offset[c];
        frequency[c] = f + added[c];

        if (gate[c] >= 0) begin
          record_t record = events[gate[c]].record;
          value = product(amplitude(phase[c]), envelope(c / CPP, record, sample[c]));
          sample[c]++;
          if (sample[c] >= record_cycles(record)) gate[c] = -1;
        end
        expected[c][int'(k) & RING_MASK] = value;

        if (k >= report_from &&
            observed[c][int'(k + START_LATENCY) & RING_MASK] !== value) begin
          mismatches++;
          if (reported[c] < REPORT_LIMIT)
            fail($sformatf("channel %0d cycle %0d: expected %h, DAC shows %h (gate of cycle %0d)",
                           c, k + START_LATENCY, value,
                           observed[c][int'(k + START_LATENCY) & RING_MASK],
                           (gate[c] >= 0) ? events[gate[c]].placed : -1));
          reported[c]++;
        end
      end
    end

    foreach (events[i]) begin
      if (events[i].late && events[i].placed < 0 && !events[i].done &&
          events[i].cycle + LATE_WINDOW < last) begin
        events[i].done = 1'b1;
        fail($sformatf("late record for channel %0d never started (expected from cycle %0d)",
                       events[i].channel, events[i].cycle));
      end
    end

    measure_latency(first, last);

    // Where every start was seen at one other latency, the count of samples
    // that differ at that latency tells a delay apart from wrong values.
    if (mismatches > 0 && latency_seen > 0 && latency_min == latency_max &&
        latency_min != START_LATENCY) begin
      int shifted = 0;
      for (longint k = report_from; k <= last; k++)
        for (int c = 0; c < CHANNELS; c++)
          if (observed[c][int'(k + latency_min) & RING_MASK] !==
              expected[c][int'(k) & RING_MASK]) shifted++;
      $display("%0t NOTE [%s] every start measured at %0d cycles; at that latency %0d samples differ",
               $time, test_name, latency_min, shifted);
    end
  endfunction

  // ==========================================================================
  // Start latency at the pins
  // ==========================================================================

  function automatic int span_of(int index);
    event_t item = events[index];
    int span = record_cycles(item.record);
    for (int i = index + 1; i < events.size(); i++) begin
      if (!events[i].broadcast && events[i].channel == item.channel &&
          events[i].placed >= item.placed) begin
        if (events[i].placed - item.placed < span) span = int'(events[i].placed - item.placed);
        break;
      end
    end
    return (span < MATCH_SPAN) ? span : MATCH_SPAN;
  endfunction

  function automatic void measure_latency(longint first, longint last);
    latency_min = 1 << 30; latency_max = -1; latency_seen = 0; latency_unclear = 0;
    foreach (events[i]) begin
      int     hits = 0;
      int     found   = -1;
      longint s       = events[i].placed;
      int     span;
      if (events[i].broadcast || events[i].done || s < 0) continue;
      if (s <= first || s + LATENCY_HIGH + MATCH_SPAN > last + START_LATENCY) continue;
      span = span_of(i);
      if (span < 1) continue;
      for (int latency = LATENCY_LOW; latency <= LATENCY_HIGH; latency++) begin
        bit same = 1'b1;
        for (int j = -1; j < span && same; j++)
          same = observed[events[i].channel][int'(s + latency + j) & RING_MASK] ===
                 expected[events[i].channel][int'(s + j) & RING_MASK];
        if (same) begin
          hits++;
          found = latency;
        end
      end
      events[i].done = 1'b1;
      if (hits == 1) begin
        events[i].latency = found;
        latency_seen++;
        if (found < latency_min) latency_min = found;
        if (found > latency_max) latency_max = found;
      end else begin
        latency_unclear++;
      end
    end
  endfunction

endmodule
