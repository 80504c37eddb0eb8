// ============================================================================
// tests_limits.svh -- reused tags, cuts and start bursts
// ============================================================================

  // ==========================================================================
  // Tags
  // ==========================================================================

  // cmd_tag counts every command of a channel in four bits, so of sixteen
  // commands dropped behind two pending ones the last two carry the tags of
  // the pending ones again. The pending gates must still play their own
  // first words. Each channel takes its turn.
  task automatic test_tag_reuse();
    localparam int TURN    = 120;
    localparam int DROPPED = 16;
    logic [63:0] records[$];
    logic [63:0] played[$];
    logic [23:0] base;

    begin_test("limits_tag_reuse");
    fresh_state();
    base = schedule_base(2500);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [23:0] first = base + 24'(TURN * c);
      played.push_back(make_record(first, c, 0, 2, 1, c, c + 1, 1'b1, 1'b1, 1'b1));
      played.push_back(make_record(first + 24'd12, c, 2, 2, 1, c + 2, c + 3,
                                   1'b1, 1'b0, 1'b0));
      records.push_back(played[played.size() - 2]);
      records.push_back(played[played.size() - 1]);
      for (int k = 0; k < DROPPED; k++)
        records.push_back(make_record(first + 24'd12, c, 4 + k, 1, 0, k, k, 1'b1, 1'b1, 1'b1));
    end
    load_page(0, records);
    lanes.wait_drained();
    if (cycle_at(base) - cycle < 300) fail("tag reuse page loaded too late for its first start");
    start_run(0);
    expect_records(played);
    wait_until_cycle(cycle_at(base + 24'(TURN * CHANNELS)) + 200);
    stop_run();
    check_window("pending gates behind reused tags");
    expect_errors((16'h1 << ERR_SPACING) | (16'h1 << ERR_QUEUE_DROP),
                  "ERROR after sixteen dropped commands on each channel");
    end_test();
  endtask

  // ==========================================================================
  // Cuts
  // ==========================================================================

  // A step-0 gate takes a continuation word every eight cycles, so within
  // any eight offsets one puts the start that cuts it in the cycle in which
  // a word of the cut gate arrives. The cut falls on sixteen consecutive
  // offsets, and the new gate needs a continuation word of its own. The new
  // gate steps every two cycles, because at step 0 its word can still wait
  // for the credits of the discarded words when the gate reaches it. At
  // most four channels of a partition play at a time, half a word per cycle.
  task automatic test_cut_phases();
    localparam int OFFSETS = 16;
    localparam int FIRST   = 20;
    localparam int TRIAL   = 80;
    localparam int WAVE    = 4;
    logic [63:0] records[$];
    logic [23:0] base;

    begin_test("limits_cut_phases");
    fresh_state();
    base = schedule_base(2500);
    for (int c = 0; c < CHANNELS; c++) begin
      int wave = (c % CPP) / WAVE;
      for (int d = 0; d < OFFSETS; d++) begin
        logic [23:0] start = base + 24'(TRIAL * (OFFSETS * wave + d) + 3 * ((c % CPP) % WAVE));
        records.push_back(make_record(start, c, 8 * (d % 4), 8, 0, c, d, 1'b1, 1'b1, 1'b1));
        records.push_back(make_record(start + 24'(FIRST + d), c, 40 + d % 6, 2, 1, d, c,
                                      1'b1, 1'b0, 1'b0));
      end
    end
    play_directed(records, base, 200);
    check_window("cuts at every offset of a word on its way");
    expect_errors(16'h0, "ERROR after cuts at every offset");
    end_test();
  endtask

  // The same cuts with a step-0 gate on every channel of one partition. Its
  // first continuation word is due seven cycles after its start, when the
  // credits of the cut gate's words have only just come back. While one gate
  // cuts another both count on the channel, so three channels play at a time
  // to stay at the bandwidth rule.
  task automatic test_cut_step0();
    localparam int PART    = 1;
    localparam int OFFSETS = 16;
    localparam int FIRST   = 20;
    localparam int TRIAL   = 80;
    localparam int WAVE    = 3;
    logic [63:0] records[$];
    logic [23:0] base;

    begin_test("limits_cut_step0");
    fresh_state();
    base = schedule_base(2500);
    for (int local_channel = 0; local_channel < CPP; local_channel++) begin
      int c    = PART * CPP + local_channel;
      int wave = local_channel / WAVE;
      for (int d = 0; d < OFFSETS; d++) begin
        logic [23:0] start = base + 24'(TRIAL * (OFFSETS * wave + d) + 3 * (local_channel % WAVE));
        records.push_back(make_record(start, c, 8 * (d % 4), 8, 0, local_channel, d,
                                      1'b1, 1'b1, 1'b1));
        records.push_back(make_record(start + 24'(FIRST + d), c, 40 + d % 6, 3, 0, d,
                                      local_channel, 1'b1, 1'b0, 1'b0));
      end
    end
    play_directed(records, base, 200);
    check_window("step-0 cuts at every offset of a word on its way");
    expect_errors(16'h0, "ERROR after step-0 cuts at every offset");
    end_test();
  endtask

  // A step-0 gate that cuts a step-0 gate is itself cut 1 to 8 cycles
  // after its start, while the words of both earlier gates are still on their
  // way. The second start comes while returns of the first are still to be
  // skipped. The three gates of a channel count together, so two channels
  // of each partition play at a time. The short spacing sets SPACING.
  task automatic test_cut_of_cut();
    localparam int GAP_COUNT = 7;
    localparam logic [GAP_COUNT-1:0][3:0] GAPS = {4'd8, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1};
    localparam int PHASES  = 4;
    localparam int FIRST   = 40;
    localparam int TRIAL   = 120;
    logic [63:0] records[$];
    logic [23:0] base;

    begin_test("limits_cut_of_cut");
    fresh_state();
    base = schedule_base(1200);
    for (int n = 0; n < GAP_COUNT * PHASES; n++) begin
      int          lane  = n % (2 * PARTS);
      int          c     = (lane / 2) * CPP + 3 * (lane % 2) + (n / 8) % 2;
      int          gap   = int'(GAPS[n / PHASES]);
      int          phase = 2 * (n % PHASES) + gap % 2;
      logic [23:0] first = base + 24'(TRIAL * (n / (2 * PARTS)) + 3 * (lane % 2));
      records.push_back(make_record(first, c, 8 * (n % 4), 8, 0, n % PRESETS, c,
                                    1'b1, 1'b1, 1'b1));
      records.push_back(make_record(first + 24'(FIRST + phase), c, 32 + n % 8, 8, 0, c, n % PRESETS,
                                    1'b1, 1'b0, 1'b0));
      records.push_back(make_record(first + 24'(FIRST + phase + gap), c, 40 + n % 6, 3, 0,
                                    (n + 7) % PRESETS, (c + 5) % PRESETS, 1'b1, 1'b0, 1'b0));
    end
    play_directed(records, base, 200);
    check_window("step-0 cuts of a step-0 cut");
    expect_errors(16'h1 << ERR_SPACING, "ERROR after cuts of cuts");
    end_test();
  endtask

  // Envelope writes to the partitions in the mask, one word a lane beat,
  // from the cycle given for as many cycles. With reads, every other word is
  // read back from the first partition of the mask, so reads wait for the
  // host cycle while writes also take free cycles.
  task automatic host_window(logic [3:0] mask, longint from, int cycles, bit reads);
    int part = 0;
    int a    = 0;
    while (!mask[part]) part++;
    wait_until_cycle(from);
    while (cycle < from + cycles) begin
      env_write(128 + a, mask, random_word());
      if (reads && a % 2 == 1) ask_env(128 + a - 1, part);
      a = (a + 1) % 64;
      while (lanes.beats.size() > 1) @(posedge core_clk);
    end
  endtask

  // Six step-0 gates counted in each partition. In partition 0 four gates
  // play while a fifth is cut, in partition 1 two play while two are cut a
  // cycle or two apart, in partition 2 three are cut within three cycles, and
  // in partition 3 two cuts come in one cycle beside two plain gates. The
  // cuts fall where words of the cut gates are on their way, at two new
  // phases in each round. With host set, the host writes to every partition
  // and reads partition 0 all through, which takes the host cycle that the
  // rule leaves it.
  task automatic test_cut_at_rule(bit host = 1'b0);
    localparam int ROUNDS = 4;
    localparam int ROUND  = 160;
    localparam int CUT    = 24;
    // partition 3 first, gate 0 rightmost
    localparam logic [PARTS-1:0][2:0]      USED = {3'd4, 3'd3, 3'd4, 3'd5};
    localparam logic [PARTS-1:0][4:0]      CUTS = {5'b01010, 5'b00111, 5'b01100, 5'b10000};
    localparam logic [PARTS-1:0][4:0][2:0] LAGS = {{3'd0, 3'd0, 3'd1, 3'd0, 3'd0},
                                                   {3'd0, 3'd0, 3'd2, 3'd1, 3'd0},
                                                   {3'd0, 3'd3, 3'd1, 3'd2, 3'd0},
                                                   {3'd4, 3'd3, 3'd2, 3'd1, 3'd0}};
    logic [63:0] records[$];
    logic [23:0] base;

    begin_test(host ? "limits_cut_rule_host" : "limits_cut_at_rule");
    fresh_state();
    base = schedule_base(1200);
    for (int r = 0; r < ROUNDS; r++) begin
      for (int p = 0; p < PARTS; p++) begin
        for (int x = 0; x < int'(USED[p]); x++) begin
          int          c     = p * CPP + (x + r) % CPP;
          logic [23:0] first = base + 24'(ROUND * r + int'(LAGS[p][x]));
          records.push_back(make_record(first, c, 8 * ((x + r) % 5), 8, 0, (c + r) % PRESETS,
                                        x, 1'b1, 1'b1, 1'b1));
          if (CUTS[p][x])
            records.push_back(make_record(first + 24'(CUT + 2 * r + x % 2), c, 40 + x, 3, 0,
                                          x + r, (c + 3) % PRESETS, 1'b1, 1'b0, 1'b0));
        end
      end
    end
    if (host) begin
      sort_by_start(records, base);
      load_page(0, records);
      lanes.wait_drained();
      start_run(0);
      expect_records(records);
      host_window(4'hF, cycle_at(base) - 60, ROUND * ROUNDS, 1'b1);
      wait_until_cycle(cycle_at(base + 24'(ROUND * ROUNDS)) + 100);
      stop_run();
      collect_replies("envelope reads at the bandwidth rule");
    end else begin
      play_directed(records, base, 200);
    end
    check_window("step-0 cuts at the bandwidth rule");
    expect_errors(16'h0, "ERROR after step-0 cuts at the bandwidth rule");
    end_test();
  endtask

  // Step-0 cuts in partitions 1 and 2 while the host writes envelope words
  // to both and reads them back from partition 1. Two channels of each
  // partition play at a time, four words in 8 cycles, so the host's reads
  // and the writes in free cycles leave the cuts room below the rule.
  task automatic test_cut_host();
    localparam int OFFSETS = 8;
    localparam int FIRST   = 20;
    localparam int TRIAL   = 80;
    localparam int WAVE    = 2;
    logic [63:0] records[$];
    logic [23:0] base;
    int          span;

    begin_test("limits_cut_host");
    fresh_state();
    base = schedule_base(1200);
    for (int p = 1; p <= 2; p++) begin
      for (int local_channel = 0; local_channel < CPP; local_channel++) begin
        int c    = p * CPP + local_channel;
        int wave = local_channel / WAVE;
        for (int d = 0; d < OFFSETS; d++) begin
          logic [23:0] start = base + 24'(TRIAL * (OFFSETS * wave + d) + 3 * (local_channel % WAVE) + p);
          records.push_back(make_record(start, c, 8 * (d % 4), 8, 0, local_channel, d,
                                        1'b1, 1'b1, 1'b1));
          records.push_back(make_record(start + 24'(FIRST + 2 * d + p % 2), c, 40 + d % 6, 3, 0, d,
                                        local_channel, 1'b1, 1'b0, 1'b0));
        end
      end
    end
    span = TRIAL * OFFSETS * ((CPP + WAVE - 1) / WAVE);
    sort_by_start(records, base);
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);
    host_window(4'b0110, cycle_at(base) - 60, span + 60, 1'b1);
    wait_until_cycle(cycle_at(base + 24'(span)) + 100);

    stop_run();
    collect_replies("envelope reads during step-0 cuts");
    check_window("step-0 cuts with envelope writes and reads");
    expect_errors(16'h0, "ERROR after step-0 cuts with host traffic");
    end_test();
  endtask

  // A core reset at a different point of a step-0 cut on each of twelve
  // channels, from 9 cycles before the cutting start to 14 after it in two
  // rounds, so that it meets the fetch with credits taken back and returns
  // still to be skipped. The same cuts must then play right after the
  // reset, without a second one.
  task automatic test_cut_reset();
    localparam int ROUNDS = 2;
    localparam int POINTS = 12;
    localparam int AHEAD  = 400;
    logic [63:0] records[$];
    logic [23:0] base;
    logic [23:0] reset_at;
    logic [31:0] flags;

    begin_test("limits_cut_reset");
    fresh_state();
    for (int r = 0; r < ROUNDS; r++) begin
      records = {};
      base     = schedule_base(800);
      reset_at = base + 24'(AHEAD);
      for (int n = 0; n < POINTS; n++) begin
        int          c   = (n % PARTS) * CPP + 2 * (n / PARTS) + r;
        logic [23:0] cut = reset_at - 24'(POINTS * r + n - 9);
        records.push_back(make_record(cut - 24'(42 + n % 5), c, 8 * (n % 4), 8, 0, n, c,
                                      1'b1, 1'b1, 1'b1));
        records.push_back(make_record(cut, c, 40 + n % 6, 3, 0, c, n, 1'b1, 1'b0, 1'b0));
      end
      sort_by_start(records, base);
      load_page(0, records);
      lanes.wait_drained();
      start_run(0);
      expect_records(records);
      wait_until_cycle(cycle_at(reset_at));
      hold_core_reset(CORE_RESET_MIN);
      sink.clear();
      last_frame_cycle = 0;
      wait_lock($sformatf("core reset in round %0d of step-0 cuts", r));
      read_reg(REG_ERROR, flags);
      if (flags[15:0] & ~(16'h1 << ERR_SKEW))
        fail($sformatf("ERROR shows %s after the core reset during cuts", error_names(flags)));
      if (flags !== 32'h0) reg_write(REG_ERROR, 32'hFFFF_FFFF);
      align_timebase(32'h0000_4000 + 32'(r) * 32'h1000);

      // the same cuts after the reset
      records = {};
      base = schedule_base(800);
      for (int n = 0; n < POINTS; n++) begin
        int          c   = (n % PARTS) * CPP + 2 * (n / PARTS) + r;
        logic [23:0] cut = base + 24'(60 + 2 * n);
        records.push_back(make_record(cut - 24'(42 + n % 5), c, 8 * (n % 4), 8, 0, n, c,
                                      1'b1, 1'b1, 1'b1));
        records.push_back(make_record(cut, c, 40 + n % 6, 3, 0, c, n, 1'b1, 1'b0, 1'b0));
      end
      play_directed(records, base, 200);
      check_window($sformatf("step-0 cuts after the core reset of round %0d", r));
      expect_errors(16'h0, $sformatf("ERROR after the cuts of round %0d", r));
    end
    end_test();
  endtask

  // Heads whose words were fetched ahead, before their start. A step-0 head
  // cuts a step-1 gate whose last word is still queued or whose credit
  // comes back in the fetch's start cycle, so one word of the head is kept
  // and the next can be read in that cycle. The head has eight words, so a
  // credit too many at its start overfills the FIFO. Then a step-1 head
  // fetched ahead after a one-word gate is cut by a step-0 gate while a
  // word kept at its own start is still queued.
  task automatic test_cut_ahead();
    localparam int TRIALS = 28;
    localparam int KEPT   = 16;
    localparam int TRIAL  = 140;
    logic [63:0] records[$];
    logic [23:0] base;

    begin_test("limits_cut_ahead");
    fresh_state();
    base = schedule_base(1200);
    for (int n = 0; n < TRIALS; n++) begin
      int          lane  = n % (2 * PARTS);
      int          c     = (lane / 2) * CPP + 4 * (lane % 2) + (n / 8) % 3;
      int          d     = (n < KEPT) ? n : n - KEPT;
      logic [23:0] first = base + 24'(TRIAL * (n / (2 * PARTS)) + 3 * (lane % 2));
      if (n < KEPT) begin
        records.push_back(make_record(first, c, 40 + d % 6, 3, 1, d, c, 1'b1, 1'b1, 1'b1));
        records.push_back(make_record(first + 24'(20 + d), c, 8 * (d % 5), 8, 0, c, d,
                                      1'b1, 1'b0, 1'b0));
      end else begin
        records.push_back(make_record(first, c, 47 - d, 1, 0, d, c, 1'b1, 1'b1, 1'b1));
        records.push_back(make_record(first + 24'd20, c, 8 * (d % 5), 8, 1, c, d,
                                      1'b1, 1'b1, 1'b0));
        records.push_back(make_record(first + 24'(40 + d), c, 40 + d % 6, 3, 0, d + 1, c,
                                      1'b1, 1'b0, 1'b0));
      end
    end
    play_directed(records, base, 200);
    check_window("cuts of and by heads fetched ahead");
    expect_errors(16'h0, "ERROR after cuts of and by heads fetched ahead");
    end_test();
  endtask

  // A one-word gate cuts a step-0 gate whose words are still being read. It
  // has no continuation word, so its channel fetches the next command ahead
  // while the cut is still urgent, and the age order must let go of it.
  task automatic test_cut_short();
    localparam int TRIALS = 16;
    localparam int TRIAL  = 120;
    logic [63:0] records[$];
    logic [23:0] base;

    begin_test("limits_cut_short");
    fresh_state();
    base = schedule_base(1200);
    for (int n = 0; n < TRIALS; n++) begin
      int          c     = (n % PARTS) * CPP + (n / PARTS) % CPP;
      logic [23:0] first = base + 24'(TRIAL * (n / PARTS));
      records.push_back(make_record(first, c, 8 * (n % 5), 8, 0, n % 8, c, 1'b1, 1'b1, 1'b1));
      records.push_back(make_record(first + 24'(20 + n % 8), c, 47 - n % 6, 1, 0, c, n % 8,
                                    1'b1, 1'b0, 1'b0));
      records.push_back(make_record(first + 24'(48 + n % 8), c, 40 + (n + 3) % 6, 3, 0, (n + 1) % 8, c,
                                    1'b1, 1'b0, 1'b0));
    end
    play_directed(records, base, 200);
    check_window("one-word cuts followed by heads fetched ahead");
    expect_errors(16'h0, "ERROR after one-word cuts");
    end_test();
  endtask

  // Tags count every command of a channel in four bits, dropped ones too,
  // so after thirteen or more QUEUE_DROPs a live command can carry the tag of
  // a gate being cut. First the cutting gate itself has the cut gate's tag,
  // four phases of the cut. Then a command pushed in the fetch's start cycle
  // has it, at eight phases of the cut gate, and the cut gate's word that
  // reaches the channel at its start is live for that command. The cutting
  // gates must play their own words.
  task automatic test_tag_alias_cut();
    localparam int STAGGER = 40;
    logic [63:0] records[$];
    logic [63:0] played[$];
    logic [23:0] base;
    logic [23:0] at;
    int          n = 0;

    begin_test("limits_tag_alias_cut");
    fresh_state();
    base = schedule_base(1200);
    for (int v = 0; v < 4; v++, n++) begin
      int c = (n % PARTS) * CPP + 1 + n / PARTS;
      at = base + 24'(STAGGER * n);
      played.push_back(make_record(at, c, 47, 1, 0, n, c, 1'b1, 1'b1, 1'b1));
      played.push_back(make_record(at + 24'd1, c, 0, 8, 0, c, n, 1'b1, 1'b1, 1'b0));
      records.push_back(played[played.size() - 2]);
      records.push_back(played[played.size() - 1]);
      for (int k = 0; k < 15; k++)
        records.push_back(make_record(at + 24'(2 + k), c, 20, 4, 0, k, k, 1'b1, 1'b1, 1'b1));
      played.push_back(make_record(at + 24'(41 + v), c, 8 + 8 * (v % 3), 8, 0, n + 1, c,
                                   1'b1, 1'b0, 1'b0));
      records.push_back(played[played.size() - 1]);
    end
    for (int g = 0; g < 8; g++, n++) begin
      int c = (n % PARTS) * CPP + 1 + n / PARTS;
      at = base + 24'(STAGGER * 4 + 2 * STAGGER * g + 60);
      played.push_back(make_record(at - 24'(44 + g), c, 32, 8, 0, g, c, 1'b1, 1'b1, 1'b1));
      played.push_back(make_record(at, c, 8, 8, 0, c, g, 1'b1, 1'b0, 1'b0));
      played.push_back(make_record(at + 24'd10, c, 16, 8, 0, g + 1, c, 1'b1, 1'b0, 1'b0));
      records.push_back(played[played.size() - 3]);
      records.push_back(played[played.size() - 2]);
      records.push_back(played[played.size() - 1]);
      for (int k = 0; k < 13; k++)
        records.push_back(make_record(at + 24'(11 + 2 * k), c, 20, 4, 0, k, k, 1'b1, 1'b1, 1'b1));
      played.push_back(make_record(at + 24'd40, c, 24, 8, 0, g + 2, c, 1'b1, 1'b0, 1'b0));
      records.push_back(played[played.size() - 1]);
    end
    sort_by_start(records, base);
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    expect_records(played);
    wait_until_cycle(cycle_at(at) + 300);
    stop_run();
    check_window("cuts whose tags alias a live command");
    expect_errors((16'h1 << ERR_SPACING) | (16'h1 << ERR_QUEUE_DROP),
                  "ERROR after cuts whose tags alias a live command");
    end_test();
  endtask

  // A playing step-0 gate cut by start-now records in quick succession,
  // which take back credits while the returns of the earlier starts are
  // still due. Each start-now record follows a one-word gate in another
  // partition whose dispatch times it. The cut gate and every start-now
  // gate but the last have envelopes of zeros, so the pins show zero
  // whichever cycle they start in, and the last is placed by its samples.
  // The last trial adds two on-time starts two cycles apart ahead of two
  // start-now ones.
  task automatic test_cut_late();
    localparam int ZERO  = 48;
    localparam int TRIAL = 160;
    // dispatch offsets of the start-now records, trial 0 rightmost
    localparam logic [4:0][2:0][3:0] PUSHES = {{4'd0, 4'd2, 4'd0}, {4'd8, 4'd5, 4'd0},
                                               {4'd7, 4'd4, 4'd0}, {4'd4, 4'd2, 4'd0},
                                               {4'd5, 4'd3, 4'd0}};
    logic [63:0] records[$];
    logic [63:0] ontime[$];
    logic [63:0] last[$];
    logic [23:0] base;
    logic [23:0] past;
    longint      earliest = -1;

    begin_test("limits_cut_late");
    fresh_state();
    for (int a = ZERO; a < ZERO + 8; a++) env_write(a, 4'hF, '0);
    base = schedule_base(1200);
    past = base - 24'd600;
    for (int t = 0; t < 5; t++) begin
      int          c     = (t % 3) * CPP + 2;
      int          lates = (t == 4) ? 2 : 3;
      logic [23:0] first = base + 24'(TRIAL * t);
      logic [23:0] push  = first + 24'd34;
      records.push_back(make_record(first, c, ZERO, 8, 0, t, c, 1'b1, 1'b1, 1'b1));
      ontime.push_back(records[records.size() - 1]);
      if (t == 4) begin
        records.push_back(make_record(first + 24'd38, c, ZERO, 8, 0, t, c, 1'b0, 1'b0, 1'b0));
        records.push_back(make_record(first + 24'd40, c, ZERO, 8, 0, t, c, 1'b0, 1'b0, 1'b0));
        ontime.push_back(records[records.size() - 2]);
        ontime.push_back(records[records.size() - 1]);
        push = first + 24'd40;
      end
      for (int k = 0; k < lates; k++) begin
        logic [23:0] paced = push + 24'(PUSHES[t][k]);
        records.push_back(make_record(paced + 24'd40, 3 * CPP + k, 47, 1, 0, k, t, 1'b1, 1'b1, 1'b1));
        ontime.push_back(records[records.size() - 1]);
        if (k < lates - 1) begin
          records.push_back(make_record(past, c, ZERO, 8, 0, k, t, 1'b0, 1'b0, 1'b0));
        end else begin
          records.push_back(make_record(past, c, 8 * t, 8, 0, k + t, t + 7, 1'b1, 1'b1, 1'b1));
          last.push_back(records[records.size() - 1]);
        end
      end
    end
    load_page(0, records);
    lanes.wait_drained();
    if (cycle_at(base) - cycle < 300) fail("start-now page loaded too late for its first start");
    start_run(0);
    expect_records(ontime);
    expect_records(last, 1'b1, 2, cycle_at(base));
    wait_until_cycle(cycle_at(base + 24'(5 * TRIAL)) + 200);
    stop_run();
    check_window("step-0 gates cut by start-now records");
    foreach (monitor.late_events[i])
      if (monitor.late_events[i].group == 2 && monitor.late_events[i].placed < 0)
        fail($sformatf("start-now gate on channel %0d never seen", monitor.late_events[i].channel));
    expect_errors((16'h1 << ERR_LATE) | (16'h1 << ERR_SPACING),
                  "ERROR after cuts by start-now records");
    end_test();
  endtask

  // ==========================================================================
  // Review cases of step-0 cuts at the rule
  // ==========================================================================

  // Envelope reads wait for the host slot, and the lanes bring them faster
  // than the slots take them, so a burst of eight keeps one queued at the
  // fetch in eight host slots from the first one's arrival. A steady stream
  // leaves a slot free now and then, because the reply port takes four
  // cycles for each read and at most 32 reply words may be outstanding.
  task automatic host_read_bursts(int part, longint at[$], int reads = 8);
    foreach (at[i]) begin
      while (cycle < at[i]) begin
        check_traffic_replies();
        @(posedge core_clk);
      end
      for (int k = 0; k < reads; k++) begin
        while (lanes.beats.size() > 0 || reply_checks.size() > REPLY_DEPTH - 4) begin
          check_traffic_replies();
          @(posedge core_clk);
        end
        ask_env((i + k) % SHAPES, part);
      end
    end
  endtask

  // Largest load of the bandwidth rule in eighths of a word per 8 cycles,
  // taken in every cycle in which a gate begins to count. A gate counts
  // from 40 cycles before its start to its last sample, which is the one
  // before the next start on its channel.
  function automatic int rule_peak(logic [63:0] records[$], logic [23:0] base);
    int count_from [$];
    int count_end  [$];
    int peak = 0;

    foreach (records[i]) begin
      record_t gate  = records[i];
      int      start = int'(24'(gate.start - base));
      count_from.push_back(start - LOOKAHEAD);
      count_end.push_back(start + record_cycles(gate));
      foreach (records[j]) begin
        record_t other = records[j];
        int      next  = int'(24'(other.start - base));
        if (other.channel == gate.channel && next > start && next < count_end[i])
          count_end[i] = next;
      end
    end

    foreach (records[i]) begin
      record_t gate = records[i];
      int      load = 0;
      foreach (records[j]) begin
        record_t other = records[j];
        if (int'(other.channel) / CPP == int'(gate.channel) / CPP &&
            count_from[j] <= count_from[i] && count_from[i] < count_end[j])
          load += 8 >> other.step;
      end
      if (load > peak) peak = load;
    end
    return peak;
  endfunction

  // A gate that misses word k ends at sample 8k*2**s-1, where the channel
  // would load it. The first sample at the pins that differs from the
  // reference tells which word that was.
  function automatic int note_ends(logic [63:0] watched[$], string labels[$]);
    int ended = 0;
    foreach (watched[i]) begin
      record_t gate  = watched[i];
      longint  first = cycle_at(gate.start);
      int      c     = int'(gate.channel);
      for (int m = 0; m < record_cycles(gate); m++) begin
        if (monitor.observed[c][int'(first + START_LATENCY + m) & monitor.RING_MASK] !==
            monitor.expected[c][int'(first + m) & monitor.RING_MASK]) begin
          $display("%0t NOTE [%s] %s: channel %0d gate of cycle %0d ended at sample %0d, word %0d missing, pin cycle %0d",
                   $time, test_name, labels[i], c, first, m, (m + 1) / (8 << gate.step),
                   first + START_LATENCY + m);
          ended++;
          break;
        end
      end
    end
    return ended;
  endfunction

  // Each cut gets a burst of reads to its partition that reaches the fetch
  // about ten cycles before the cut, so every host slot from there to some
  // twenty cycles after it is taken.
  task automatic play_review(logic [63:0] records[$], logic [23:0] base, int part,
                             logic [23:0] cuts[$], logic [63:0] watched[$],
                             string labels[$], string what);
    localparam int EARLY = 36;
    longint bursts[$];
    int     peak = rule_peak(records, base);
    int     ended;

    $display("%0t NOTE [%s] %0d gates, largest load %0d/8 words per 8 cycles", $time, test_name,
             records.size(), peak);
    if (peak > 48) fail($sformatf("%s: schedule over the bandwidth rule (%0d/8 words)", what, peak));
    foreach (cuts[i]) bursts.push_back(cycle_at(cuts[i]) - EARLY);

    sort_by_start(records, base);
    load_page(0, records);
    lanes.wait_drained();
    if (cycle_at(base) - cycle < 300) fail("directed page loaded too late for its first start");
    start_run(0);
    expect_records(records);
    host_read_bursts(part, bursts);
    wait_until_cycle(cycle_at(records[records.size() - 1][63:40]) + 200);
    stop_run();

    collect_replies($sformatf("envelope reads during %s", what));
    check_window(what);
    ended = note_ends(watched, labels);
    $display("%0t NOTE [%s] %0d of %0d watched gates ended early", $time, test_name, ended,
             watched.size());
    expect_errors(16'h0, $sformatf("ERROR after %s", what));
  endtask

  // A step-0 gate cuts a step-0 gate whose words are still being read, and
  // one-word gates on three other channels of the partition are dispatched
  // in the three cycles after the cut. The cutting gate's first continuation
  // word must be read within five cycles of its start, ahead of the three
  // first words and beside up to two host slots. Four gates count. The
  // trials shift by one cycle against the host slot and put the cut 24 to
  // 31 cycles into the cut gate.
  task automatic test_review_h1(int part = 1, string name = "limits_review_h1");
    localparam int TRIALS = 32;
    localparam int TRIAL  = 100;
    logic [63:0] records[$];
    logic [63:0] watched[$];
    logic [23:0] cuts[$];
    string       labels[$];
    logic [23:0] base;

    begin_test(name);
    fresh_state();
    base = schedule_base(1000);
    for (int n = 0; n < TRIALS; n++) begin
      int          c   = part * CPP;
      int          d   = n / 4;
      logic [23:0] cut = base + 24'(TRIAL * n + 60 + n % 4);
      records.push_back(make_record(cut - 24'(24 + d), c, 8 * (d % 4), 8, 0, n % PRESETS, c,
                                    1'b1, 1'b1, 1'b1));
      records.push_back(make_record(cut, c, 40 + d % 6, 3, 0, c, n % PRESETS, 1'b1, 1'b0, 1'b0));
      watched.push_back(records[records.size() - 1]);
      for (int k = 0; k < 3; k++)
        records.push_back(make_record(cut + 24'(40 + k), c + 1 + k, 47 - k, 1, 0, k, n % PRESETS,
                                      1'b1, 1'b1, 1'b1));
      cuts.push_back(cut);
      labels.push_back($sformatf("shift %0d, offset %0d", n % 4, d));
    end
    play_review(records, base, part, cuts, watched, labels, "step-0 cuts beside three first words");
    end_test();
  endtask

  // A step-2 gate has both continuation words queued when a step-0 gate
  // cuts it, so the new head was fetched ahead without a word read. It
  // starts with both credits as the youngest gate, and its first
  // continuation word must be read ahead of those of four step-0 gates that
  // play on the other channels. Rule at 5.25. The trials shift by one cycle
  // against the host slot and put the cut 40 to 47 cycles after the first
  // of the four starts.
  task automatic test_review_h2();
    localparam int PART   = 1;
    localparam int TRIALS = 32;
    localparam int TRIAL  = 120;
    logic [63:0] records[$];
    logic [63:0] watched[$];
    logic [23:0] cuts[$];
    string       labels[$];
    logic [23:0] base;

    begin_test("limits_review_h2");
    fresh_state();
    base = schedule_base(1000);
    for (int n = 0; n < TRIALS; n++) begin
      int          c     = PART * CPP;
      int          d     = n / 4;
      logic [23:0] first = base + 24'(TRIAL * n + n % 4);
      logic [23:0] cut   = first + 24'(40 + d);
      for (int j = 0; j < 4; j++)
        records.push_back(make_record(first + 24'(j), c + 1 + j, 8 * j, 9, 0, j, n % PRESETS,
                                      1'b1, 1'b1, 1'b1));
      records.push_back(make_record(cut - 24'd20, c, 40, 3, 2, n % PRESETS, c, 1'b1, 1'b1, 1'b1));
      records.push_back(make_record(cut, c, 44 - d % 4, 3, 0, c, n % PRESETS, 1'b1, 1'b0, 1'b0));
      watched.push_back(records[records.size() - 1]);
      cuts.push_back(cut);
      labels.push_back($sformatf("shift %0d, offset %0d", n % 4, d));
    end
    play_review(records, base, PART, cuts, watched, labels, "step-0 cuts of gates whose words are queued");
    end_test();
  endtask

  // A step-0 gate cuts a step-2 gate whose last word is still to be read,
  // beside four step-0 gates, a step-1 and a step-2 gate, so that the rule
  // is met at 6 when the cutting gate begins to count. The cutting gate is
  // the youngest, and its second continuation word must be read ahead of
  // the older gates, each ready again after a word period. The trials
  // shift by one cycle against the host slot and put the cut 20 to 27
  // cycles into the cut gate.
  task automatic test_review_h3();
    localparam int PART   = 1;
    localparam int TRIALS = 32;
    localparam int TRIAL  = 128;
    logic [63:0] records[$];
    logic [63:0] watched[$];
    logic [23:0] cuts[$];
    string       labels[$];
    logic [23:0] base;

    begin_test("limits_review_h3");
    fresh_state();
    base = schedule_base(1000);
    for (int n = 0; n < TRIALS; n++) begin
      int          c     = PART * CPP;
      int          d     = n / 4;
      logic [23:0] first = base + 24'(TRIAL * n + n % 4);
      logic [23:0] cut   = first + 24'(30 + d);
      for (int j = 0; j < 4; j++)
        records.push_back(make_record(first + 24'(j), c + 1 + j, 8 * j, 10, 0, j, n % PRESETS,
                                      1'b1, 1'b1, 1'b1));
      records.push_back(make_record(first + 24'd4, c + 5, 32, 5, 1, 5, n % PRESETS, 1'b1, 1'b1, 1'b1));
      records.push_back(make_record(first + 24'd5, c + 6, 37, 2, 2, 6, n % PRESETS, 1'b1, 1'b1, 1'b1));
      records.push_back(make_record(first + 24'd10, c, 40, 4, 2, n % PRESETS, c, 1'b1, 1'b1, 1'b1));
      records.push_back(make_record(cut, c, 44 - d % 4, 4, 0, c, n % PRESETS, 1'b1, 1'b0, 1'b0));
      watched.push_back(records[records.size() - 1]);
      cuts.push_back(cut);
      labels.push_back($sformatf("shift %0d, offset %0d", n % 4, d));
    end
    play_review(records, base, PART, cuts, watched, labels, "step-0 cuts beside older gates at the rule");
    end_test();
  endtask

  // Step-0 cuts on two channels one cycle apart, each of a step-0 gate whose
  // words are still being read, and one-word gates on two other channels
  // dispatched in the two cycles after the second cut. The earlier cut needs
  // its first continuation word a cycle sooner than the later one and must
  // be read first. Four gates count. The trials shift by one cycle against
  // the host slot and put the cuts 24 to 31 cycles into the cut gates.
  task automatic test_review_h4();
    localparam int PART   = 1;
    localparam int TRIALS = 32;
    localparam int TRIAL  = 100;
    logic [63:0] records[$];
    logic [63:0] watched[$];
    logic [23:0] cuts[$];
    string       labels[$];
    logic [23:0] base;

    begin_test("limits_review_h4");
    fresh_state();
    base = schedule_base(1000);
    for (int n = 0; n < TRIALS; n++) begin
      int          c   = PART * CPP;
      int          d   = n / 4;
      logic [23:0] cut = base + 24'(TRIAL * n + 60 + n % 4);
      for (int k = 0; k < 2; k++) begin
        records.push_back(make_record(cut + 24'(k) - 24'(24 + d), c + k, 8 * (d % 4), 8, 0, k,
                                      n % PRESETS, 1'b1, 1'b1, 1'b1));
        records.push_back(make_record(cut + 24'(k), c + k, 40 + k, 3, 0, n % PRESETS, k,
                                      1'b1, 1'b0, 1'b0));
        watched.push_back(records[records.size() - 1]);
        labels.push_back($sformatf("shift %0d, offset %0d, cut %0d", n % 4, d, k + 1));
      end
      for (int k = 0; k < 2; k++)
        records.push_back(make_record(cut + 24'(41 + k), c + 2 + k, 47 - k, 1, 0, k, n % PRESETS,
                                      1'b1, 1'b1, 1'b1));
      cuts.push_back(cut);
    end
    play_review(records, base, PART, cuts, watched, labels, "two step-0 cuts a cycle apart");
    end_test();
  endtask

  // Step-0 cuts on two channels in one cycle, each of a step-0 gate whose
  // words are still being read, so that nothing is fetched ahead, beside a
  // step-0 gate that plays on and three one-word gates whose first words are
  // requested six to eight cycles after the cuts. Six gates count. After a
  // host slot the later cutting gate is read one cycle before its last, and
  // where a first word waits, the gate must be pressed at a count of 3. The
  // trials shift by one cycle against the host slot and move the playing
  // gate over eight phases.
  task automatic test_review_l1();
    localparam int PART   = 1;
    localparam int TRIALS = 32;
    localparam int TRIAL  = 120;
    logic [63:0] records[$];
    logic [63:0] watched[$];
    logic [23:0] cuts[$];
    string       labels[$];
    logic [23:0] base;

    begin_test("limits_review_l1");
    fresh_state();
    base = schedule_base(1000);
    for (int n = 0; n < TRIALS; n++) begin
      int          c   = PART * CPP;
      int          e   = n / 4;
      logic [23:0] cut = base + 24'(TRIAL * n + 60 + n % 4);
      records.push_back(make_record(cut - 24'(32 + e), c + 2, 16, 8, 0, 2, n % PRESETS, 1'b1, 1'b1, 1'b1));
      for (int k = 0; k < 2; k++) begin
        records.push_back(make_record(cut - 24'd24, c + k, 8 * k, 8, 0, k, n % PRESETS, 1'b1, 1'b1, 1'b1));
        records.push_back(make_record(cut, c + k, 40 + k, 3, 0, n % PRESETS, k, 1'b1, 1'b0, 1'b0));
        watched.push_back(records[records.size() - 1]);
        labels.push_back($sformatf("shift %0d, phase %0d, cut %0d", n % 4, e, k + 1));
      end
      for (int k = 0; k < 3; k++)
        records.push_back(make_record(cut + 24'(46 + k), c + 3 + k, 47 - k, 1, 0, 3, n % PRESETS,
                                      1'b1, 1'b1, 1'b1));
      cuts.push_back(cut);
    end
    play_review(records, base, PART, cuts, watched, labels, "two step-0 cuts in one cycle at the rule");
    end_test();
  endtask

  // The review cases with start-now records, which the page holds in
  // dispatch order behind the timed record that times them. Each start-now
  // gate plays a zero envelope, so the pins show zero whichever cycle it
  // starts in, and the rule is summed with it at its dispatch.
  task automatic play_review_now(logic [63:0] records[$], logic [63:0] counted[$],
                                 logic [23:0] base, int part, logic [23:0] cuts[$],
                                 logic [63:0] watched[$], string labels[$], string what);
    localparam int EARLY = 36;
    logic [63:0] timed[$];
    longint      bursts[$];
    int          peak = rule_peak(counted, base);
    int          ended;

    $display("%0t NOTE [%s] %0d gates, largest load %0d/8 words per 8 cycles", $time, test_name,
             counted.size(), peak);
    if (peak > 48) fail($sformatf("%s: schedule over the bandwidth rule (%0d/8 words)", what, peak));
    foreach (cuts[i]) bursts.push_back(cycle_at(cuts[i]) - EARLY);
    foreach (records[i])
      if (24'(records[i][63:40] - base) < 24'h800000) timed.push_back(records[i]);

    load_page(0, records);
    lanes.wait_drained();
    if (cycle_at(base) - cycle < 300) fail("directed page loaded too late for its first start");
    start_run(0);
    expect_records(timed);
    host_read_bursts(part, bursts);
    wait_until_cycle(cycle_at(timed[timed.size() - 1][63:40]) + 200);
    stop_run();

    collect_replies($sformatf("envelope reads during %s", what));
    check_window(what);
    ended = note_ends(watched, labels);
    $display("%0t NOTE [%s] %0d of %0d watched gates ended early", $time, test_name, ended,
             watched.size());
    expect_errors(16'h1 << ERR_LATE, $sformatf("ERROR after %s", what), 16'h1 << ERR_SPACING);
  endtask

  // A step-0 gate cuts a step-0 gate whose words are still being read, so
  // nothing is fetched ahead, and the first words of three start-now records
  // for other channels of the partition are requested in the three cycles
  // after the fetch starts it. A one-word gate of partition 3 dispatched
  // 40 cycles ahead of the cut times them. A step-0 gate plays beside them,
  // so the rule is met at 6. The start-now first words must wait for the
  // cutting gate's first continuation word. The trials shift by one cycle
  // against the host slot and put the cut 24 to 31 cycles into the cut gate.
  task automatic test_review_l3();
    localparam int PART   = 1;
    localparam int TRIALS = 32;
    localparam int TRIAL  = 100;
    localparam int ZERO   = 48;
    logic [63:0] records[$];
    logic [63:0] counted[$];
    logic [63:0] watched[$];
    logic [23:0] cuts[$];
    string       labels[$];
    logic [23:0] base;
    logic [23:0] past;

    begin_test("limits_review_l3");
    fresh_state();
    for (int a = ZERO; a < ZERO + 8; a++) env_write(a, 4'hF, '0);
    base = schedule_base(1000);
    past = base - 24'd600;
    for (int n = 0; n < TRIALS; n++) begin
      int          c     = PART * CPP;
      int          d     = n / 4;
      logic [23:0] cut   = base + 24'(TRIAL * n + 60 + n % 4);
      records.push_back(make_record(cut - 24'd32, c + 4, 16, 8, 0, 4, n % PRESETS, 1'b1, 1'b1, 1'b1));
      records.push_back(make_record(cut - 24'(24 + d), c, 8 * (d % 4), 8, 0, n % PRESETS, c,
                                    1'b1, 1'b1, 1'b1));
      records.push_back(make_record(cut, c, 40 + d % 6, 3, 0, c, n % PRESETS, 1'b1, 1'b0, 1'b0));
      watched.push_back(records[records.size() - 1]);
      records.push_back(make_record(cut + 24'd40, 3 * CPP, 47, 1, 0, 0, n % PRESETS, 1'b1, 1'b1, 1'b1));
      counted.push_back(records[records.size() - 4]);
      counted.push_back(records[records.size() - 3]);
      counted.push_back(records[records.size() - 2]);
      for (int k = 0; k < 3; k++) begin
        records.push_back(make_record(past, c + 1 + k, ZERO, 1, 0, k, n % PRESETS, 1'b0, 1'b0, 1'b0));
        counted.push_back(make_record(cut, c + 1 + k, ZERO, 1, 0, k, n % PRESETS, 1'b0, 1'b0, 1'b0));
      end
      cuts.push_back(cut);
      labels.push_back($sformatf("shift %0d, offset %0d", n % 4, d));
    end
    play_review_now(records, counted, base, PART, cuts, watched, labels,
                    "step-0 cuts beside three start-now first words");
    end_test();
  endtask

  // ==========================================================================
  // Overload switch
  // ==========================================================================

  // Mixed steps exactly at the rule, and a next gate whose first word is
  // read while the partition is over the rule or while its lost gate still
  // reads. Only the fetch's checks see the order of first words there and
  // the count of the load. Then six step-0 gates beside a step-5 gate,
  // which the overload test leaves out, and a youngest step-1 gate over the
  // rule, whose late mark waits for its tick.
  task automatic test_overload_switch();
    play_burst_cases("tests/cases/bursts/switch.txt", "limits_mixed_at_rule", 1'b0);
    play_burst_cases("tests/cases/bursts/switch.txt", "limits_next_over_rule", 1'b1);
    play_burst_cases("tests/cases/bursts/steps.txt", "limits_step5_beside_rule", 1'b0);
    play_burst_cases("tests/cases/bursts/steps.txt", "limits_step1_lost", 1'b1);
  endtask

  // ==========================================================================
  // Pending steps, first words and short leads
  // ==========================================================================

  // The step-0 cuts of limits_review_h3 in partition 2, with the step-1
  // and step-2 gates swapped and longer, so that both still have words to
  // read at the cut. The dispatch sends the step-2 gate on channel 6 right
  // after a step-0 gate, and the step-1 gate on channel 5 takes the second
  // waiting slot in every other trial. The fetch's load stays at 92/16
  // words only while each pending gate keeps its own step. Counted at step
  // 0, either gate lifts it over the rule, and the age order loses the
  // cutting gate's word as on the 1.2 RTL.
  task automatic test_pending_step();
    localparam int PART   = 2;
    localparam int TRIALS = 32;
    localparam int TRIAL  = 150;
    logic [63:0] records[$];
    logic [63:0] watched[$];
    logic [23:0] cuts[$];
    string       labels[$];
    logic [23:0] base;

    begin_test("limits_pending_step");
    fresh_state();
    base = schedule_base(1000);
    for (int n = 0; n < TRIALS; n++) begin
      int          c     = PART * CPP;
      int          d     = n / 4;
      logic [23:0] first = base + 24'(TRIAL * n + n % 4);
      logic [23:0] cut   = first + 24'(30 + d);
      for (int j = 0; j < 4; j++)
        records.push_back(make_record(first + 24'(j), c + 1 + j, 8 * j, 10, 0, j, n % PRESETS,
                                      1'b1, 1'b1, 1'b1));
      records.push_back(make_record(first + 24'd4, c + 6, 36, 4, 2, 6, n % PRESETS, 1'b1, 1'b1, 1'b1));
      records.push_back(make_record(first + 24'd5, c + 5, 32, 7, 1, 5, n % PRESETS, 1'b1, 1'b1, 1'b1));
      records.push_back(make_record(first + 24'd10, c, 40, 4, 2, n % PRESETS, c, 1'b1, 1'b1, 1'b1));
      records.push_back(make_record(cut, c, 44 - d % 4, 4, 0, c, n % PRESETS, 1'b1, 1'b0, 1'b0));
      watched.push_back(records[records.size() - 1]);
      cuts.push_back(cut);
      labels.push_back($sformatf("shift %0d, offset %0d", n % 4, d));
    end
    play_review(records, base, PART, cuts, watched, labels, "step-0 cuts beside pending gates of other steps");
    end_test();
  endtask

  // Timed records accepted 12 to 20 cycles ahead beside step-0 gates at the
  // rule. Their first words must be read in time for the channel's start,
  // and no gate may lose a word.
  task automatic test_short_lead();
    play_burst_cases("tests/cases/bursts/lead.txt", "limits_short_lead", 1'b0);
  endtask

  // The cuts of limits_review_h1 in partition 2, in sign-off's limits. The
  // three first words are far from their need, and each must wait while
  // the cutting gate is pressed.
  task automatic test_first_words();
    test_review_h1(2, "limits_first_words");
  endtask

  // Two slow gates whose credits come back in one cycle, both with more
  // than 63 cycles in hand
  task automatic test_slow_order();
    play_burst_cases("tests/cases/bursts/slow.txt", "limits_slow_order", 1'b0);
  endtask

  task automatic run_limits();
    prepare_playback();
    test_tag_reuse();
    test_cut_phases();
    test_cut_step0();
    test_cut_of_cut();
    test_cut_at_rule();
    test_cut_host();
    test_cut_reset();
    test_cut_ahead();
    test_cut_short();
    test_cut_late();
    test_cut_at_rule(1'b1);

    // The tag alias of an open finding fails on the 1.3 RTL, a limit that
    // the Interface Specification states (section 8, note 1), and runs only
    // with +open. The review's step-0 cuts at the rule pass on the need
    // order and run only with +review. The cases of the overload switch run
    // only with +switch. All three are left out of sign-off's runs, which
    // must end within the default watchdog of 150 us.
    if ($test$plusargs("open")) begin
      test_tag_alias_cut();
    end
    if ($test$plusargs("review")) begin
      test_review_h1();
      test_review_h2();
      test_review_h3();
      test_review_h4();
    end
    test_bursts();
    test_pending_step();
    test_first_words();
    if ($test$plusargs("switch")) test_overload_switch();
    if ($test$plusargs("review")) begin
      test_short_lead();
      test_slow_order();
      test_review_l1();
      test_review_l3();
    end
  endtask
