// ============================================================================
// bseq_tb.sv -- self-checking testbench of the sequencer die
// ============================================================================

`timescale 1ns/1ps

module bseq_tb;
  import bseq_tb_pkg::*;

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================

  real    period_ns  = 0.6779;
  int     half_ps    = 339;
  logic   core_clk   = 1'b0;
  longint cycle      = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6779;
    half_ps = int'(period_ns * 500.0 + 0.5);
    forever begin
      #(real'(half_ps) / 1000.0) core_clk = 1'b1;
      #(real'(half_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design and host models
  // ==========================================================================

  logic                core_rst_n = 1'b0;
  logic [3:0]          lane_rst_n = 4'b0000;
  logic                sysref     = 1'b0;
  logic                lane_clk0, lane_clk1, lane_clk2, lane_clk3;
  logic [31:0]         lane_data0, lane_data1, lane_data2, lane_data3;
  logic [DAC_BITS-1:0] dac_sample0, dac_sample1, dac_sample2, dac_sample3;
  logic [31:0]         reply_data;
  logic                reply_valid;
  logic                reply_ready;
  logic [35:0]         scan_out;

  bseq_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk0),
    .lane_clk1   (lane_clk1),
    .lane_clk2   (lane_clk2),
    .lane_clk3   (lane_clk3),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (lane_data0),
    .lane_data1  (lane_data1),
    .lane_data2  (lane_data2),
    .lane_data3  (lane_data3),
    .dac_sample0 (dac_sample0),
    .dac_sample1 (dac_sample1),
    .dac_sample2 (dac_sample2),
    .dac_sample3 (dac_sample3),
    .sysref      (sysref),
    .reply_data  (reply_data),
    .reply_valid (reply_valid),
    .reply_ready (reply_ready),
    .scan_en     (1'b0),
    .scan_in     (36'h0),
    .scan_out    (scan_out)
  );

  lane_driver lanes (
    .lane_clk0  (lane_clk0),
    .lane_clk1  (lane_clk1),
    .lane_clk2  (lane_clk2),
    .lane_clk3  (lane_clk3),
    .lane_data0 (lane_data0),
    .lane_data1 (lane_data1),
    .lane_data2 (lane_data2),
    .lane_data3 (lane_data3)
  );

  reply_sink sink (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reply_data  (reply_data),
    .reply_valid (reply_valid),
    .reply_ready (reply_ready),
    .cycle       (cycle)
  );

  dac_monitor monitor (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dac_sample0 (dac_sample0),
    .dac_sample1 (dac_sample1),
    .dac_sample2 (dac_sample2),
    .dac_sample3 (dac_sample3),
    .cycle       (cycle)
  );

  `include "host_tasks.svh"
  `include "tests_playback.svh"
  `include "tests_gates.svh"
  `include "tests_pages.svh"
  `include "tests_resets.svh"
  `include "tests_overflow.svh"
  `include "tests_host.svh"
  `include "tests_bursts.svh"
  `include "tests_limits.svh"
  `include "tests_queue.svh"
  `include "tests_reply_bound.svh"
`ifdef QUEUE_PROBES
  `include "tests_queue_reset.svh"
`endif

  // ==========================================================================
  // Test bookkeeping
  // ==========================================================================

  string  results[$];
  int     test_failures_at_start;

  task automatic begin_test(string name);
    test_name = name;
    test_failures_at_start = failures;
    $display("%0t TEST %s", $time, name);
  endtask

  task automatic end_test();
    int    count;
    string line;
    if (monitor.window_first >= 0) check_window(test_name);
    count = failures - test_failures_at_start;
    line  = $sformatf("%-28s %s", test_name,
                            (count == 0) ? "PASS" : $sformatf("FAIL (%0d)", count));
    results.push_back(line);
    $display("%0t RESULT %s", $time, line);
  endtask

  task automatic finish_run();
    foreach (results[i]) $display("SUMMARY %s", results[i]);
    if (stale_peak >= 0) begin
      $display("NOTE largest stale count %0d, first in %s", stale_peak, stale_peak_test);
      $display("FIGURE stale_max %0d", stale_peak);
      $display("FIGURE late_marks %0d", late_marks);
      $display("FIGURE overloaded_cycles %0d", overload_cycles);
      if (first_lead_min >= 0) $display("FIGURE first_lead_min %0d", first_lead_min);
    end
    if (failures == 0) $display("BENCH PASS");
    else               $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  int watchdog_us = 150;

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: run still busy after %0d us", watchdog_us));
    if (test_name != "") end_test();
    finish_run();
  end

  initial begin
    string run;
    int    seed = 1;
    if (!$value$plusargs("test=%s", run)) run = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else                                  void'($urandom(run.len() * 7919));
    $display("RUN %s, core period %0d ps", run, 2 * half_ps);

    if (!(run inside {"workload", "gates", "frames", "pages", "reply", "lanes", "skew",
                      "reset_lane", "reset_core", "reset_all", "reset_transfer",
                      "limits", "queue_reset"})) begin
      test_name = run;
      fail($sformatf("unknown run %s", run));
      finish_run();
    end
  end

  // Each run is a process of its own, which keeps the simulator's code for
  // every process small.
  function automatic bit selected(string name);
    string run;
    if (!$value$plusargs("test=%s", run)) run = "workload";
    return run == name;
  endfunction

  initial if (selected("workload")) begin run_workload(); finish_run(); end
  initial if (selected("gates")) begin run_gates(); finish_run(); end
  initial if (selected("frames")) begin run_frames(); finish_run(); end
  initial if (selected("pages")) begin run_pages(); finish_run(); end
  initial if (selected("reply")) begin run_reply(); finish_run(); end
  initial if (selected("lanes")) begin run_lanes(); finish_run(); end
  initial if (selected("skew")) begin run_skew(); finish_run(); end
  initial if (selected("reset_lane")) begin run_reset_lane(); finish_run(); end
  initial if (selected("reset_core")) begin run_reset_core(); finish_run(); end
  initial if (selected("reset_all")) begin run_reset_all(); finish_run(); end
  initial if (selected("reset_transfer")) begin run_reset_transfer(); finish_run(); end
  initial if (selected("limits")) begin run_limits(); finish_run(); end
`ifdef QUEUE_PROBES
  initial if (selected("queue_reset")) begin run_queue_reset(); finish_run(); end
`endif

endmodule
