// ============================================================================
// tests_limits.svh -- reused tags and cuts at every word offset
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

  task automatic run_limits();
    prepare_playback();
    test_tag_reuse();
    test_cut_phases();
  endtask
