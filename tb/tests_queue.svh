// ============================================================================
// tests_queue.svh -- envelope writes beside readbacks at the bandwidth rule
// ============================================================================

  localparam int QUEUE_GATE_WORDS = 64;
  localparam int QUEUE_ROUND      = 8 * QUEUE_GATE_WORDS + LOOKAHEAD + 8;
  localparam int QUEUE_WORDS      = 128;
  // first word past those of the load, whose gates read 64 words from shapes
  // 0 to 40
  localparam int QUEUE_FREE       = 8'h68;

  // ==========================================================================
  // Beat and reply times
  // ==========================================================================

  // cycle in which each beat of the host stream left the transmitter
  longint beat_left[$];

  always @(posedge core_clk)
    while (beat_left.size() < lanes.beats_sent) beat_left.push_back(cycle);

  function automatic longint next_beat();
    return lanes.beats_sent + lanes.beats.size();
  endfunction

  // Place in the reply stream of the next word asked for. Replies leave in
  // request order, so it holds while every word that arrives was expected.
  function automatic longint next_reply_word();
    return sink.total_words - sink.words.size() + reply_checks.size();
  endfunction

  longint watch_word[$];
  longint watch_cycle[$];

  task automatic poll_replies();
    longint first = sink.total_words - sink.words.size();
    foreach (watch_word[w]) begin
      if (watch_cycle[w] < 0 && watch_word[w] >= first && watch_word[w] < sink.total_words) begin
        int place = int'(watch_word[w] - first);
        watch_cycle[w] = sink.word_cycles[place];
      end
    end
    check_traffic_replies();
  endtask

  task automatic ask_env_word(int address, int part, string what);
    beat_t packet[$];
    env_read_packet(packet, address, part);
    send(packet);
    for (int i = 0; i < 4; i++)
      expect_word(monitor.env_model[part][address][32*i +: 32], '1,
                  $sformatf("%s, ENV_READ of word %02h in partition %0d, bits %0d:%0d",
                            what, address, part, 32 * i + 31, 32 * i));
  endtask

  task automatic wait_reply_room(int words);
    while (reply_checks.size() + words > REPLY_DEPTH) begin
      poll_replies();
      @(posedge core_clk);
    end
  endtask

  task automatic drain_replies(string what);
    for (int i = 0; i < 2000 && reply_checks.size() > 0; i++) begin
      poll_replies();
      @(posedge core_clk);
    end
    poll_replies();
    if (reply_checks.size() > 0) begin
      fail($sformatf("%s: %0d reply words missing, first %s", what, reply_checks.size(),
                     reply_checks[0].what));
      reply_checks.delete();
    end
  endtask

  // Shortest and longest wait of an idle readback, from its header beat
  // leaving the host to its first reply word, over the phases of the host
  // slot. The shortest is the path without a wait, so a readback whose first
  // word comes more than a cycle later than that after a write's data beat
  // left read the RAM after the write reached the fetch. The cycle allows
  // for the phase of the lane clock at the write.
  int latency_low  = -1;
  int latency_high = -1;

  task automatic measure_read_latency();
    latency_low  = -1;
    latency_high = -1;
    for (int n = 0; n < 16; n++) begin
      longint beat = next_beat();
      int     wait_count;
      watch_word  = '{next_reply_word()};
      watch_cycle = '{-1};
      ask_env_word(n, n % PARTS, "idle readback");
      drain_replies("idle readback");
      wait_count = int'(watch_cycle[0] - beat_left[beat]);
      if (latency_low < 0 || wait_count < latency_low) latency_low = wait_count;
      if (wait_count > latency_high) latency_high = wait_count;
      wait_cycles(1 + n % 7);
    end
    $display("%0t NOTE [%s] idle readback latency %0d to %0d cycles", $time, test_name,
             latency_low, latency_high);
  endtask

  // Fresh words of the case, written ahead of its gate page while no gate
  // plays, so that a write lost in an earlier case leaves no stale word in
  // the model.
  task automatic renew_words(int part, int first, int count);
    for (int a = first; a < first + count; a++) env_write(a, 4'(1 << part), random_word());
  endtask

  // ==========================================================================
  // Fetch load
  // ==========================================================================

  // Six step-0 gates of 64 words on channels 0 to 5 of the partition, one
  // start a cycle. Rounds are placed a look-ahead apart, so that the rule
  // holds at six words in 8 cycles between them too.
  function automatic void six_gates(ref logic [63:0] records[$], input logic [23:0] start,
                                    int part, int round);
    for (int j = 0; j < 6; j++)
      records.push_back(make_record(start + 24'(j), part * CPP + j, 8 * j, QUEUE_GATE_WORDS, 0,
                                    (6 * part + j + round) % PRESETS, (j + 5 * round) % PRESETS,
                                    1'b1, 1'b1, 1'b1));
  endfunction

  // Loads every partition in the given rounds and returns the cycle of the
  // last sample.
  task automatic start_load(int rounds, output logic [23:0] base, output longint last);
    logic [63:0] records[$];
    base = schedule_base(1200);
    for (int r = 0; r < rounds; r++)
      for (int p = 0; p < PARTS; p++)
        six_gates(records, base + 24'(QUEUE_ROUND * r + 6 * p), p, r);
    load_page(0, records);
    lanes.wait_drained();
    if (cycle_at(base) - cycle < 300) fail("gate page loaded too late for its first start");
    start_run(0);
    expect_records(records);
    last = cycle_at(base + 24'(QUEUE_ROUND * (rounds - 1) + 6 * PARTS - 1)) + 8 * QUEUE_GATE_WORDS;
  endtask

  // Loads six step-0 gates of the partition in each round, the first start
  // the given number of cycles ahead, and returns the cycle a look-ahead
  // before the first start and that of the last sample.
  task automatic start_rule_load(int part, int rounds, output longint from,
                                 output longint last, input int ahead = 1200);
    logic [23:0] base;
    logic [63:0] records[$];
    base = schedule_base(ahead);
    for (int r = 0; r < rounds; r++) six_gates(records, base + 24'(QUEUE_ROUND * r), part, r);
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);
    from = cycle_at(base) - longint'(LOOKAHEAD);
    last = cycle_at(base + 24'(QUEUE_ROUND * (rounds - 1) + 5)) + 8 * QUEUE_GATE_WORDS;
  endtask

  // ==========================================================================
  // Writes and readbacks at the rule
  // ==========================================================================

  // Six step-0 gates of one partition play while the host sends, with no
  // idle beat between packets, an envelope write of a word at 8'h80 and up
  // and a readback of a word below 8'h80, one pair every three beats. A pair
  // waits only where its readback would take the host past 32 reply words.
  // With reread set, the readbacks take words from 8'hC0 on, and a write
  // rewrites the oldest of them whose first reply word has come, else a
  // fresh word, so every rewrite is within the stated limit.
  task automatic test_queue_at_rule(int part, bit reread = 1'b0);
    localparam int PAIRS = 60;
    localparam int READS = 8'hC0;
    logic [63:0] records[$];
    logic [23:0] base;
    int          limited = 0;
    int          rewrites = 0;
    longint      from;
    int          read_word[$];
    longint      reply_word[$];
    int          written[$];
    string       name;

    if (reread) name = "reply_env_reread";
    else        name = "reply_env_queue";
    begin_test($sformatf("%s_p%0d", name, part));
    fresh_state();
    renew_words(part, QUEUE_WORDS, PAIRS);
    if (reread) renew_words(part, READS, PAIRS);
    base = schedule_base(1200);
    six_gates(records, base, part, 0);
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);

    wait_until_cycle(cycle_at(base) - LOOKAHEAD);
    from = cycle;
    for (int i = 0; i < PAIRS; i++) begin
      bit waited = 1'b0;
      int address = QUEUE_WORDS + i;
      int read    = reread ? READS + i : (7 * i) % QUEUE_WORDS;
      while (lanes.beats.size() > 1 || reply_checks.size() + 4 > REPLY_DEPTH) begin
        if (lanes.beats.size() == 0) waited = 1'b1;
        poll_replies();
        @(posedge core_clk);
      end
      limited += waited;
      if (reply_word.size() > 0 && reply_word[0] < sink.total_words) begin
        address = read_word.pop_front();
        void'(reply_word.pop_front());
        rewrites++;
      end
      written.push_back(address);
      env_write(address, 4'(1 << part), random_word());
      if (reread) begin
        read_word.push_back(read);
        reply_word.push_back(next_reply_word());
      end
      ask_env_word(read, part, $sformatf("pair %0d", i));
    end
    $display("%0t NOTE [%s] %0d pairs sent in %0d cycles, %0d of them after idle beats for the reply limit",
             $time, test_name, PAIRS, cycle - from, limited);
    if (reread) begin
      $display("%0t NOTE [%s] %0d writes rewrote a word read before", $time, test_name, rewrites);
      if (rewrites < PAIRS / 2)
        fail($sformatf("only %0d of %0d writes rewrote a word read before", rewrites, PAIRS));
    end
    wait_until_cycle(cycle_at(base + 24'd5) + 8 * QUEUE_GATE_WORDS + 100);
    stop_run();
    collect_replies("readbacks between the envelope writes");
    check_window("six step-0 gates while the host writes and reads");
    expect_errors(16'h0, "ERROR after envelope writes and readbacks at the rule");

    foreach (written[i]) begin
      wait_reply_room(4);
      ask_env_word(written[i], part, "after the run");
    end
    collect_replies("readbacks of the written words");
    end_test();
  endtask

  // ==========================================================================
  // Writes behind readbacks of words one address bit away
  // ==========================================================================

  // The pace of the case at the rule over two rounds of its load, as the
  // readbacks of a paused reply take longer. Each pair sends the
  // readback first and then the write of a word that differs from the read
  // word in exactly one address bit, bit i % 8 in pair i. Written words have
  // even parity and read words odd, so no write ever meets a readback of its
  // own word and none may wait. A pair counts as queued when its readback
  // read the RAM after its write reached the fetch, and every bit must be
  // met that way in at least half of its pairs.
  task automatic test_queue_one_bit(int part);
    localparam int PAIRS = 64;
    longint      from;
    longint      last;
    int          limited = 0;
    int          written[$];
    longint      write_beat[$];
    int          queued[8];
    string       counts = "";

    begin_test($sformatf("reply_env_one_bit_p%0d", part));
    fresh_state();
    renew_words(part, QUEUE_FREE, 256 - QUEUE_FREE);
    for (int a = QUEUE_FREE; a < 256 && written.size() < PAIRS; a++)
      if (^8'(a) == 1'b0) written.push_back(a);
    measure_read_latency();

    start_rule_load(part, 2, from, last);

    wait_until_cycle(from);
    watch_word  = {};
    watch_cycle = {};
    foreach (written[i]) begin
      bit waited = 1'b0;
      int read   = written[i] ^ (1 << (i % 8));
      while (lanes.beats.size() > 1 || reply_checks.size() + 4 > REPLY_DEPTH) begin
        if (lanes.beats.size() == 0) waited = 1'b1;
        poll_replies();
        @(posedge core_clk);
      end
      limited += waited;
      watch_word.push_back(next_reply_word());
      watch_cycle.push_back(-1);
      ask_env_word(read, part, $sformatf("pair %0d, bit %0d", i, i % 8));
      write_beat.push_back(next_beat() + 1);
      env_write(written[i], 4'(1 << part), random_word());
    end
    $display("%0t NOTE [%s] %0d pairs sent in %0d cycles, %0d of them after idle beats for the reply limit",
             $time, test_name, PAIRS, cycle - from, limited);
    if (cycle > last) fail("pairs ran past the last gate of the load");
    drain_replies("readbacks ahead of the writes");

    foreach (watch_cycle[i])
      if (watch_cycle[i] >= 0 && watch_cycle[i] - beat_left[write_beat[i]] > latency_low + 1)
        queued[i % 8]++;
    foreach (queued[b]) counts = {counts, $sformatf(" %0d", queued[b])};
    $display("%0t NOTE [%s] readbacks still queued at their write, bits 0 to 7:%s of %0d each",
             $time, test_name, counts, PAIRS / 8);
    foreach (queued[b])
      if (2 * queued[b] < PAIRS / 8)
        fail($sformatf("bit %0d: only %0d of %0d readbacks still queued at their write", b,
                       queued[b], PAIRS / 8));

    wait_until_cycle(last + 100);
    stop_run();
    collect_replies("readbacks ahead of the writes");
    check_window("six step-0 gates while the host reads and writes words one bit apart");
    expect_errors(16'h0, "ERROR after writes behind readbacks one bit away");

    foreach (written[i]) begin
      wait_reply_room(4);
      ask_env_word(written[i], part, "after the run");
    end
    collect_replies("readbacks of the written words");
    end_test();
  endtask

  // ==========================================================================
  // Rewrites behind readbacks of their own word
  // ==========================================================================

  localparam int REWRITE_FIRST = 'h80;
  localparam int REWRITE_LIMIT = 28;

  // Readback and rewrite of one word after the other, with no idle beat
  // between packets. The host keeps at most 28 reply words outstanding and
  // waits, sending idle beats, before a readback that would pass that.
  task automatic test_rewrite_stream(int part);
    localparam int PAIRS = 60;
    longint from;
    longint last;
    int     limited = 0;

    begin_test($sformatf("reply_env_rewrite_stream_p%0d", part));
    fresh_state();
    renew_words(part, REWRITE_FIRST, PAIRS);
    start_rule_load(part, 2, from, last);

    wait_until_cycle(from);
    for (int i = 0; i < PAIRS; i++) begin
      bit waited  = 1'b0;
      int address = REWRITE_FIRST + i;
      while (lanes.beats.size() > 1 || reply_checks.size() + 4 > REWRITE_LIMIT) begin
        if (lanes.beats.size() == 0) waited = 1'b1;
        poll_replies();
        @(posedge core_clk);
      end
      limited += int'(waited);
      ask_env_word(address, part, $sformatf("pair %0d, before its rewrite", i));
      env_write(address, 4'(1 << part), random_word());
    end
    $display("%0t NOTE [%s] %0d pairs sent in %0d cycles, %0d of them after idle beats for the reply limit",
             $time, test_name, PAIRS, cycle - from, limited);
    if (cycle > last) fail("pairs ran past the last gate of the load");

    wait_until_cycle(last + 100);
    stop_run();
    collect_replies("readbacks ahead of their rewrites");
    check_window("six step-0 gates while the host reads and rewrites");
    expect_errors(16'h0, "ERROR after readbacks and rewrites of one word each");

    for (int i = 0; i < PAIRS; i++) begin
      wait_reply_room(4);
      ask_env_word(REWRITE_FIRST + i, part, "after the run");
    end
    collect_replies("readbacks of the rewritten words");
    end_test();
  endtask

  // Eight readbacks back to back, 32 reply words, then at once sixteen
  // writes of the same eight words and the eight above them. Whether the
  // present queue loses a write depends on the phase of the host slot at the
  // readbacks and on the marker beats, so each round starts just after a
  // marker and rounds lie one metaframe apart. No marker then breaks up a
  // round, and the slot phase turns by about one cycle from round to round.
  task automatic test_reads_rewrite(int part);
    localparam int ROUNDS = 6;
    localparam int READS  = 8;
    localparam int WRITES = 16;
    longint from;
    longint last;
    int     late = 0;

    begin_test($sformatf("reply_env_reads_rewrite_p%0d", part));
    fresh_state();
    renew_words(part, REWRITE_FIRST, ROUNDS * WRITES);
    start_rule_load(part, 2, from, last);

    wait_until_cycle(from);
    for (int r = 0; r < ROUNDS; r++) begin
      int first = REWRITE_FIRST + WRITES * r;
      do begin
        @(posedge lane_clk0);
        #0.01;
      end while (lanes.produced % longint'(METAFRAME) != 0);
      poll_replies();
      if (reply_checks.size() > 0) begin
        late++;
        wait_reply_room(REPLY_DEPTH);
      end
      for (int i = 0; i < READS; i++)
        ask_env_word(first + i, part, $sformatf("round %0d, readback %0d", r, i));
      for (int i = 0; i < WRITES; i++) env_write(first + i, 4'(1 << part), random_word());
    end
    lanes.wait_drained();
    $display("%0t NOTE [%s] %0d rounds of %0d readbacks and %0d writes in %0d cycles, %0d of them after a wait for the reply limit",
             $time, test_name, ROUNDS, READS, WRITES, cycle - from, late);
    if (cycle > last) fail("rounds ran past the last gate of the load");

    wait_until_cycle(last + 100);
    stop_run();
    collect_replies("readbacks ahead of the writes");
    check_window("six step-0 gates while the host reads and then writes");
    expect_errors(16'h0, "ERROR after writes behind eight readbacks");

    for (int a = REWRITE_FIRST; a < REWRITE_FIRST + ROUNDS * WRITES; a++) begin
      wait_reply_room(4);
      ask_env_word(a, part, "after the run");
    end
    collect_replies("readbacks of the written words");
    end_test();
  endtask

  // ==========================================================================
  // Order of one word's effects
  // ==========================================================================

  typedef struct {
    bit read;
    int address;
  } queue_op_t;

  function automatic queue_op_t op(bit read, int address);
    queue_op_t item;
    item.read    = read;
    item.address = address;
    return item;
  endfunction

  function automatic bit listed(int words[$], int address);
    foreach (words[i]) if (words[i] == address) return 1'b1;
    return 1'b0;
  endfunction

  // Sends the operations back to back to one partition and waits for their
  // replies, then reads back every word of the trial that no gate plays.
  // The trial counts as held when readback watch_read was still queued when
  // write watch_write reached the fetch.
  task automatic queue_trial(int part, queue_op_t ops[$], int watch_read, int watch_write,
                             string what, output bit held);
    longint write_beat = -1;
    int     words[$];

    watch_word  = '{-1};
    watch_cycle = '{-1};
    foreach (ops[i]) begin
      if (i == watch_read) watch_word[0] = next_reply_word();
      if (i == watch_write) write_beat = next_beat() + 1;
      if (ops[i].read) begin
        ask_env_word(ops[i].address, part, $sformatf("%s, operation %0d", what, i));
      end else begin
        env_write(ops[i].address, 4'(1 << part), random_word());
      end
      if (ops[i].address >= QUEUE_FREE && !listed(words, ops[i].address))
        words.push_back(ops[i].address);
    end
    drain_replies(what);
    held = watch_cycle[0] >= 0 && watch_cycle[0] - beat_left[write_beat] > latency_low + 1;

    foreach (words[i]) ask_env_word(words[i], part, $sformatf("%s, after the trial", what));
    drain_replies(what);
  endtask

  localparam int ORDER_READ_WRITE  = 0;
  localparam int ORDER_WRITE_READ  = 1;
  localparam int ORDER_WRITE_TWICE = 2;
  localparam int ORDER_READS_AHEAD = 3;

  // Each trial sends readbacks of words that the gates play first, so that
  // the readback queue holds requests when the words of the trial arrive,
  // and waits for all replies before the next trial. The partition turns
  // with each trial and the number of readbacks ahead with every fourth.
  // The words of the trials lie 9 apart from 8'h68 to 8'hF2, so that both
  // values of every address bit meet a readback of the same word.
  //   read_write   readback of A, then at once a write of A
  //   write_read   write of A, then at once a readback of A; in every
  //                other trial a readback and write of B come first, so the
  //                write of A queues behind a write that waits
  //   write_twice  write, readback, write and readback of A
  //   reads_ahead  readbacks of A to D, then a write of one of them
  task automatic test_queue_order(int kind);
    localparam int TRIALS = 16;
    localparam int ROUNDS = 5;
    string       names[4] = '{"reply_env_read_write", "reply_env_write_read",
                              "reply_env_write_twice", "reply_env_reads_ahead"};
    logic [23:0] base;
    longint      from;
    longint      last;
    int          held = 0;

    begin_test(names[kind]);
    fresh_state();
    for (int t = 0; t < TRIALS; t++) renew_words(t % PARTS, QUEUE_FREE + 9 * t, 4);
    measure_read_latency();
    start_load(ROUNDS, base, last);
    wait_until_cycle(cycle_at(base) + 6 * PARTS);
    from = cycle;

    for (int t = 0; t < TRIALS; t++) begin
      int          part  = t % PARTS;
      int          a     = QUEUE_FREE + 9 * t;
      bit          other = (t + t / PARTS) % 2;
      int          pick  = t / PARTS;
      int          ahead = (kind == ORDER_READS_AHEAD) ? 4
                         : (kind == ORDER_WRITE_TWICE || (kind == ORDER_WRITE_READ && other)) ? 3 + pick
                         : 4 + pick;
      int          watch_read;
      int          watch_write;
      bit          trial_held;
      queue_op_t   ops[$];

      for (int k = 0; k < ahead; k++) ops.push_back(op(1'b1, (11 * t + 7 * k) % QUEUE_FREE));
      case (kind)
        ORDER_READ_WRITE: begin
          watch_read  = ops.size();
          watch_write = ops.size() + 1;
          ops.push_back(op(1'b1, a));
          ops.push_back(op(1'b0, a));
        end
        ORDER_WRITE_READ: begin
          if (other) begin
            watch_read  = ops.size();
            watch_write = ops.size() + 2;
            ops.push_back(op(1'b1, a + 1));
            ops.push_back(op(1'b0, a + 1));
          end else begin
            watch_read  = ops.size() - 1;
            watch_write = ops.size();
          end
          ops.push_back(op(1'b0, a));
          ops.push_back(op(1'b1, a));
        end
        ORDER_WRITE_TWICE: begin
          watch_read  = ops.size() + 1;
          watch_write = ops.size() + 2;
          ops.push_back(op(1'b0, a));
          ops.push_back(op(1'b1, a));
          ops.push_back(op(1'b0, a));
          ops.push_back(op(1'b1, a));
        end
        default: begin
          watch_read  = ops.size() + pick;
          watch_write = ops.size() + 4;
          for (int w = 0; w < 4; w++) ops.push_back(op(1'b1, a + w));
          ops.push_back(op(1'b0, a + pick));
        end
      endcase
      queue_trial(part, ops, watch_read, watch_write,
                  $sformatf("trial %0d, %0d readbacks ahead", t, ahead), trial_held);
      held += trial_held;
    end
    $display("%0t NOTE [%s] %0d trials in %0d cycles, %0d cycles of gates after the first",
             $time, test_name, TRIALS, cycle - from, last - from);
    if (cycle > last) fail("trials ran past the last gate of the load");

    $display("%0t NOTE [%s] %0d of %0d trials found the readback still queued at the write",
             $time, test_name, held, TRIALS);
    if (4 * held < TRIALS)
      fail($sformatf("only %0d of %0d trials found the readback still queued at the write",
                     held, TRIALS));
    wait_until_cycle(last + 100);
    stop_run();
    collect_replies("readbacks after the trials");
    check_window("six step-0 gates in every partition beside the trials");
    expect_errors(16'h0, "ERROR after the order trials");
    end_test();
  endtask

  // ==========================================================================
  // Rewrites ahead of the reply
  // ==========================================================================

  // Readback and rewrite of one word, pair after pair at the lane rate,
  // without waiting for the reply of the readback. No write may be lost, so
  // ENV_QUEUE fails the case, and every readback returns exactly the word of
  // the write before it. The word before the first rewrite counts as write 0.
  task automatic test_queue_rewrite();
    localparam int PAIRS  = 32;
    localparam int ROUNDS = 4;
    logic [23:0] base;
    longint      last;

    begin_test("reply_env_rewrite");
    fresh_state();
    for (int part = 0; part < PARTS; part++) renew_words(part, 8'hC0 + part, 1);
    start_load(ROUNDS, base, last);
    wait_until_cycle(cycle_at(base) + 6 * PARTS);

    for (int part = 0; part < PARTS; part++) begin
      int          address = 8'hC0 + part;
      beat_t       values[$];
      beat_t       seen[$];
      int          found[$];
      int          asked   = 0;
      longint      arrived = sink.total_words;
      logic [31:0] flags;
      bit          lost;
      string       state;
      int          read_back[$];

      values.push_back(monitor.env_model[part][address]);
      for (int k = 1; k <= PAIRS + 1; k++) begin
        beat_t packet[$];
        while (lanes.beats.size() > 1 || 4 * asked - (sink.total_words - arrived) + 4 > REPLY_DEPTH)
          @(posedge core_clk);
        env_read_packet(packet, address, part);
        send(packet);
        asked++;
        if (k <= PAIRS) begin
          values.push_back(random_word());
          env_write(address, 4'(1 << part), values[k]);
        end
      end
      for (int i = 0; i < 2000 && sink.words.size() < 4 * asked; i++) @(posedge core_clk);
      while (sink.words.size() >= 4) begin
        beat_t word;
        for (int i = 0; i < 4; i++) begin
          word[32*i +: 32] = sink.words.pop_front();
          void'(sink.word_cycles.pop_front());
        end
        seen.push_back(word);
      end
      if (seen.size() != asked)
        fail($sformatf("partition %0d: %0d of %0d readbacks came back", part, seen.size(), asked));

      read_reg(REG_ERROR, flags);
      lost = flags[ERR_ENV_QUEUE] === 1'b1;
      if (flags !== 32'h0) begin
        fail($sformatf("partition %0d: ERROR shows %s after the rewrites of word %02h, expected none",
                       part, error_names(flags), address));
        reg_write(REG_ERROR, flags);
      end

      // readback k between writes k - 1 and k
      foreach (seen[k]) begin
        int j = -1;
        foreach (values[m]) if (values[m] === seen[k]) j = m;
        found.push_back(j);
        if (j < 0)
          fail($sformatf("partition %0d: readback %0d of word %02h returns %h, a word never written, expected that of write %0d",
                         part, k, address, seen[k], k));
        else if (j != k)
          fail($sformatf("partition %0d: readback %0d of word %02h returns the word of write %0d, expected that of write %0d",
                         part, k, address, j, k));
        if (j > 0 && !listed(read_back, j)) read_back.push_back(j);
      end
      if (lost) state = "set";
      else      state = "clear";
      $display("%0t NOTE [%s] partition %0d: ENV_QUEUE %s, %0d of %0d written words never read back",
               $time, test_name, part, state, PAIRS - read_back.size(), PAIRS);
      monitor.env_model[part][address] = (found.size() > 0 && found[found.size() - 1] >= 0)
                                         ? values[found[found.size() - 1]] : values[PAIRS];
    end
    if (cycle > last) fail("rewrites ran past the last gate of the load");

    wait_until_cycle(last + 100);
    stop_run();
    check_window("six step-0 gates in every partition beside the rewrites");
    expect_errors(16'h0, "ERROR after the rewrites");
    end_test();
  endtask

  // ==========================================================================
  // Random mix at the rule
  // ==========================================================================

  localparam int          MIX_FIRST   = 'hF0;
  localparam int unsigned MIX_SEED[4] = '{32'h3C6E_F372, 32'hA54F_F53A, 32'h510E_527F, 32'h9B05_688C};

  // The stream is drawn from a generator kept apart from $urandom, so that
  // it is the same in every simulator and on every RTL.
  int unsigned mix_state;

  function automatic int mix_draw(int range);
    mix_state = mix_state ^ (mix_state << 13);
    mix_state = mix_state ^ (mix_state >> 17);
    mix_state = mix_state ^ (mix_state << 5);
    return int'(mix_state % 32'(range));
  endfunction

  // Seeded stream of readbacks and writes of four to eight words of the
  // partition, beside six step-0 gates, with a few idle beats now and then.
  // A readback waits for room under the 32-word reply limit.
  task automatic test_queue_random(int part);
    localparam int OPERATIONS = 240;
    localparam int ROUNDS     = 3;
    longint from;
    longint last;
    int     words;
    int     reads   = 0;
    int     idle    = 0;
    int     limited = 0;

    begin_test($sformatf("reply_env_random_p%0d", part));
    fresh_state();
    mix_state = MIX_SEED[part];
    words     = 4 + mix_draw(5);
    renew_words(part, MIX_FIRST, words);
    start_rule_load(part, ROUNDS, from, last);

    wait_until_cycle(from);
    for (int i = 0; i < OPERATIONS; i++) begin
      bit read    = mix_draw(2) == 1;
      int address = MIX_FIRST + mix_draw(words);
      int gap     = (mix_draw(16) == 0) ? 1 + mix_draw(2) : 0;
      bit waited  = 1'b0;

      while (lanes.beats.size() > 1 || (read && reply_checks.size() + 4 > REPLY_DEPTH)) begin
        if (lanes.beats.size() == 0) waited = 1'b1;
        poll_replies();
        @(posedge core_clk);
      end
      limited += int'(waited);

      // idle beats
      if (gap > 0) begin
        longint mark;
        while (lanes.beats.size() > 0) begin
          poll_replies();
          @(posedge core_clk);
        end
        mark = lanes.produced;
        while (lanes.produced < mark + longint'(gap)) begin
          poll_replies();
          @(posedge core_clk);
        end
        idle += gap;
      end

      if (read) begin
        ask_env_word(address, part, $sformatf("operation %0d", i));
        reads++;
      end else begin
        env_write(address, 4'(1 << part), random_word());
      end
    end
    lanes.wait_drained();
    $display("%0t NOTE [%s] %0d readbacks and %0d writes of %0d words in %0d cycles, %0d idle beats drawn, %0d waits for the reply limit",
             $time, test_name, reads, OPERATIONS - reads, words, cycle - from, idle, limited);
    if (cycle > last) fail("operations ran past the last gate of the load");

    wait_until_cycle(last + 100);
    stop_run();
    collect_replies("readbacks of the random mix");
    check_window("six step-0 gates beside a random mix of readbacks and writes");
    expect_errors(16'h0, "ERROR after the random mix");

    for (int a = MIX_FIRST; a < MIX_FIRST + words; a++) begin
      wait_reply_room(4);
      ask_env_word(a, part, "after the run");
    end
    collect_replies("readbacks of the mixed words");
    end_test();
  endtask

  task automatic run_queue();
    load_presets();
    load_shapes(0, QUEUE_WORDS);
    lanes.wait_drained();
    for (int p = 0; p < PARTS; p++) test_queue_at_rule(p);
    for (int p = 0; p < PARTS; p++) test_queue_at_rule(p, 1'b1);
    for (int p = 0; p < PARTS; p++) test_queue_one_bit(p);
    for (int p = 0; p < PARTS; p++) test_rewrite_stream(p);
    for (int p = 0; p < PARTS; p++) test_reads_rewrite(p);
    test_queue_order(ORDER_READ_WRITE);
    test_queue_order(ORDER_WRITE_READ);
    test_queue_order(ORDER_WRITE_TWICE);
    test_queue_order(ORDER_READS_AHEAD);
    test_queue_rewrite();
    for (int p = 0; p < PARTS; p++) test_queue_random(p);
  endtask
