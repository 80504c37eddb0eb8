// ============================================================================
// lane_deskew.sv -- marker alignment and lockstep pops of four lanes
// ============================================================================

module lane_deskew
  import bseq_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic [PARTS-1:0][EB_PTR_BITS-1:0]   eb_count,
  input  logic [PARTS-1:0][EB_WIDTH-1:0]      eb_data,
  input  logic [PARTS-1:0]                    stat_lock,
  input  logic [PARTS-1:0]                    lane_reset,
  output logic [PARTS-1:0]                    eb_pop,

  output logic                                beat_valid,
  output logic [127:0]                        beat_data,
  output logic                                beat_idle,
  output logic                                locked,
  output logic [PARTS-1:0]                    lane_locked,
  output logic                                lock_lost,
  output logic                                skew_error
);

  localparam int SKID_DEPTH = 8;
  localparam int SKID_BITS  = 3;
  localparam int MARKER_BIT = 32;
  localparam int IDLE_BIT   = 33;
  localparam int HOLD_LIMIT = EB_DEPTH - 2;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  // A pop in cycle p reaches the buffer's pop register in p+1, its entry is
  // in the data register here in p+3, and the registered count here shows it
  // from p+3 on. Pops of the last three cycles are therefore still counted.
  logic [PARTS-1:0][EB_PTR_BITS-1:0] count_q;
  logic [PARTS-1:0][EB_WIDTH-1:0]    data_q;
  logic [PARTS-1:0]                  data_valid;
  logic [PARTS-1:0]                  pop_1;
  logic [PARTS-1:0]                  pop_2;
  logic [PARTS-1:0]                  flush_pop;
  logic [PARTS-1:0]                  flush_1;
  logic [PARTS-1:0]                  flush_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q     <= '0;
      lane_locked <= '0;
      pop_1       <= '0;
      pop_2       <= '0;
      flush_1     <= '0;
      flush_2     <= '0;
      data_valid  <= '0;
    end else begin
      count_q     <= eb_count;
      lane_locked <= stat_lock;
      pop_1       <= eb_pop;
      pop_2       <= pop_1;
      flush_1     <= flush_pop;
      flush_2     <= flush_1;
      data_valid  <= pop_2 & ~flush_2;
    end
  end

  for (genvar n = 0; n < PARTS; n++) begin : g_data
    logic data_clk;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (pop_2[n] || reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q[n] <= eb_data[n];
    end
  end

  // ==========================================================================
  // Skid buffers
  // ==========================================================================

  logic [EB_WIDTH-1:0]                            skid [PARTS][SKID_DEPTH];
  logic [PARTS-1:0][SKID_BITS-1:0]                skid_write;
  logic [PARTS-1:0][SKID_BITS-1:0]                skid_read;
  logic [PARTS-1:0][SKID_BITS:0]                  skid_count;
  logic [PARTS-1:0][EB_WIDTH-1:0]                 head;
  logic [PARTS-1:0]                               head_valid;
  logic [PARTS-1:0]                               head_marker;
  logic [PARTS-1:0]                               consume;
  logic [PARTS-1:0]                               flush;

  always_comb begin
    for (int n = 0; n < PARTS; n++) begin
      head[n]        = skid[n][skid_read[n]];
      head_valid[n]  = (skid_count[n] != '0);
      head_marker[n] = head_valid[n] && head[n][MARKER_BIT];
      flush[n]       = !lane_locked[n];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_count <= '0;
    end else begin
      for (int n = 0; n < PARTS; n++) begin
        if (flush[n]) begin
          skid_write[n] <= '0;
          skid_read[n]  <= '0;
          skid_count[n] <= '0;
        end else begin
          skid_write[n] <= skid_write[n] + SKID_BITS'(data_valid[n]);
          skid_read[n]  <= skid_read[n] + SKID_BITS'(consume[n]);
          skid_count[n] <= skid_count[n] + (SKID_BITS + 1)'(data_valid[n])
                                         - (SKID_BITS + 1)'(consume[n]);
        end
      end
    end
  end

  for (genvar n = 0; n < PARTS; n++) begin : g_lane
    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_slot
      logic                slot_clk;
      logic [EB_WIDTH-1:0] value;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((data_valid[n] && (skid_write[n] == SKID_BITS'(i))) || reset),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= data_q[n];
      end

      assign skid[n][i] = value;
    end
  end

  // ==========================================================================
  // Entry accounting
  // ==========================================================================

  // available: entries that a new pop may still claim
  // pending:   entries popped or in the data register, not yet in the skid
  // total:     every unread entry of the lane, used to compare markers
  logic [PARTS-1:0]      available;
  logic [PARTS-1:0][2:0] pending;
  logic [PARTS-1:0][5:0] total;
  logic [PARTS-1:0]      room;
  logic [PARTS-1:0]      settled;
  logic [5:0]            least_total;

  always_comb begin
    least_total = 6'h3f;
    for (int n = 0; n < PARTS; n++) begin
      available[n] = count_q[n] > (EB_PTR_BITS'(eb_pop[n])
                                 + EB_PTR_BITS'(pop_1[n])
                                 + EB_PTR_BITS'(pop_2[n]));
      pending[n]   = 3'(eb_pop[n]) + 3'(pop_1[n]) + 3'(pop_2[n]) + 3'(data_valid[n]);
      total[n]     = 6'(count_q[n]) + 6'(data_valid[n]) + 6'(skid_count[n]);
      room[n]      = (4'(skid_count[n]) + 4'(pending[n])) < 4'(SKID_DEPTH);
      settled[n]   = (pending[n] == 3'd0);
      if (total[n] < least_total) begin
        least_total = total[n];
      end
    end
  end

  // ==========================================================================
  // Search, lock and lockstep delivery
  // ==========================================================================

  logic [PARTS-1:0]      held;
  logic [PARTS-1:0]      far;
  logic [PARTS-1:0][1:0] far_cycles;
  logic [PARTS-1:0]      discard;
  logic [PARTS-1:0]      search_pop;
  logic                  lock_now;
  logic                  all_lanes;
  logic                  lockstep_pop;
  logic                  beat_ready;
  logic                  gap;
  logic [5:0]            position;
  logic                  marker_slot;
  logic                  marker_beat;
  logic                  slot_error;
  logic                  deliver;
  logic                  lane_slip;
  logic [PARTS-1:0]      seen;

  // A held marker is dropped when it lies more than MAX_SKEW entries ahead
  // of the latest position at which any other lane can still show a
  // marker. Lanes are compared with each other, so the count's latency
  // cancels. The lane clocks differ in phase, so the difference reads one
  // more than the skew for part of each lane cycle. The condition must hold
  // for four core cycles, longer than one lane cycle, before the marker is
  // dropped. A lane whose buffer nears full drops its marker at once, because
  // a lane that still searches through a backlog gives no bound.
  always_comb begin
    all_lanes = &lane_locked;
    for (int n = 0; n < PARTS; n++) begin
      far[n]        = !locked && held[n] && settled[n]
                   && (total[n] > least_total + 6'(MAX_SKEW));
      discard[n]    = (far[n] && (far_cycles[n] == 2'd3))
                   || (!locked && held[n] && (count_q[n] >= EB_PTR_BITS'(HOLD_LIMIT)));
      search_pop[n] = !locked && !flush[n] && !held[n] && !head_marker[n]
                   && available[n] && room[n];
    end
    lock_now = !locked && (&held) && (&settled) && (discard == '0) && all_lanes;

    lockstep_pop = locked && all_lanes && !(|eb_pop);
    for (int n = 0; n < PARTS; n++) begin
      if (!available[n] || !room[n]) begin
        lockstep_pop = 1'b0;
      end
    end

    beat_ready  = locked && (&head_valid) && !gap;
    marker_slot = (position == 6'd0);
    marker_beat = &head_marker;
    slot_error  = beat_ready && (marker_slot ? !marker_beat : (|head_marker));
    deliver     = beat_ready && !marker_slot && !slot_error;

    // While locked, every lane was locked in the cycle before, so a clear
    // lock flag is a fall. Only a fall outside the lane's reset is an error.
    lane_slip   = locked && ((~lane_locked & ~lane_reset) != '0);

    for (int n = 0; n < PARTS; n++) begin
      if (locked) begin
        consume[n] = beat_ready && !slot_error;
      end else begin
        consume[n] = lock_now || discard[n] || (head_valid[n] && !held[n] && !head_marker[n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eb_pop    <= '0;
      flush_pop <= '0;
    end else begin
      for (int n = 0; n < PARTS; n++) begin
        eb_pop[n]    <= lockstep_pop || search_pop[n] || (flush[n] && available[n] && !eb_pop[n]);
        flush_pop[n] <= flush[n];
      end
    end
  end

  // Beats leave at most every other cycle, which is still above the lane
  // rate and gives every unit behind the decoder two cycles per beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      locked     <= 1'b0;
      held       <= '0;
      far_cycles <= '0;
      position   <= '0;
      gap        <= 1'b0;
      lock_lost  <= 1'b0;
      skew_error <= 1'b0;
    end else begin
      gap        <= beat_ready && !slot_error;
      for (int n = 0; n < PARTS; n++) begin
        far_cycles[n] <= (far[n] && !discard[n]) ? far_cycles[n] + 2'd1 : 2'd0;
      end
      lock_lost  <= slot_error || lane_slip;
      skew_error <= (|discard) && all_lanes && (&(seen | held));
      if (locked) begin
        held <= '0;
        if (!all_lanes || slot_error) begin
          locked <= 1'b0;
        end else if (beat_ready) begin
          position <= position + 6'd1;
        end
      end else if (lock_now) begin
        locked   <= 1'b1;
        held     <= '0;
        position <= 6'd1;
      end else begin
        for (int n = 0; n < PARTS; n++) begin
          if (flush[n] || discard[n]) begin
            held[n] <= 1'b0;
          end else if (head_marker[n]) begin
            held[n] <= 1'b1;
          end
        end
      end
    end
  end

  // Lanes that held a marker in this search
  // A buffer that starts after a reset can miss the marker that the other
  // lanes hold, which then look far ahead. A discard is therefore counted as
  // SKEW only once every lane has held a marker since the search began.
  always_ff @(posedge clk) begin
    if (reset) begin
      seen <= '0;
    end else begin
      for (int n = 0; n < PARTS; n++) begin
        seen[n] <= !locked && !flush[n] && (seen[n] || held[n]);
      end
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= deliver && all_lanes;
    end
  end

  // The beat register takes its load as data, not through a clock gate.
  // Its bits are placed beside their loads across the die, so a gate for
  // them sits near the root of the tree, and its enable, which comes out of
  // the skid buffers' cone, kept too little of the cycle.
  always_ff @(posedge clk) begin
    if (deliver || reset) begin
      beat_idle <= head[0][IDLE_BIT];
      for (int n = 0; n < PARTS; n++) begin
        beat_data[32*n +: 32] <= head[n][31:0];
      end
    end
  end

endmodule
