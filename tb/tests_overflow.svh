// ============================================================================
// tests_overflow.svh -- elastic buffer overflow and its recovery
// ============================================================================

  // ==========================================================================
  // Held lanes
  // ==========================================================================

  localparam int STALL_LANE   = 1;
  localparam int STALL_CYCLES = 40;

  logic [31:0] held_load;
  logic [31:0] held_scratch;

  // Lane 1 stops its clock after the word before a marker and later goes on
  // with the next word, so the deskew holds the other three lanes. Their
  // buffers keep a TIME_LOAD write, the marker and a SCRATCH write, and
  // refuse the idle words behind them. Both writes arrive only if those
  // entries stay intact. Lane 1 then skips the stalled words to fall back
  // into step, which unlocks its deframer once.
  task automatic overflow_held_lanes(string what);
    beat_t  packet[$];
    longint first;
    longint stopped;
    longint skipped;

    held_load    = 32'h7100_0000 | 32'($urandom_range(16'hFFFF));
    held_scratch = 32'h7200_0000 | 32'($urandom_range(16'hFFFF));
    reg_write_packet(packet, REG_TIME_LOAD, held_load);
    reg_write_packet(packet, REG_SCRATCH, held_scratch);

    // the two writes on either side of the next marker
    lanes.wait_drained();
    do begin
      @(posedge lane_clk0);
      #0.01;
    end while (lanes.produced % METAFRAME != METAFRAME - 2);
    first = lanes.produced + 1;
    send(packet);
    scratch_model = held_scratch;

    // stop before lane 1 samples its word of the first write
    do @(lanes.edge_count[STALL_LANE]);
    while (lanes.edge_count[STALL_LANE] - lanes.delay[STALL_LANE] <= first);
    lanes.paused[STALL_LANE] = 1'b1;
    stopped = lanes.edge_count[STALL_LANE];
    repeat (STALL_CYCLES) @(lanes.edge_count[STALL_LANE]);
    skipped = lanes.edge_count[STALL_LANE] - stopped;
    lanes.delay[STALL_LANE] = lanes.delay[STALL_LANE] + skipped;
    lanes.paused[STALL_LANE] = 1'b0;

    repeat (20) @(posedge lane_clk1);
    lanes.delay[STALL_LANE] = lanes.delay[STALL_LANE] - skipped;
    wait_cycles(300);
    wait_lock({what, ": relock after the overflow"});

    expect_reg(REG_TIME_LOAD, held_load, '1, {what, ": TIME_LOAD written before the marker"});
    expect_reg(REG_SCRATCH, held_scratch, '1, {what, ": SCRATCH written after the marker"});
    expect_errors(16'h1 << ERR_OVERFLOW, {what, ": ERROR after the overflow"},
                  (16'h1 << ERR_LOCK_LOST) | (16'h1 << ERR_SKEW));
    expect_errors(16'h1 << ERR_OVERFLOW, {what, ": ERROR cleared while the flags stay up"});
  endtask

  // The lane clocks move together against core_clk in steps of a sixth of
  // its period.
  task automatic test_overflow_phases();
    int base [4];
    foreach (base[n]) base[n] = lanes.phase_ps[n];
    for (int step = 0; step < 6; step++) begin
      int offset = 113 * step;
      begin_test($sformatf("lanes_overflow_phase%0d", offset));
      lanes.flush();
      core_rst_n = 1'b0;
      lane_rst_n = 4'h0;
      foreach (base[n]) lanes.phase_ps[n] = base[n] + offset;
      reset_everything(80, 40);
      sink.clear();
      wait_lock($sformatf("lanes shifted by %0d ps", offset));
      expect_errors(16'h0, $sformatf("ERROR with lanes shifted by %0d ps", offset));
      overflow_held_lanes($sformatf("lanes shifted by %0d ps", offset));
      end_test();
    end
    foreach (base[n]) lanes.phase_ps[n] = base[n];
  endtask

  // ==========================================================================
  // Recovery
  // ==========================================================================

  task automatic overflow_traffic(string what);
    reg_write(REG_SCRATCH, 32'h7300_0000 | 32'($urandom_range(16'hFFFF)));
    table_write(PAGE_RECORDS + 120, '{{$urandom, $urandom}, {$urandom, $urandom}});
    expect_table(PAGE_RECORDS + 120, what);
    expect_table(PAGE_RECORDS + 121, what);
    expect_reg(REG_SCRATCH, scratch_model, '1, what);
  endtask

  // Lanes 0, 2 and 3 overflowed. OVERFLOW comes back after each clear until
  // the last of them has been reset.
  task automatic test_lane_reset_after_overflow();
    begin_test("reset_lane_after_overflow");
    overflow_held_lanes("before the lane resets");
    hold_lane_reset(0, LANE_RESET_MIN);
    wait_lock("reset of lane 0 after the overflow");
    expect_errors(16'h1 << ERR_OVERFLOW, "ERROR with lanes 2 and 3 still flagged");
    fork
      hold_lane_reset(2, LANE_RESET_MIN);
      hold_lane_reset(3, LANE_RESET_MIN);
    join
    wait_lock("resets of lanes 2 and 3 after the overflow");
    expect_errors(16'h1 << ERR_OVERFLOW, "ERROR set until the last flagged lane reset");
    expect_errors(16'h0, "ERROR once every flagged lane is reset");
    overflow_traffic("traffic after the lane resets");
    expect_errors(16'h0, "ERROR after traffic that follows the lane resets");
    end_test();
  endtask

  task automatic test_core_reset_after_overflow();
    begin_test("reset_core_after_overflow");
    overflow_held_lanes("before the core reset");
    core_reset_with_access();
    sink.clear();
    wait_lock("core reset after the overflow");
    expect_reset_registers("core reset after the overflow");
    overflow_traffic("traffic after the core reset");
    expect_errors(16'h0, "ERROR after traffic that follows the core reset");
    end_test();
  endtask
