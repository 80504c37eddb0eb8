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

  // Reference state carried from one check to the next
  logic [31:0] ref_phase  [CHANNELS];
  logic [31:0] ref_freq   [CHANNELS];
  bit          ref_busy   [CHANNELS];
  record_t     ref_record [CHANNELS];
  longint      ref_start  [CHANNELS];
  int          ref_sample [CHANNELS];
  int          ref_next   = 0;
  longint      ref_cycle  = 0;

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic [15:0] observed [CHANNELS][RING];
  logic [15:0] expected [CHANNELS][RING];

  beat_t       env_model [PARTS][ENV_WORDS];
  bit          env_known [PARTS][ENV_WORDS];

  event_t      events[$];
  event_t      late_events[$];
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

  // one caller of each check, so each is built once
  bit     check_request = 1'b0;
  bit     short_request = 1'b0;
  longint check_from;

  initial forever begin
    wait (check_request || short_request);
    if (check_request) begin
      check(check_from);
      check_request = 1'b0;
    end
    if (short_request) begin
      check_short();
      short_request = 1'b0;
    end
  end

  always @(negedge core_rst_n) begin
    if (window_first >= 0 && cycle - 17 > checked_until) begin
      check_from    = cycle - 17;
      check_request = 1'b1;
      wait (!check_request);
    end
    window_first  = -1;
    events.delete();
    late_events.delete();
    fall_cycle    = cycle;
    reset_seen    = 1'b1;
    zero_reported = 1'b0;
  end

  // A reset shorter than the pipeline, such as the first edge of a
  // four-state run, has not acted.
  always @(posedge core_rst_n) begin
    release_cycle = cycle;
    window_first  = cycle;
    if (cycle - fall_cycle < START_LATENCY) begin
      reset_seen   = 1'b0;
      window_first = -1;
    end
    checked_until = cycle - 1;
    ref_cycle     = cycle;
    ref_next      = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      ref_phase[c] = '0;
      ref_freq[c]  = '0;
      ref_busy[c]  = 1'b0;
      ref_start[c] = -1;
    end
  end

  // Outputs are read mid-cycle and judged only once a reset has acted, from
  // the 16th cycle after its assertion.
  always @(negedge core_clk) begin : capture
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
    late_events.delete();
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================

  // Late starts wait in a list of their own until the pins show them.
  function automatic void add_event(event_t item);
    int position = events.size();
    item.placed  = item.late ? -1 : item.cycle;
    item.latency = -1;
    item.done    = 1'b0;
    if (item.late) begin
      late_events.push_back(item);
      return;
    end
    if (item.cycle < ref_cycle)
      fail($sformatf("event for cycle %0d added after the reference passed it", item.cycle));
    while (position > ref_next && events[position - 1].cycle > item.cycle) position--;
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

  // Sample m of a gate started in the cycle of the state given, with
  // nothing else acting on the channel.
  function automatic logic [15:0] lone_sample(event_t item, logic [31:0] phase,
                                              logic [31:0] frequency, int m);
    logic [31:0] offset;
    logic [31:0] p;
    logic [31:0] f;
    offset = item.record.phase_apply ? {item.phase, 4'b0} : 32'h0;
    p = (item.record.phase_reset ? 32'h0 : phase) + frequency + offset;
    f = item.record.detune_load ? {item.detune_value, 4'b0} : frequency;
    for (int j = 0; j < m; j++) p = p + f;
    if (m >= record_cycles(item.record)) return 16'h0;
    return product(amplitude(p), envelope(item.channel / CPP, item.record, m));
  endfunction

  // A late start is placed in the first cycle from which the pins show its
  // first samples, which must not all be zero.
  function automatic bit late_start_fits(event_t item, longint k);
    bit nonzero = 1'b0;
    if (k + START_LATENCY + MATCH_SPAN >= cycle) return 1'b0;
    for (int m = 0; m < MATCH_SPAN; m++) begin
      logic [15:0] value;
      value = lone_sample(item, ref_phase[item.channel], ref_freq[item.channel], m);
      if (observed[item.channel][int'(k + START_LATENCY + m) & RING_MASK] !== value)
        return 1'b0;
      if (value != 16'h0) nonzero = 1'b1;
    end
    return nonzero;
  endfunction

  // Advances the reference from where the last check stopped to cycle last
  // and compares every channel with the DAC pins START_LATENCY cycles later.
  function automatic void check(longint last);
    int     reported [CHANNELS];
    longint report_from = ref_cycle;

    // A late start needs MATCH_SPAN captured samples past the cycle in which
    // it is tried, so the reference stops that far behind the pins.
    if (last > cycle - START_LATENCY - MATCH_SPAN - 1)
      last = cycle - START_LATENCY - MATCH_SPAN - 1;
    mismatches = 0;
    if (window_first < 0 || last < ref_cycle) return;
    if (last - ref_cycle > RING - 64)
      fail($sformatf("%0d cycles to compare, more than the capture holds", last - ref_cycle));
    foreach (reported[c]) reported[c] = 0;

    for (longint k = ref_cycle; k <= last; k++) begin
      logic [31:0] offset [CHANNELS];
      logic [31:0] added  [CHANNELS];
      int          start  [CHANNELS];
      bit          late   [CHANNELS];

      for (int c = 0; c < CHANNELS; c++) begin
        offset[c] = '0; added[c] = '0; start[c] = -1; late[c] = 1'b0;
      end

      foreach (late_events[i]) begin
        if (late_events[i].placed < 0 && late_events[i].cycle <= k &&
            late_start_fits(late_events[i], k))
          late_events[i].placed = k;
        if (late_events[i].placed == k) begin
          start[late_events[i].channel] = i;
          late[late_events[i].channel]  = 1'b1;
        end
      end

      while (ref_next < events.size() && events[ref_next].cycle <= k) begin
        if (events[ref_next].broadcast) begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (events[ref_next].mask[c] && events[ref_next].detune)
              added[c] += events[ref_next].value;
            else if (events[ref_next].mask[c])
              offset[c] += events[ref_next].value;
          end
        end else begin
          start[events[ref_next].channel] = ref_next;
          late[events[ref_next].channel]  = 1'b0;
        end
        ref_next++;
      end

      for (int c = 0; c < CHANNELS; c++) begin
        logic [31:0] p;
        logic [31:0] f;
        logic [15:0] value;
        p     = ref_phase[c];
        f     = ref_freq[c];
        value = 16'h0;
        if (start[c] >= 0) begin
          event_t item;
          item = late[c] ? late_events[start[c]] : events[start[c]];
          if (item.record.phase_apply) offset[c] += {item.phase, 4'b0};
          if (item.record.phase_reset) p = '0;
          if (item.record.detune_load) f = {item.detune_value, 4'b0};
          ref_busy[c]   = 1'b1;
          ref_record[c] = item.record;
          ref_start[c]  = k;
          ref_sample[c] = 0;
        end
        ref_phase[c] = p + ref_freq[c] + offset[c];
        ref_freq[c]  = f + added[c];

        if (ref_busy[c]) begin
          value = product(amplitude(ref_phase[c]),
                          envelope(c / CPP, ref_record[c], ref_sample[c]));
          ref_sample[c]++;
          if (ref_sample[c] >= record_cycles(ref_record[c])) ref_busy[c] = 1'b0;
        end
        expected[c][int'(k) & RING_MASK] = value;

        if (k + RING - 64 > last &&
            observed[c][int'(k + START_LATENCY) & RING_MASK] !== value) begin
          mismatches++;
          if (reported[c] < REPORT_LIMIT)
            fail($sformatf("channel %0d cycle %0d: expected %h, DAC shows %h (gate of cycle %0d)",
                           c, k + START_LATENCY, value,
                           observed[c][int'(k + START_LATENCY) & RING_MASK],
                           ref_busy[c] || value != 0 ? ref_start[c] : -1));
          reported[c]++;
        end
      end
    end
    ref_cycle     = last + 1;
    checked_until = last;

    foreach (late_events[i]) begin
      if (late_events[i].placed < 0 && !late_events[i].done &&
          late_events[i].cycle + LATE_WINDOW < last) begin
        late_events[i].done = 1'b1;
        fail($sformatf("late record for channel %0d never started (expected from cycle %0d)",
                       late_events[i].channel, late_events[i].cycle));
      end
    end

    measure_latency(last);

    // Where every start was seen at one other latency, the samples that
    // differ at that latency tell a delay apart from wrong values.
    if (mismatches > 0 && latency_seen > 0 && latency_min == latency_max &&
        latency_min != START_LATENCY) begin
      int shifted = 0;
      for (longint k = report_from; k <= last; k++)
        for (int c = 0; c < CHANNELS; c++)
          if (observed[c][int'(k + latency_min) & RING_MASK] !==
              expected[c][int'(k) & RING_MASK]) begin
            if (shifted < 12)
              $display("%0t NOTE [%s]   channel %0d reference cycle %0d: expected %h, DAC shows %h",
                       $time, test_name, c, k, expected[c][int'(k) & RING_MASK],
                       observed[c][int'(k + latency_min) & RING_MASK]);
            shifted++;
          end
      $display("%0t NOTE [%s] every start measured at %0d cycles; at that latency %0d samples differ",
               $time, test_name, latency_min, shifted);
    end
  endfunction

  // ==========================================================================
  // Gates cut short
  // ==========================================================================

  // A gate that misses a continuation word ends there. Each gate here has
  // nothing else acting on its channel and starts with a cleared phase from
  // the frequency given, so its pins must follow the lone gate up to some
  // sample and read zero from that sample to past the gate's end.
  event_t short_gates[$];
  int     short_cut;
  int     short_ends[$];

  function automatic void add_short_gate(longint start_cycle, record_t record,
                                         logic [27:0] phase, logic [27:0] detune,
                                         logic [31:0] frequency);
    event_t item;
    item.broadcast    = 1'b0;
    item.cycle        = start_cycle;
    item.late         = 1'b0;
    item.channel      = int'(record.channel);
    item.value        = frequency;
    item.record       = record;
    item.phase        = phase;
    item.detune_value = detune;
    short_gates.push_back(item);
  endfunction

  function automatic void check_short();
    short_cut = 0;
    short_ends.delete();
    foreach (short_gates[i]) begin
      int     span  = record_cycles(short_gates[i].record);
      int     cut   = -1;
      int     wrong = 0;
      longint first = short_gates[i].cycle + START_LATENCY;
      for (int m = 0; m < span + MATCH_SPAN; m++) begin
        logic [15:0] seen  = observed[short_gates[i].channel][int'(first + m) & RING_MASK];
        logic [15:0] value = lone_sample(short_gates[i], 32'h0, short_gates[i].value, m);
        if (cut < 0 && seen !== value) cut = m;
        if (cut >= 0 && seen !== 16'h0) begin
          if (wrong < REPORT_LIMIT)
            fail($sformatf("channel %0d cycle %0d: gate cut at sample %0d, expected 0, DAC shows %h (lone gate %h)",
                           short_gates[i].channel, first + m, cut, seen, value));
          wrong++;
        end
      end
      short_ends.push_back(cut);
      if (cut >= 0 && cut < span) begin
        $display("%0t NOTE [%s] channel %0d gate of cycle %0d ended at sample %0d of %0d",
                 $time, test_name, short_gates[i].channel, short_gates[i].cycle, cut, span);
        short_cut++;
      end
    end
    short_gates.delete();
  endfunction

  // ==========================================================================
  // Start latency at the pins
  // ==========================================================================

  function automatic int span_of(event_t item, int index);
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

  // The latency of a start is the one shift at which the pins repeat the
  // reference from the cycle before the start over its first samples.
  function automatic int latency_of(event_t item, int span, output int hits);
    int found = -1;
    hits = 0;
    for (int latency = LATENCY_LOW; latency <= LATENCY_HIGH; latency++) begin
      bit same = 1'b1;
      for (int j = -1; j < span && same; j++)
        same = observed[item.channel][int'(item.placed + latency + j) & RING_MASK] ===
               expected[item.channel][int'(item.placed + j) & RING_MASK];
      if (same) begin
        hits++;
        found = latency;
      end
    end
    return (hits == 1) ? found : -1;
  endfunction

  function automatic void measure_latency(longint last);
    latency_min = 1 << 30; latency_max = -1; latency_seen = 0; latency_unclear = 0;
    for (int i = 0; i < events.size() + late_events.size(); i++) begin
      bit     is_late = i >= events.size();
      event_t item;
      int     span;
      int     hits;
      item = is_late ? late_events[i - events.size()] : events[i];
      if (item.broadcast || item.done || item.placed < 0) continue;
      if (item.placed <= window_first ||
          item.placed + LATENCY_HIGH + MATCH_SPAN > last + START_LATENCY) continue;
      span = is_late ? MATCH_SPAN : span_of(item, i);
      if (span < 1) continue;
      item.done    = 1'b1;
      item.latency = latency_of(item, span, hits);
      if (item.latency >= 0) begin
        latency_seen++;
        if (item.latency < latency_min) latency_min = item.latency;
        if (item.latency > latency_max) latency_max = item.latency;
      end else begin
        if (latency_unclear < 8)
          $display("%0t NOTE [%s] start of channel %0d in cycle %0d not seen at the pins (%0d matching latencies)",
                   $time, test_name, item.channel, item.placed, hits);
        latency_unclear++;
      end
      if (is_late) late_events[i - events.size()] = item;
      else         events[i] = item;
    end
  endfunction

endmodule
