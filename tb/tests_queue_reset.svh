// ============================================================================
// tests_queue_reset.svh -- host queue cases that read the fetch's state
// ============================================================================

  // The case times the reset from the fetch's own state, so it reads the
  // RTL's hierarchy and runs on the RTL alone (QUEUE_PROBES, make
  // queue-bench), never on a netlist.

  // ==========================================================================
  // Core reset while the head write has its host cycle
  // ==========================================================================

  logic [3:0]      probe_head_loaded;
  logic [3:0][7:0] probe_head_blocking;
  logic [3:0][1:0] probe_slot_phase;
  logic [3:0]      probe_write_go;
  logic [3:0][7:0] probe_head_address;

  for (genvar g = 0; g < 4; g++) begin : g_probe
    assign probe_head_loaded[g]   = dut.u_fetch[g].head_loaded;
    assign probe_head_blocking[g] = dut.u_fetch[g].head_blocking;
    assign probe_slot_phase[g]    = dut.u_fetch[g].slot_phase;
    assign probe_write_go[g]      = dut.u_fetch[g].write_go;
    assign probe_head_address[g]  = dut.u_fetch[g].head_address;
  end

  // Eight readbacks of word A and then writes of A and B, with no gate
  // playing. The write of A waits in the RAM's write data register for the
  // readbacks of A. core_rst_n falls in the cycle before the slot of the
  // last of them, so that reset is high in the cycle in which the write of
  // A goes to the RAM. Word A must then hold its old value or that of the
  // write, never the value written to B.
  task automatic test_reset_head_write(int part);
    localparam int A = 8'hA0;
    localparam int B = 8'hA1;
    beat_t  old_a;
    beat_t  new_a;
    beat_t  new_b;
    beat_t  seen;
    beat_t  packet[$];
    logic [31:0] words[$];
    bit     fired = 1'b0;
    bit     hit   = 1'b0;

    begin_test($sformatf("queue_reset_head_write_p%0d", part));
    fresh_state();
    renew_words(part, A, 2);
    lanes.wait_drained();
    wait_cycles(50);
    old_a = monitor.env_model[part][A];
    new_a = random_word();
    new_b = random_word();

    fork
      begin
        for (int i = 0; i < 8; i++) begin
          env_read_packet(packet, A, part);
        end
        send(packet);
        env_write(A, 4'(1 << part), new_a);
        env_write(B, 4'(1 << part), new_b);
      end
      begin
        // watch the fetch and time the reset
        for (int c = 0; c < 400 && !fired; c++) begin
          @(posedge core_clk);
          #0.05;
          if (probe_head_loaded[part] === 1'b1
              && $countones(probe_head_blocking[part]) == 1
              && ((probe_slot_phase[part] + 2'd1) == 2'(part))) begin
            core_rst_n = 1'b0;
            fired = 1'b1;
          end
        end
      end
    join
    if (!fired) fail("the head never waited for its last readback");
    // reset is high from the second edge on
    @(posedge core_clk);
    @(posedge core_clk);
    #0.05;
    if (dut.reset === 1'b1 && probe_write_go[part] === 1'b1
        && probe_head_loaded[part] === 1'b1)
      hit = 1'b1;
    $display("%0t NOTE [%s] reset high in the write's host cycle: %0d, head address %02h",
             $time, test_name, hit, probe_head_address[part]);
    wait_cycles(CORE_RESET_MIN + 8);
    #0.05 core_rst_n = 1'b1;
    lanes.flush();
    sink.clear();
    wait_lock("core reset during the write");
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    wait_cycles(20);

    packet = {};
    env_read_packet(packet, A, part);
    send(packet);
    take_words(4, words, "word A after the reset");
    seen = {words[3], words[2], words[1], words[0]};
    if (seen === old_a)      $display("%0t NOTE [%s] word A holds its old value", $time, test_name);
    else if (seen === new_a) $display("%0t NOTE [%s] word A holds the write of A", $time, test_name);
    else if (seen === new_b)
      fail($sformatf("word %02h of partition %0d holds the value written to word %02h", A, part, B));
    else
      fail($sformatf("word %02h of partition %0d reads %h, neither its old value nor a write", A, part, seen));
    monitor.env_model[part][A] = seen;
    env_write(A, 4'(1 << part), old_a);
    monitor.env_model[part][B] = new_b;
    lanes.wait_drained();
    end_test();
  endtask

  // ==========================================================================
  // First readback ahead of later ones
  // ==========================================================================

  // Readbacks move the fetch's entry pointer to 7, so that the next
  // readback finds the queue empty in entry 7 and the seven sent right
  // behind it take entries 0 to 6. Each burst of eight brings the pointer
  // back to 7, and the bursts start at drawn times against the host cycle.
  // The pointer is read from the RTL, so the case runs on the RTL alone.
  logic [3:0][2:0] probe_read_write;

  for (genvar g = 0; g < 4; g++) begin : g_first_probe
    assign probe_read_write[g] = dut.u_fetch[g].read_write;
  end

  task automatic test_queue_first(int part);
    real largest = -1.0;

    begin_test($sformatf("queue_first_p%0d", part));
    fresh_state();
    mix_state = 32'h51F7_0000 + part;
    for (int n = 0; n < 8 && probe_read_write[part] != 3'd7; n++) begin
      ask_env_word(8'h10 + n, part, "entry fill");
      drain_replies("entry fill");
    end
    if (probe_read_write[part] != 3'd7) fail("the entry pointer never reached 7");

    for (int trial = 0; trial < 8; trial++) begin
      real latency;
      if (probe_read_write[part] != 3'd7) fail($sformatf("burst %0d: entry pointer at %0d", trial,
                                                          probe_read_write[part]));
      first_word_burst(FIRST_ENV, part, $sformatf("burst %0d", trial), latency);
      if (latency > largest) largest = latency;
      if (latency > real'(FIRST_LIMIT[FIRST_ENV]))
        fail($sformatf("burst %0d: first reply word %.1f core cycles after the header at the pins, bound %0d",
                       trial, latency, FIRST_LIMIT[FIRST_ENV]));
    end
    $display("%0t NOTE [%s] largest first-word latency %.1f core cycles, bound %0d", $time, test_name,
             largest, FIRST_LIMIT[FIRST_ENV]);
    end_test();
  endtask

  task automatic run_queue_reset();
    bring_up();
    load_presets();
    load_shapes(0, QUEUE_WORDS);
    lanes.wait_drained();
    for (int p = 0; p < PARTS; p++) test_reset_head_write(p);
    for (int p = 0; p < PARTS; p++) test_queue_first(p);
  endtask
