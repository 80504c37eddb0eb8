// ============================================================================
// credit_checks.sv -- continuation credit and stale count assertions
// ============================================================================

// Channel state of each cycle, sampled at the rising edge that ends it. The
// fetch's checker samples its own at the same edge and judges both at the
// falling edge after it, so that neither side races the other.
package credit_state_pkg;

  import bseq_tb_pkg::PARTS;
  import bseq_tb_pkg::CPP;

  typedef struct {
    bit         bound    = 1'b0;
    bit         in_reset = 1'b1;
    bit   [1:0] queued;
    logic [3:0] queued_tag [2];
    bit         arriving;
    logic [3:0] arriving_tag;
    int         returning;
    bit         active;
    logic [3:0] gate_tag;
    int         step;
    int         point;
    int         tick;
  } channel_view_t;

  channel_view_t channel_view [PARTS][CPP];

endpackage

// ============================================================================
// Channel side
// ============================================================================

module channel_credit_checks
  import bseq_tb_pkg::*;
  import credit_state_pkg::channel_view;
(
  input logic       clk,
  input logic       rst,
  input logic [2:0] index,
  input logic [1:0] fifo_valid,
  input logic [3:0] fifo_tag0,
  input logic [3:0] fifo_tag1,
  input logic       next_hit,
  input logic [3:0] env_tag,
  input logic       live,
  input logic [1:0] live_word,
  input logic       accept,
  input logic [1:0] credit_owed,
  input logic       env_credit,
  input logic       gate_active,
  input logic [3:0] gate_tag,
  input logic [2:0] gate_step,
  input logic [8:0] point,
  input logic [6:0] tick
);

  localparam int REPORTS = 4;

  // The partition is the digit of u_partN in the instance path.
  int       part     = -1;
  int       reported = 0;
  bit [1:0] dead     = '0;

  initial begin : find_part
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_part" && path[i + 6] inside {["0":"3"]})
        part = path[i + 6] - "0";
    if (part < 0) fail($sformatf("credit checks: no partition in %s", path));
    else          channel_view[part][index].bound = 1'b1;
  end

  function automatic void report(string message);
    if (reported < REPORTS)
      fail($sformatf("partition %0d channel %0d %s", part, index, message));
    else
      failures++;
    reported++;
  endfunction

  always @(posedge clk) begin
    if (part >= 0) begin
      channel_view[part][index].in_reset      = (rst !== 1'b0);
      channel_view[part][index].queued        = {fifo_valid[1] === 1'b1, fifo_valid[0] === 1'b1};
      channel_view[part][index].queued_tag[0] = fifo_tag0;
      channel_view[part][index].queued_tag[1] = fifo_tag1;
      channel_view[part][index].arriving      = (next_hit === 1'b1);
      channel_view[part][index].arriving_tag  = env_tag;
      channel_view[part][index].returning     = int'(credit_owed) + int'(env_credit === 1'b1);
      channel_view[part][index].active        = (gate_active === 1'b1) && !$isunknown({gate_step, point, tick});
      channel_view[part][index].gate_tag      = gate_tag;
      channel_view[part][index].step          = int'(gate_step);
      channel_view[part][index].point         = int'(point);
      channel_view[part][index].tick          = int'(tick);
    end

    // live word lost for want of a slot
    if (rst === 1'b0 && next_hit === 1'b1 && live === 1'b1 && accept !== 1'b1)
      report($sformatf("dropped a word of live tag %0d, FIFO full", env_tag));

    // A queued word whose gate has ended or been cut, or that arrived in a
    // start cycle for the gate cut there, is purged in the next cycle.
    for (int i = 0; i < 2; i++) begin
      bit now_dead;
      now_dead = (rst === 1'b0) && (fifo_valid[i] === 1'b1) && (live_word[i] !== 1'b1);
      if (now_dead && dead[i])
        report($sformatf("kept a word of tag %0d in FIFO entry %0d with no live gate",
                         i ? fifo_tag1 : fifo_tag0, i));
      dead[i] = now_dead;
    end
  end

endmodule

// ============================================================================
// Fetch side
// ============================================================================

module fetch_credit_checks
  import bseq_tb_pkg::*;
  import credit_state_pkg::channel_view_t;
  import credit_state_pkg::channel_view;
(
  input logic                    clk,
  input logic                    reset,
  input logic                    scan_en,
  input logic [1:0]              part_index,
  input logic [CPP-1:0][1:0]     credits,
  input logic [CPP-1:0][3:0]     stale,
  input logic [CPP-1:0]          credit_q,
  input logic [CPP-1:0][3:0]     word_tag,
  input logic [CPP-1:0][5:0]     words_left,
  input logic [CPP-1:0]          started,
  input logic [CPP-1:0]          ahead,
  input logic [CPP-1:0]          sent,
  input logic [CPP-1:0][4:0]     slack,
  input logic [CPP-1:0]          tick,
  input logic [CPP-1:0][4:0]     near,
  input logic [CPP-1:0][2:0]     word_step,
  input logic [CPP-1:0]          full_need,
  input logic [CPP-1:0]          part_need,
  input logic [CPP-1:0][CPP-1:0] older,
  input logic [CPP-1:0][CPP-1:0] order,
  input logic [CPP-1:0][CPP-1:0] age,
  input logic [CPP-1:0]          late,
  input logic                    overloaded,
  input logic                    pressed,
  input logic                    first_go,
  input logic [2:0]              first_count,
  input logic                    first_valid,
  input logic [7:0]              first_start,
  input logic                    first_now,
  input logic                    first_urgent,
  input logic [7:0]              time_low,
  input logic [7:0]              time_q,
  input logic [3:1]              stage_word,
  input logic [3:1]              stage_first,
  input logic [3:1][2:0]         stage_channel,
  input logic [3:1][3:0]         stage_tag,
  input logic                    env_valid,
  input logic                    env_first,
  input logic [2:0]              env_channel,
  input logic [3:0]              env_tag
);

  localparam int SLOTS     = bseq_pkg::ENV_FIFO_DEPTH;
  localparam int SETTLE    = 8;
  localparam int STALE_MAX = 15;
  localparam int SLACK_MAX = 31;
  localparam int NEAR_MAX  = 31;
  localparam int PRESSING  = 4;
  localparam int REPORTS   = 4;

  // A word read adds eight ticks. A start counts 8 ticks for each word read
  // for the gate, less 4 at step 0 and less 3 above.
  localparam int WORD_TICKS = 8;

  // Need of a step-0 gate in 16ths of a word every 8 cycles, and the
  // bandwidth rule's 6 words in the same unit
  localparam int WORD_SHARE = 16;
  localparam int RULE_LOAD  = 6 * WORD_SHARE;

  // A timed first word is urgent from 7 cycles before its gate's start at
  // the fetch, and must be read 3 cycles before it to be queued at the
  // channel's start. A start-now first word is never urgent, because its
  // gate starts when it comes.
  localparam int URGENT_LEAD = 7;
  localparam int FIRST_NEED  = 3;

  // The fetch starts a gate three cycles before the channel. A word read in
  // cycle t reaches the channel's input in t+5 and is stored at the end of
  // that cycle, so it must be read by six cycles before its need.
  localparam int CHANNEL_LAG = 4;
  localparam int READ_LAG    = 6;

  localparam int BOUND  = 0;
  localparam int COUNT  = 1;
  localparam int RANGE  = 2;
  localparam int STEP   = 3;
  localparam int CREDIT = 4;
  localparam int SLACK  = 5;
  localparam int NEED   = 6;
  localparam int ORDER  = 7;
  localparam int AGE    = 8;
  localparam int PRESS  = 9;
  localparam int LATE   = 10;
  localparam int LOAD   = 11;
  localparam int VIEW   = 12;
  localparam int WAIT   = 13;
  localparam int URGENT = 14;
  localparam int FIRST  = 15;
  localparam int TICK   = 16;
  localparam int PAIR   = 17;
  localparam int RANK   = 18;
  localparam int PRESSED = 19;
  localparam int CHECKS = 20;

  typedef struct {
    int           start;
    bit           now;
  } first_word_t;

  typedef struct {
    int             credits;
    int             stale;
    bit             credit_in;
    bit             start;
    bit             fetched_ahead;
    bit             sent;
    bit             ready;
    bit             left;
    bit             late;
    int             slack;
    bit             tick;
    bit             tick_due;
    int             near;
    int             near_due;
    int             step;
    bit             step_known;
    bit             full;
    bit             part;
    logic [CPP-1:0] older;
    logic [CPP-1:0] order;
    logic [CPP-1:0] age;
    logic [3:0]     tag;
    int             sent_to;
    int             sent_kept;
  } fetch_view_t;

  // sample of the fetch, and that of the cycle before
  bit          known;
  bit          first_read;
  bit          first_waiting;
  bit          over_now;
  bit          over_last;
  bit          pressed_now;
  bit          scan_now;
  bit          scan_last;
  bit          urgent_now;
  bit          first_push;
  first_word_t first_new;
  int          time_now;
  int          time_last;
  int          load_now;
  int          load_last;
  int          load_before;
  fetch_view_t now  [CPP];
  fetch_view_t last [CPP];

  // first words requested and not yet read, oldest first
  first_word_t first_queue [$];

  // words read for a head fetched ahead, and the state of its need
  int          ahead_reads  [CPP];
  int          kept_reads   [CPP];
  int          since_start  [CPP];
  bit          capped       [CPP];
  bit          floored      [CPP];

  int          settled      = 0;
  bit          unbound_seen = 1'b0;
  int          reported     [CHECKS] = '{default: 0};

  function automatic void report(int check, string message);
    if (reported[check] < REPORTS)
      fail($sformatf("partition %0d %s", part_index, message));
    else
      failures++;
    reported[check]++;
  endfunction

  function automatic int saturate(int count);
    return (count > SLACK_MAX) ? SLACK_MAX : (count < 0) ? 0 : count;
  endfunction

  // ticks in cycles, as the order and pressed see them
  function automatic int near_of(int count, int step);
    return ((count << step) > NEAR_MAX) ? NEAR_MAX : (count << step);
  endfunction

  // Whether channel c goes before channel d in the order register, from
  // the cycle before: held while scan_en was high, the age order while the
  // fetch was overloaded, else a gate that is not late first, then near in
  // steps of two cycles, then the age on a tie.
  function automatic bit ranked_first(int c, int d);
    int near_c, near_d;
    near_c = last[c].near_due >> 1;
    near_d = last[d].near_due >> 1;
    if (scan_last)                     return last[c].order[d] === 1'b1;
    if (over_last)                     return last[c].age[d] === 1'b1;
    if (last[c].late != last[d].late)  return last[d].late;
    if (near_c != near_d)              return near_c < near_d;
    return last[c].age[d] === 1'b1;
  endfunction

  // Largest shortfall of the count in cycles against the need. At step 0
  // the count is exact. Above, a start sets it 2**(s+1) - 3 cycles short and
  // the first tick comes 1 to 2**s cycles later, so it reads from 2**s - 2
  // to 3*2**s - 4 cycles short. It never reads over the need.
  function automatic int shortfall_max(int step);
    return (step == 0) ? 0 : (3 << step) - 4;
  endfunction

  // cycles from the time of the cycle before to an 8-bit start
  function automatic int lead_of(int start);
    return int'(signed'(8'(start - time_last)));
  endfunction

  // Words on their way are those in the three read stages and at the
  // fetch's output register, and the one at the channel's input.
  always @(posedge clk) begin
    known = (reset === 1'b0)
         && !$isunknown({credits, stale, credit_q, words_left, started, ahead, sent, slack, full_need,
                         part_need, age, late, overloaded, pressed, first_go, first_count, first_valid,
                         time_low, time_q, scan_en});
    first_read    = (first_go === 1'b1);
    first_waiting = (first_count !== 3'd0);
    first_push    = (first_valid === 1'b1);
    first_new     = '{start: int'(first_start), now: (first_now === 1'b1)};
    urgent_now    = (first_urgent === 1'b1);
    time_now      = int'(time_low);
    over_now      = (overloaded === 1'b1);
    pressed_now   = (pressed === 1'b1);
    scan_now      = (scan_en === 1'b1);
    load_now      = 0;
    for (int c = 0; c < CPP; c++) begin
      now[c].credits       = int'(credits[c]);
      now[c].stale         = int'(stale[c]);
      now[c].credit_in     = (credit_q[c] === 1'b1);
      now[c].start         = (started[c] === 1'b1);
      now[c].fetched_ahead = (ahead[c] === 1'b1);
      now[c].sent          = (sent[c] === 1'b1);
      now[c].ready         = (words_left[c] != 6'd0) && (credits[c] != 2'd0)
                          && !last[c].start && !last[c].sent;
      now[c].left          = (words_left[c] != 6'd0);
      now[c].late          = (late[c] === 1'b1);
      now[c].slack         = int'(slack[c]);
      now[c].tick          = (tick[c] === 1'b1);
      now[c].near          = $isunknown(near[c]) ? -1 : int'(near[c]);
      now[c].step_known    = !$isunknown(word_step[c]);
      now[c].step          = now[c].step_known ? int'(word_step[c]) : 0;
      now[c].tick_due      = (int'(time_q) % (1 << now[c].step)) == 0;
      now[c].near_due      = near_of(now[c].slack, now[c].step);
      now[c].full          = (full_need[c] === 1'b1);
      now[c].part          = (part_need[c] === 1'b1);
      now[c].older         = older[c];
      now[c].order         = order[c];
      now[c].age           = age[c];
      now[c].tag           = word_tag[c];
      now[c].sent_to       = 0;
      now[c].sent_kept     = 0;
      if (now[c].left && !now[c].fetched_ahead)
        load_now += WORD_SHARE >> now[c].step;
    end
    for (int k = 1; k <= 3; k++) begin
      if (stage_word[k] === 1'b1 && stage_first[k] === 1'b0) begin
        now[int'(stage_channel[k])].sent_to++;
        if (stage_tag[k] === word_tag[int'(stage_channel[k])]) now[int'(stage_channel[k])].sent_kept++;
      end
    end
    if (env_valid === 1'b1 && env_first === 1'b0) begin
      now[int'(env_channel)].sent_to++;
      if (env_tag === word_tag[int'(env_channel)]) now[int'(env_channel)].sent_kept++;
    end
  end

  always @(negedge clk) begin
    bit channels_out;
    channels_out = 1'b1;
    for (int c = 0; c < CPP; c++)
      if (channel_view[part_index][c].in_reset) channels_out = 1'b0;
    settled = (known && channels_out) ? settled + 1 : 0;

    // A channel whose checks are not bound stays in reset here and would
    // leave every check of its partition idle.
    if (known && !unbound_seen) begin
      for (int c = 0; c < CPP; c++) begin
        if (!channel_view[part_index][c].bound) begin
          fail($sformatf("credit checks: channel %0d of partition %0d has no checks bound",
                         c, part_index));
          unbound_seen = 1'b1;
        end
      end
    end

    if (settled > SETTLE) begin
      for (int c = 0; c < CPP; c++) begin
        channel_view_t view;
        int            queued, queued_kept, on_way, kept, returning, required;
        view        = channel_view[part_index][c];
        queued      = 0;
        queued_kept = 0;
        on_way      = now[c].sent_to + int'(view.arriving);
        kept        = now[c].sent_kept + int'(view.arriving && view.arriving_tag === now[c].tag);
        returning   = view.returning + int'(now[c].credit_in);
        for (int i = 0; i < 2; i++) begin
          if (view.queued[i]) begin
            queued++;
            if (view.queued_tag[i] === now[c].tag) queued_kept++;
          end
        end

        // credits against the FIFO
        //
        // A word is kept when it carries the tag of the gate whose words the
        // fetch sends, because the channel discards or drops every other word
        // before a word sent now arrives. Credits and kept words fill at most
        // the two entries, and credits with every word and return still out
        // come to two more than stale.
        if (now[c].credits + kept + queued_kept > SLOTS)
          report(BOUND, $sformatf("channel %0d: %0d credits with %0d words of its gate queued and %0d on their way",
                                  c, now[c].credits, queued_kept, kept));
        required = now[c].credits + on_way + queued + returning - SLOTS;
        if (required != now[c].stale && required >= 0 && required <= STALE_MAX)
          report(COUNT, $sformatf("channel %0d: %0d credits, %0d words on their way, %0d queued and %0d returns due, stale %0d, not %0d",
                                  c, now[c].credits, on_way, queued, returning, now[c].stale, required));

        // stale within four bits
        if (required < 0)
          report(RANGE, $sformatf("channel %0d: stale would go below 0 (%0d credits, %0d words out, %0d returns due)",
                                  c, now[c].credits, on_way + queued, returning));
        if (required > STALE_MAX)
          report(RANGE, $sformatf("channel %0d: stale would pass %0d (%0d returns due past the two credits)",
                                  c, STALE_MAX, required));

        if (now[c].stale > stale_peak) begin
          stale_peak      = now[c].stale;
          stale_peak_test = test_name;
        end

        // Slack against the channel's own need. Once the gate plays, its
        // next word past those queued or on their way is needed in the first
        // cycle of the last point of the word before it. A count clipped at
        // the top can only be lower from there on, and one that the need
        // passed must stay at zero.
        if (now[c].start) begin
          since_start[c] = 0;
          capped[c]      = 1'b0;
          floored[c]     = 1'b0;
        end else if (since_start[c] < CHANNEL_LAG) begin
          since_start[c]++;
        end
        if (now[c].slack == SLACK_MAX) capped[c] = 1'b1;
        if (since_start[c] >= CHANNEL_LAG && !now[c].fetched_ahead && now[c].left && !floored[c]
            && view.active && !view.in_reset && view.gate_tag === now[c].tag) begin
          int point_in_word, need, cycles;
          if (view.step != now[c].step)
            report(NEED, $sformatf("channel %0d: fetch reads the gate's words at step %0d, the channel plays step %0d",
                                   c, now[c].step, view.step));
          point_in_word = view.point % 8;
          need   = ((8 * (queued_kept + kept) + 7 - point_in_word) << view.step) - view.tick - READ_LAG;
          cycles = now[c].slack << now[c].step;
          if (need < 0) begin
            floored[c] = 1'b1;
            if (now[c].slack != 0)
              report(NEED, $sformatf("channel %0d: slack %0d past the need (%0d cycles), point %0d tick %0d, %0d words in hand",
                                     c, now[c].slack, need, view.point, view.tick, queued_kept + kept));
          end else if (cycles > need || (!capped[c] && need - cycles > shortfall_max(now[c].step))) begin
            report(NEED, $sformatf("channel %0d: slack %0d at step %0d (%0d cycles), need in %0d cycles%s, point %0d tick %0d, %0d words in hand",
                                   c, now[c].slack, now[c].step, cycles, need, capped[c] ? " (clipped)" : "",
                                   view.point, view.tick, queued_kept + kept));
          end
        end
      end

      // First words against pressed gates. A late gate presses nothing,
      // no gate does while the fetch is overloaded, and none holds back an
      // urgent first word.
      begin
        int pressing;
        bit continued, urgent;
        pressing  = -1;
        continued = 1'b0;
        urgent    = 1'b0;
        for (int c = 0; c < CPP; c++) begin
          if (now[c].ready && !now[c].fetched_ahead && !now[c].late && !over_now
              && now[c].near_due < PRESSING && pressing < 0)
            pressing = c;
          if (now[c].sent) continued = 1'b1;
        end
        if (first_queue.size() > 0)
          urgent = !first_queue[0].now && lead_of(first_queue[0].start) < URGENT_LEAD;

        if (first_waiting && urgent_now != urgent)
          report(URGENT, $sformatf("first word of start %0d%s marked urgent %0b, not %0b, at time %0d",
                                   first_queue.size() > 0 ? first_queue[0].start : -1,
                                   (first_queue.size() > 0 && first_queue[0].now) ? " (start now)" : "",
                                   urgent_now, urgent, time_last));
        if (pressed_now != (pressing >= 0))
          report(PRESSED, $sformatf("pressed %0b, not %0b%s", pressed_now, pressing >= 0,
                                    (pressing >= 0) ? $sformatf(", channel %0d ready %0d cycles from its need",
                                                                pressing, now[pressing].near_due)
                                                    : ""));
        if (first_read && pressing >= 0 && !urgent)
          report(PRESS, $sformatf("first word read %0d cycles ahead of its start while channel %0d is ready %0d cycles from its need",
                                  first_queue.size() > 0 ? lead_of(first_queue[0].start) : -1,
                                  pressing, now[pressing].near_due));
        if (continued && first_waiting && (pressing < 0 || urgent))
          report(PRESS, $sformatf("continuation word read ahead of a waiting first word%s",
                                  urgent ? " that is urgent"
                                         : $sformatf(" with no gate pressed (under %0d cycles from its need, not late)%s",
                                                     PRESSING, over_now ? " while overloaded" : "")));

        // A timed first word read later than its need reaches the channel
        // after the gate's start there.
        if (first_read && first_queue.size() > 0 && !first_queue[0].now) begin
          int lead;
          lead = lead_of(first_queue[0].start);
          if (lead < FIRST_NEED)
            report(FIRST, $sformatf("first word of start %0d read %0d cycles before the fetch's start, need %0d",
                                    first_queue[0].start, lead, FIRST_NEED));
          if (first_lead_min < 0 || lead < first_lead_min) first_lead_min = lead;
        end
      end

      // Slack in cycles as the order and pressed see it, and its tick. A
      // channel that has had no gate since reset has no step.
      for (int c = 0; c < CPP; c++) begin
        if (!now[c].step_known) continue;
        if (now[c].near != now[c].near_due)
          report(VIEW, $sformatf("channel %0d: near %0d, not %0d, at slack %0d step %0d",
                                 c, now[c].near, now[c].near_due, now[c].slack, now[c].step));
        if (now[c].tick != now[c].tick_due)
          report(TICK, $sformatf("channel %0d: tick %0b, not %0b, at time %0d step %0d",
                                 c, now[c].tick, now[c].tick_due, time_last, now[c].step));
      end

      // The order register holds the arbiter's order above its diagonal and
      // the age order below it. Each view takes the complement across it.
      // Pairs with a channel that has had no gate since reset are unknown
      // above the diagonal, and are compared as unknown.
      for (int c = 0; c < CPP; c++) begin
        for (int d = 0; d < CPP; d++) begin
          logic order_due, age_due;
          if (c == d)     begin order_due = 1'b0;                age_due = 1'b0;                end
          else if (c < d) begin order_due = now[c].older[d];     age_due = !now[d].older[c];    end
          else            begin order_due = !now[d].older[c];    age_due = now[c].older[d];     end
          if (now[c].order[d] !== order_due || now[c].age[d] !== age_due)
            report(PAIR, $sformatf("channel %0d before %0d: order %0b, not %0b, age %0b, not %0b, from older %0b%0b",
                                   c, d, now[c].order[d], order_due, now[c].age[d], age_due,
                                   now[c].older[d], now[d].older[c]));
        end
      end

      if (settled > SETTLE + 1) begin
        // The need bits come from the cycle before and the overload from
        // them, two cycles behind the words left. The check sums the need
        // in 16ths of a word, which is above the rule exactly when the
        // fetch's test of the bits is.
        for (int c = 0; c < CPP; c++) begin
          bit counts, full_due, part_due;
          counts   = last[c].left && !last[c].fetched_ahead;
          full_due = counts && last[c].step == 0;
          part_due = counts && last[c].step >= 1 && last[c].step <= 4;
          if (now[c].full != full_due || now[c].part != part_due)
            report(LOAD, $sformatf("channel %0d: full need %0b, part need %0b, not %0b and %0b, after words left %0b, fetched ahead %0b, step %0d",
                                   c, now[c].full, now[c].part, full_due, part_due, last[c].left,
                                   last[c].fetched_ahead, last[c].step));
        end
        if (settled > SETTLE + 2 && over_now != (load_before > RULE_LOAD))
          report(LOAD, $sformatf("overloaded %0b two cycles after a load of %0d/%0d words, rule %0d/%0d",
                                 over_now, load_before, WORD_SHARE, RULE_LOAD, WORD_SHARE));
        if (over_now) overload_cycles++;

        // A channel that started or was read waits a cycle.
        for (int c = 0; c < CPP; c++)
          if (now[c].sent && (last[c].start || last[c].sent))
            report(WAIT, $sformatf("channel %0d read in the cycle after its %s",
                                   c, last[c].start ? "start" : "read"));

        for (int c = 0; c < CPP; c++) begin
          int expect_credits, expect_slack, words;
          bit missed, expect_late;

          if (now[c].stale < last[c].stale - 1 || now[c].stale > last[c].stale + 3 ||
              (now[c].stale > last[c].stale && !last[c].start))
            report(STEP, $sformatf("channel %0d: stale went from %0d to %0d in one cycle%s", c,
                                   last[c].stale, now[c].stale, last[c].start ? " at a start" : ""));

          // Credits and slack of a start come from the words read ahead
          // for the gate. Outside a start credits move by the send and a
          // return counted while stale is zero, and slack by eight ticks
          // for the send and one for the tick.
          if (last[c].start) begin
            words          = 1 + kept_reads[c] + int'(last[c].sent && last[c].fetched_ahead);
            expect_credits = SLOTS - kept_reads[c] - int'(last[c].sent && last[c].fetched_ahead);
            expect_slack   = saturate(WORD_TICKS * words - ((now[c].step == 0) ? 4 : 3));
          end else begin
            expect_credits = last[c].credits - int'(last[c].sent)
                           + int'(last[c].credit_in && last[c].stale == 0);
            expect_slack   = saturate(last[c].slack + (last[c].sent ? WORD_TICKS : 0) - int'(last[c].tick_due));
          end
          if (now[c].credits != expect_credits)
            report(CREDIT, $sformatf("channel %0d: %0d credits, not %0d, after %0d with start %0b (%0d read ahead), read %0b, return %0b, stale %0d",
                                     c, now[c].credits, expect_credits, last[c].credits, last[c].start,
                                     kept_reads[c], last[c].sent, last[c].credit_in, last[c].stale));
          if (now[c].slack != expect_slack)
            report(SLACK, $sformatf("channel %0d: slack %0d, not %0d, after %0d with start %0b (%0d read ahead), read %0b, tick %0b, step %0d",
                                    c, now[c].slack, expect_slack, last[c].slack, last[c].start,
                                    kept_reads[c], last[c].sent, last[c].tick_due,
                                    last[c].start ? now[c].step : last[c].step));

          // age order
          for (int d = 0; d < CPP; d++) begin
            bit expect_age;
            if (d == c) continue;
            if (last[c].start && last[d].start) expect_age = (c < d);
            else if (last[c].start)              expect_age = 1'b0;
            else if (last[d].start)              expect_age = 1'b1;
            else                                 expect_age = last[c].age[d];
            if (now[c].age[d] !== expect_age)
              report(AGE, $sformatf("channel %0d %s than channel %0d after start %0b%0b",
                                    c, now[c].age[d] ? "older" : "younger", d,
                                    last[c].start, last[d].start));
          end

          // A ready started gate left unread at slack 0 in a cycle with a
          // tick stays late until its channel's next start.
          missed      = last[c].ready && !last[c].fetched_ahead && last[c].slack == 0
                     && last[c].tick_due && !last[c].sent;
          expect_late = !last[c].start && (last[c].late || missed);
          if (now[c].late != expect_late)
            report(LATE, $sformatf("channel %0d: late %0b, not %0b, after late %0b with start %0b, ready %0b, fetched ahead %0b, slack %0d, tick %0b, read %0b",
                                   c, now[c].late, expect_late, last[c].late, last[c].start,
                                   last[c].ready, last[c].fetched_ahead, last[c].slack, last[c].tick_due,
                                   last[c].sent));
          if (now[c].late && !last[c].late) late_marks++;

          // order register
          for (int d = 0; d < CPP; d++) begin
            if (d == c || !last[c].step_known || !last[d].step_known) continue;
            if (now[c].order[d] !== ranked_first(c, d))
              report(RANK, $sformatf("channel %0d %s channel %0d in the order after near %0d and %0d, late %0b%0b, age %0b%s",
                                     c, now[c].order[d] ? "before" : "after", d, last[c].near_due,
                                     last[d].near_due, last[c].late, last[d].late, last[c].age[d],
                                     over_last ? ", overloaded" : scan_last ? ", scan" : ""));
          end

          // Started gates go ahead of heads fetched ahead, and each kind
          // goes by the order.
          if (now[c].sent) begin
            for (int d = 0; d < CPP; d++) begin
              bit goes_first;
              if (d == c || !now[d].ready) continue;
              if (now[c].fetched_ahead != now[d].fetched_ahead)
                goes_first = now[c].fetched_ahead;
              else
                goes_first = ranked_first(d, c);
              if (goes_first)
                report(ORDER, $sformatf("channel %0d (near %0d, late %0b, fetched ahead %0b) read while channel %0d (near %0d, late %0b, fetched ahead %0b) was ready%s",
                                        c, last[c].near_due, last[c].late, now[c].fetched_ahead,
                                        d, last[d].near_due, last[d].late, now[d].fetched_ahead,
                                        over_last ? ", overloaded" : ""));
            end
          end
        end
      end
    end

    for (int c = 0; c < CPP; c++) begin
      if (!known) begin
        ahead_reads[c] = 0;
        since_start[c] = 0;
        floored[c]     = 1'b1;
      end
      kept_reads[c] = ahead_reads[c];
      if (now[c].start)
        ahead_reads[c] = 0;
      else if (now[c].sent && now[c].fetched_ahead)
        ahead_reads[c]++;
      last[c] = now[c];
    end
    if (!known) begin
      first_queue = {};
    end else begin
      if (first_read && first_queue.size() > 0) void'(first_queue.pop_front());
      if (first_push) first_queue.push_back(first_new);
    end
    load_before = load_last;
    load_last   = load_now;
    over_last   = over_now;
    scan_last   = scan_now;
    time_last   = time_now;
  end

endmodule

bind channel channel_credit_checks u_credit_checks (
  .clk         (clk),
  .rst         (rst),
  .index       (3'(INDEX)),
  .fifo_valid  (fifo_valid),
  .fifo_tag0   (fifo_tag[0]),
  .fifo_tag1   (fifo_tag[1]),
  .next_hit    (next_hit),
  .env_tag     (env_tag),
  .live        (live),
  .live_word   (live_word),
  .accept      (accept),
  .credit_owed (credit_owed),
  .env_credit  (env_credit),
  .gate_active (gate_active),
  .gate_tag    (gate_tag),
  .gate_step   (gate_step),
  .point       (point),
  .tick        (tick)
);

bind envelope_fetch fetch_credit_checks u_credit_checks (
  .clk           (clk),
  .reset         (reset),
  .scan_en       (scan_en),
  .part_index    (part_index),
  .credits       (credits),
  .stale         (stale),
  .credit_q      (credit_q),
  .word_tag      (word_tag),
  .words_left    (words_left),
  .started       (started),
  .ahead         (ahead),
  .sent          (sent),
  .slack         (slack),
  .tick          (tick),
  .near          (near),
  .word_step     (word_step),
  .full_need     (full_need),
  .part_need     (part_need),
  .older         (older),
  .order         (order),
  .age           (age),
  .late          (late),
  .overloaded    (overloaded),
  .pressed       (pressed),
  .first_go      (first_go),
  .first_count   (first_count),
  .first_valid   (first_valid),
  .first_start   (first_start),
  .first_now     (first_now),
  .first_urgent  (first_urgent),
  .time_low      (time_low),
  .time_q        (time_q),
  .stage_word    (stage_word),
  .stage_first   (stage_first),
  .stage_channel (stage_channel),
  .stage_tag     (stage_tag),
  .env_valid     (env_valid),
  .env_first     (env_first),
  .env_channel   (env_channel),
  .env_tag       (env_tag)
);
