// ============================================================================
// tests_bursts.svh -- start bursts and the envelope bandwidth rule
// ============================================================================

  // ==========================================================================
  // Case files
  // ==========================================================================

  typedef struct {
    string name;
    int    part;
    int    channel;
    int    offset;
    int    step;
    int    words;
    int    writes_from;
    int    writes_to;
    bit    underrun;
  } burst_gate_t;

  task automatic read_burst_cases(string path, output burst_gate_t gates[$]);
    int    file;
    string text;
    gates = {};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    while ($fgets(text, file)) begin
      burst_gate_t gate;
      string       outcome;
      int          fields;
      if (text.len() < 2 || text[0] == "#") continue;
      fields = $sscanf(text, "%s %d %d %d %d %d %d %d %s", gate.name, gate.part, gate.channel,
                       gate.offset, gate.step, gate.words, gate.writes_from, gate.writes_to,
                       outcome);
      if (fields != 9 || !(outcome inside {"play", "underrun"})) begin
        fail($sformatf("%s: line not read: %s", path, text));
        continue;
      end
      gate.underrun = (outcome == "underrun");
      gates.push_back(gate);
    end
    $fclose(file);
    if (gates.size() == 0) fail($sformatf("case file %s holds no gate", path));
  endtask

  // ==========================================================================
  // Playback of a case file
  // ==========================================================================

  // Plays the schedules of a file that expect no loss, or with lossy set
  // those that expect one, each in a window of its own with room for its
  // writes ahead of the first start. ERROR is read after each schedule. A
  // lossy schedule's gates are judged one by one as lone gates, so the gate
  // marked underrun must end early and every other one must play in full.
  task automatic play_burst_cases(string path, string name, bit lossy);
    localparam int GAP = 160;
    burst_gate_t cases[$];
    burst_gate_t gates[$];
    string       names[$];
    bit          lossy_name[string];
    longint      starts[string];
    int          spans[string];
    logic [63:0] records[$];
    logic [31:0] frequency[CHANNELS];
    logic [23:0] base;
    int          at = 0;

    begin_test(name);
    read_burst_cases(path, cases);
    foreach (cases[i]) begin
      if (!lossy_name.exists(cases[i].name)) lossy_name[cases[i].name] = 1'b0;
      if (cases[i].underrun) lossy_name[cases[i].name] = 1'b1;
    end
    foreach (cases[i])
      if (lossy_name[cases[i].name] == lossy) gates.push_back(cases[i]);
    if (gates.size() == 0) begin
      fail($sformatf("%s holds no %s schedule", path, lossy ? "lossy" : "lossless"));
      end_test();
      return;
    end
    fresh_state();
    foreach (frequency[c]) frequency[c] = '0;

    foreach (gates[i]) begin
      int span = gates[i].offset + 8 * gates[i].words * (1 << gates[i].step);
      if (!spans.exists(gates[i].name)) begin
        names.push_back(gates[i].name);
        spans[gates[i].name] = 0;
      end
      if (span > spans[gates[i].name]) spans[gates[i].name] = span;
    end
    foreach (names[i]) begin
      starts[names[i]] = at;
      at += spans[names[i]] + GAP;
    end

    base = schedule_base(3000);
    foreach (gates[i])
      records.push_back(make_record(base + 24'(starts[gates[i].name] + gates[i].offset),
                                    gates[i].part * CPP + gates[i].channel, 0, gates[i].words,
                                    gates[i].step, $urandom_range(PRESETS - 1, 0),
                                    $urandom_range(PRESETS - 1, 0), 1'b1, 1'b1, 1'b1));
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);

    if (lossy) begin
      foreach (records[i]) begin
        record_t record = records[i];
        monitor.add_short_gate(cycle_at(record.start), record,
                               preset_model[0][record.phase_index],
                               preset_model[1][record.detune_index],
                               frequency[record.channel]);
        frequency[record.channel] = {preset_model[1][record.detune_index], 4'b0};
      end
    end else begin
      expect_records(records);
    end

    foreach (names[i]) begin
      longint first = cycle_at(base + 24'(starts[names[i]]));
      int     part = 0;
      int     writes_from = 0;
      int     writes_to = 0;
      foreach (gates[j]) begin
        if (gates[j].name != names[i]) continue;
        part        = gates[j].part;
        writes_from = gates[j].writes_from;
        writes_to   = gates[j].writes_to;
      end
      wait_until_cycle(first + writes_from);
      for (int a = 0; cycle < first + writes_to; a = (a + 1) % 64) begin
        env_write(128 + a, 4'(1 << part), random_word());
        while (lanes.beats.size() > 1) @(posedge core_clk);
      end
      wait_until_cycle(first + spans[names[i]] + 20);
      expect_errors(lossy ? (16'h1 << ERR_UNDERRUN) : 16'h0,
                    $sformatf("ERROR after schedule %s", names[i]));
    end
    stop_run();

    if (lossy) begin
      wait_cycles(START_LATENCY + 20);
      monitor.short_request = 1'b1;
      wait (!monitor.short_request);
      foreach (gates[i]) begin
        int span = 8 * gates[i].words * (1 << gates[i].step);
        int cut  = monitor.short_ends[i];
        if (gates[i].underrun && !(cut >= 0 && cut < span))
          fail($sformatf("%s: channel %0d of partition %0d played in full, expected UNDERRUN",
                         gates[i].name, gates[i].channel, gates[i].part));
        if (!gates[i].underrun && cut >= 0)
          fail($sformatf("%s: channel %0d of partition %0d ended at sample %0d of %0d",
                         gates[i].name, gates[i].channel, gates[i].part, cut, span));
      end
      monitor.forget();
    end else begin
      check_window(name);
    end
    end_test();
  endtask

  task automatic test_bursts();
    play_burst_cases("tests/cases/bursts/schedules.txt", "limits_start_bursts", 1'b0);
    play_burst_cases("tests/cases/bursts/boundary.txt", "limits_at_rule", 1'b0);
    play_burst_cases("tests/cases/bursts/boundary.txt", "limits_over_rule", 1'b1);
    play_burst_cases("tests/cases/bursts/youngest.txt", "limits_youngest_at_rule", 1'b0);
    play_burst_cases("tests/cases/bursts/lost.txt", "limits_youngest_lost", 1'b1);
  endtask
