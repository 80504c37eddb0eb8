// ============================================================================
// lane_driver.sv -- host transmitter: four framed, skewed lanes
// ============================================================================

`timescale 1ns/1ps

module lane_driver
  import bseq_tb_pkg::*;
(
  output logic        lane_clk0,
  output logic        lane_clk1,
  output logic        lane_clk2,
  output logic        lane_clk3,
  output logic [31:0] lane_data0,
  output logic [31:0] lane_data1,
  output logic [31:0] lane_data2,
  output logic [31:0] lane_data3
);

  localparam int SLOTS = 4096;

  // ==========================================================================
  // Host stream
  // ==========================================================================

  beat_t  beats[$];
  beat_t  slot_beat   [SLOTS];
  bit     slot_marker [SLOTS];
  longint produced     = -1;
  longint last_payload = -1;
  longint beats_sent   = 0;

  function automatic void send(beat_t packet[$]);
    foreach (packet[i]) beats.push_back(packet[i]);
  endfunction

  function automatic void flush();
    beats.delete();
  endfunction

  function automatic void produce(longint index);
    while (produced < index) begin
      int slot;
      produced++;
      slot = int'(produced % SLOTS);
      slot_marker[slot] = (produced % METAFRAME) == 0;
      if (slot_marker[slot]) begin
        slot_beat[slot] = {4{MARKER_WORD}};
      end else if (beats.size() > 0) begin
        slot_beat[slot] = beats.pop_front();
        last_payload    = produced;
        beats_sent++;
      end else begin
        slot_beat[slot] = {4{IDLE_WORD}};
      end
    end
  endfunction

  // ==========================================================================
  // Lane controls
  // ==========================================================================

  // Phases and wander are in ps. The wander is a bounded triangle, so every
  // lane keeps the average rate of the host transmitter.
  int          phase_ps      [4] = '{130, 540, 950, 1360};
  int          wander_ps     [4] = '{24, 36, 16, 30};
  int          wander_period [4] = '{173, 211, 97, 131};
  int          delay         [4] = '{0, 0, 0, 0};
  bit          paused        [4] = '{0, 0, 0, 0};
  bit          garbage       [4] = '{0, 0, 0, 0};
  bit          probe_armed   [4] = '{0, 0, 0, 0};
  logic [31:0] probe_word    [4];
  longint      edge_count    [4] = '{0, 0, 0, 0};

  logic        clk  [4];
  logic [31:0] data [4];

  assign lane_clk0  = clk[0];
  assign lane_clk1  = clk[1];
  assign lane_clk2  = clk[2];
  assign lane_clk3  = clk[3];
  assign lane_data0 = data[0];
  assign lane_data1 = data[1];
  assign lane_data2 = data[2];
  assign lane_data3 = data[3];

  function automatic bit drained();
    if (beats.size() != 0) return 1'b0;
    for (int n = 0; n < 4; n++)
      if (!paused[n] && edge_count[n] - delay[n] <= last_payload) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained();
    while (!drained()) #1.6;
  endtask

  function automatic int wander(int lane, longint count);
    int position = int'(count % wander_period[lane]);
    int rising   = (position < wander_period[lane] / 2) ? position
                                                        : wander_period[lane] - position;
    return wander_ps[lane] * (4 * rising - wander_period[lane]) / wander_period[lane];
  endfunction

  function automatic logic [31:0] next_word(int lane);
    longint index = edge_count[lane] - delay[lane];
    if (probe_armed[lane]) begin
      probe_armed[lane] = 1'b0;
      return probe_word[lane];
    end
    if (garbage[lane]) return ($urandom_range(15) == 0) ? MARKER_WORD : $urandom;
    if (index < 0) return IDLE_WORD;
    produce(index);
    return slot_beat[int'(index % SLOTS)][32*lane +: 32];
  endfunction

  // ==========================================================================
  // Lane clocks and words
  // ==========================================================================

  // Each lane keeps its own time in ps, because every delay of the loop
  // below is its own.
  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial begin
      longint now_ps;
      longint rise_ps;
      now_ps  = 0;
      clk[n]  = 1'b0;
      data[n] = IDLE_WORD;
      forever begin
        rise_ps = longint'(phase_ps[n]) + longint'(LANE_PERIOD_PS) * edge_count[n]
                + longint'(wander(n, edge_count[n]));
        if (rise_ps > now_ps) #(real'(rise_ps - now_ps) / 1000.0);
        now_ps = (rise_ps > now_ps) ? rise_ps : now_ps;
        if (!paused[n]) begin
          logic [31:0] word;
          clk[n] = 1'b1;
          word   = next_word(n);
          #(real'(LANE_DRIVE_PS) / 1000.0);
          data[n] = word;
        end else begin
          #(real'(LANE_DRIVE_PS) / 1000.0);
        end
        edge_count[n]++;
        #(real'(LANE_PERIOD_PS / 2 - LANE_DRIVE_PS) / 1000.0);
        now_ps += LANE_PERIOD_PS / 2;
        clk[n] = 1'b0;
      end
    end
  end

endmodule
