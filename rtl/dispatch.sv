// ============================================================================
// dispatch.sv -- look-ahead, command routing, frames and time bus
// ============================================================================

module dispatch
  import bseq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [23:0]                       time_now,

  input  logic                              record_valid,
  output logic                              record_take,
  input  logic                              record_flush,
  input  logic [23:0]                       record_start,
  input  logic [4:0]                        record_channel,
  input  logic [7:0]                        record_shape,
  input  logic [5:0]                        record_length,
  input  logic [2:0]                        record_step,
  input  logic [2:0]                        record_flags,
  input  logic [27:0]                       record_phase,
  input  logic [27:0]                       record_detune,

  input  logic                              frame_in_valid,
  input  logic [23:0]                       frame_in_start,
  input  logic [CHANNELS-1:0]               frame_in_mask,
  input  logic                              frame_in_kind,
  input  logic [31:0]                       frame_in_value,

  input  logic [PARTS-1:0]                  first_served,
  output logic [PARTS-1:0]                  first_valid,
  output logic [2:0]                        first_channel,
  output logic [3:0]                        first_tag,
  output logic [7:0]                        first_shape,
  output logic [5:0]                        first_length,
  output logic [7:0]                        first_start,
  output logic                              first_now,
  output logic [2:0]                        first_step,

  output logic [PARTS-1:0]                  cmd_valid,
  output logic [PARTS-1:0][2:0]             cmd_channel,
  output logic [PARTS-1:0][3:0]             cmd_tag,
  output logic [PARTS-1:0][7:0]             cmd_start,
  output logic [PARTS-1:0]                  cmd_now,
  output logic [PARTS-1:0][5:0]             cmd_length,
  output logic [PARTS-1:0][2:0]             cmd_step,
  output logic [PARTS-1:0][2:0]             cmd_flags,
  output logic [PARTS-1:0][27:0]            cmd_phase,
  output logic [PARTS-1:0][27:0]            cmd_detune,

  output logic [PARTS-1:0]                  frame_valid,
  output logic [PARTS-1:0][CHANNELS_PER_PART-1:0] frame_mask,
  output logic [PARTS-1:0]                  frame_kind,
  output logic [PARTS-1:0][31:0]            frame_value,

  output logic [PARTS-1:0][7:0]             time_count,
  output logic [PARTS-1:0]                  time_rst,

  output logic                              late_error,
  output logic                              spacing_error,
  output logic                              channel_error,
  output logic                              frame_drop_error
);

  // A record is late unless its start is this many cycles ahead when it is
  // accepted. It covers the command path, six first words ahead in the
  // fetch, two host slots and the envelope read, so the first word reaches
  // the partition port by start+1.
  localparam int LATE_MARGIN   = 12;
  localparam int FIRST_CREDITS = 6;

  typedef struct packed {
    logic [23:0] start;
    logic [4:0]  channel;
    logic [7:0]  shape;
    logic [5:0]  length;
    logic [2:0]  step;
    logic [2:0]  flags;
    logic [27:0] phase;
    logic [27:0] detune;
  } fields_t;

  typedef struct packed {
    logic [1:0]  partition;
    logic [2:0]  local_channel;
    logic        exists;
  } route_t;

  function automatic route_t route_of(input logic [4:0] channel);
    route_t route;
    route.partition     = 2'(channel / 5'(CHANNELS_PER_PART));
    route.local_channel = 3'(channel % 5'(CHANNELS_PER_PART));
    route.exists        = (channel < 5'(CHANNELS));
    return route;
  endfunction

  // start minus time, modulo 2**24 and signed, at most limit
  function automatic logic ahead_at_most(input logic [23:0]        start,
                                  input logic [23:0]        now,
                                  input logic signed [23:0] limit);
    logic signed [23:0] ahead;
    ahead = signed'(start - now);
    return ahead <= limit;
  endfunction

  localparam logic signed [23:0] ACCEPT_LIMIT  = 24'(LOOKAHEAD + 1);
  localparam logic signed [23:0] LATE_LIMIT    = 24'(LATE_MARGIN - 1);
  localparam logic signed [23:0] PASSED_LIMIT  = -24'sd1;
  localparam logic signed [23:0] SPACING_LIMIT = 24'(MIN_SPACING);

  // ==========================================================================
  // Look-ahead
  // ==========================================================================

  // Eligibility is worked out one cycle early, for the record that will be
  // the candidate in the next cycle, so the start subtraction never sits in
  // front of the accept.
  logic    next_valid;
  fields_t next_fields;
  route_t  next_route;
  logic    cand_valid;
  fields_t cand_fields;
  route_t  cand_route;
  logic    cand_eligible;
  logic    cand_load;
  logic    accept;
  logic    first_room;

  logic [PARTS-1:0][2:0] first_outstanding;

  always_comb begin
    first_room  = first_outstanding[cand_route.partition] < 3'(FIRST_CREDITS);
    accept      = cand_valid && cand_eligible && (!cand_route.exists || first_room);
    cand_load   = !cand_valid || accept;
    record_take = record_valid && !record_flush && (!next_valid || cand_load);
  end

  always_ff @(posedge clk) begin
    if (reset || record_flush) begin
      next_valid    <= 1'b0;
      cand_valid    <= 1'b0;
      cand_eligible <= 1'b0;
    end else begin
      if (!next_valid || cand_load) begin
        next_valid <= record_take;
      end
      if (cand_load) begin
        cand_valid    <= next_valid;
        cand_eligible <= next_valid && ahead_at_most(next_fields.start, time_now, ACCEPT_LIMIT);
      end else begin
        cand_eligible <= ahead_at_most(cand_fields.start, time_now, ACCEPT_LIMIT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      next_fields <= '{start:   record_start,
                       channel: record_channel,
                       shape:   record_shape,
                       length:  record_length,
                       step:    record_step,
                       flags:   record_flags,
                       phase:   record_phase,
                       detune:  record_detune};
      next_route  <= route_of(record_channel);
    end
    if (cand_load) begin
      cand_fields <= next_fields;
      cand_route  <= next_route;
    end
  end

  // first-word credits
  always_ff @(posedge clk) begin
    if (reset) begin
      first_outstanding <= '0;
    end else begin
      for (int n = 0; n < PARTS; n++) begin
        first_outstanding[n] <= first_outstanding[n]
                              + 3'(accept && cand_route.exists && (cand_route.partition == 2'(n)))
                              - 3'(first_served[n]);
      end
    end
  end

  // ==========================================================================
  // Per-channel history
  // ==========================================================================

  logic [CHANNELS-1:0][23:0] last_start;
  logic [CHANNELS-1:0]       last_valid;
  logic [CHANNELS-1:0][3:0]  channel_tag;
  logic [23:0]               cand_last_start;
  logic                      cand_last_valid;
  logic [3:0]                cand_tag;
  logic                      cand_late;

  always_comb begin
    cand_last_start = cand_route.exists ? last_start[cand_fields.channel] : '0;
    cand_last_valid = cand_route.exists ? last_valid[cand_fields.channel] : 1'b0;
    cand_tag        = cand_route.exists ? channel_tag[cand_fields.channel] : '0;
    cand_late       = ahead_at_most(cand_fields.start, time_now, LATE_LIMIT);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid  <= '0;
      channel_tag <= '0;
    end else if (accept && cand_route.exists) begin
      last_valid[cand_fields.channel]  <= 1'b1;
      channel_tag[cand_fields.channel] <= cand_tag + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && cand_route.exists) begin
      last_start[cand_fields.channel] <= cand_fields.start;
    end
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic        issue_valid;
  fields_t     issue_fields;
  route_t      issue_route;
  logic [23:0] issue_last_start;
  logic        issue_last_valid;
  logic [3:0]  issue_tag;
  logic        issue_late;
  logic        issue_send;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      issue_fields     <= cand_fields;
      issue_route      <= cand_route;
      issue_last_start <= cand_last_start;
      issue_last_valid <= cand_last_valid;
      issue_tag        <= cand_tag;
      issue_late       <= cand_late;
    end
  end

  assign issue_send = issue_valid && issue_route.exists;

  // checks
  logic signed [23:0] spacing;

  assign spacing = signed'(issue_fields.start - issue_last_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      late_error    <= 1'b0;
      spacing_error <= 1'b0;
      channel_error <= 1'b0;
    end else begin
      late_error    <= issue_send && issue_late;
      spacing_error <= issue_send && issue_last_valid
                    && (spacing < SPACING_LIMIT)
                    && (spacing > -SPACING_LIMIT);
      channel_error <= issue_valid && !issue_route.exists;
    end
  end

  // command hold stage
  // The command waits one more cycle here, so it reaches the channel when
  // the channel's copy of the time equals the time of its dispatch. A head
  // that is due then frees its entry in that cycle, which keeps a third
  // command at the minimum spacing.
  logic        hold_send;
  fields_t     hold_fields;
  route_t      hold_route;
  logic [3:0]  hold_tag;
  logic        hold_late;
  logic        hold_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_send <= 1'b0;
    end else begin
      hold_send <= issue_send;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (issue_send || reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_fields <= issue_fields;
    hold_route  <= issue_route;
    hold_tag    <= issue_tag;
    hold_late   <= issue_late;
  end

  // command output registers, one set per partition
  for (genvar n = 0; n < PARTS; n++) begin : g_command
    logic        load;
    logic        command_clk;
    logic [2:0]  channel_q;
    logic [3:0]  tag_q;
    logic [7:0]  start_q;
    logic        now_q;
    logic [5:0]  length_q;
    logic [2:0]  step_q;
    logic [2:0]  flags_q;
    logic [27:0] phase_q;
    logic [27:0] detune_q;

    assign load = hold_send && (hold_route.partition == 2'(n));

    always_ff @(posedge clk) begin
      if (reset) begin
        cmd_valid[n] <= 1'b0;
      end else begin
        cmd_valid[n] <= load;
      end
    end

    clock_gate u_command_gate (
      .clk         (clk),
      .enable      (load || reset),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      channel_q <= hold_route.local_channel;
      tag_q     <= hold_tag;
      start_q   <= hold_fields.start[7:0];
      now_q     <= hold_late;
      length_q  <= hold_fields.length;
      step_q    <= hold_fields.step;
      flags_q   <= hold_fields.flags;
      phase_q   <= hold_fields.phase;
      detune_q  <= hold_fields.detune;
    end

    assign cmd_channel[n] = channel_q;
    assign cmd_tag[n]     = tag_q;
    assign cmd_start[n]   = start_q;
    assign cmd_now[n]     = now_q;
    assign cmd_length[n]  = length_q;
    assign cmd_step[n]    = step_q;
    assign cmd_flags[n]   = flags_q;
    assign cmd_phase[n]   = phase_q;
    assign cmd_detune[n]  = detune_q;
  end

  // first-word request to the envelope fetch
  // The request leaves beside the issue stage, three cycles ahead of the
  // command at the channel. The fetch keeps its copy of each pending queue
  // on that offset.
  logic first_send;

  assign first_send = accept && cand_route.exists;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= '0;
    end else begin
      for (int n = 0; n < PARTS; n++) begin
        first_valid[n] <= first_send && (cand_route.partition == 2'(n));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_send) begin
      first_channel <= cand_route.local_channel;
      first_tag     <= cand_tag;
      first_shape   <= cand_fields.shape;
      first_length  <= cand_fields.length;
      first_start   <= cand_fields.start[7:0];
      first_now     <= cand_late;
      first_step    <= cand_fields.step;
    end
  end

  // ==========================================================================
  // Frame broadcasts
  // ==========================================================================

  typedef struct packed {
    logic [23:0]         start;
    logic [CHANNELS-1:0] mask;
    logic                kind;
    logic [31:0]         value;
  } frame_t;

  logic [FRAME_QUEUE-1:0]                  frame_used;
  logic [FRAME_QUEUE-1:0]                  frame_due;
  logic [FRAME_QUEUE-1:0][FRAME_QUEUE-1:0] frame_older;
  frame_t                                  frame_entry [FRAME_QUEUE];
  logic [FRAME_QUEUE-1:0]                  frame_free;
  logic [FRAME_QUEUE-1:0]                  frame_insert;
  logic [FRAME_QUEUE-1:0]                  frame_pick;
  logic                                    frame_any;
  frame_t                                  frame_sent;

  // free slot, lowest first
  always_comb begin
    frame_free   = ~frame_used;
    frame_insert = '0;
    for (int i = FRAME_QUEUE - 1; i >= 0; i--) begin
      if (frame_free[i]) begin
        frame_insert = FRAME_QUEUE'(1) << i;
      end
    end
    if (!frame_in_valid) begin
      frame_insert = '0;
    end
  end

  // oldest entry that is due
  always_comb begin
    for (int i = 0; i < FRAME_QUEUE; i++) begin
      frame_pick[i] = frame_used[i] && frame_due[i];
      for (int j = 0; j < FRAME_QUEUE; j++) begin
        if ((j != i) && frame_used[j] && frame_due[j] && frame_older[j][i]) begin
          frame_pick[i] = 1'b0;
        end
      end
    end
    frame_any  = |frame_pick;
    frame_sent = '0;
    for (int i = 0; i < FRAME_QUEUE; i++) begin
      if (frame_pick[i]) begin
        frame_sent = frame_entry[i];
      end
    end
  end

  // The due flag is registered, so an entry that is due in cycle c was found
  // past its start in cycle c-1, and it reaches the port in cycle c+1 with
  // time_count equal to its start.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_used  <= '0;
      frame_due   <= '0;
      frame_drop_error <= 1'b0;
    end else begin
      frame_drop_error <= frame_in_valid && (frame_free == '0);
      for (int i = 0; i < FRAME_QUEUE; i++) begin
        frame_used[i] <= (frame_used[i] && !frame_pick[i]) || frame_insert[i];
        frame_due[i]  <= frame_used[i] && !frame_pick[i] && ahead_at_most(frame_entry[i].start, time_now, PASSED_LIMIT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < FRAME_QUEUE; i++) begin
        for (int j = 0; j < FRAME_QUEUE; j++) begin
          frame_older[i][j] <= (i < j);
        end
      end
    end else begin
      for (int i = 0; i < FRAME_QUEUE; i++) begin
        for (int j = 0; j < FRAME_QUEUE; j++) begin
          if (frame_insert[j]) begin
            frame_older[i][j] <= (i != j);
          end else if (frame_insert[i]) begin
            frame_older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar i = 0; i < FRAME_QUEUE; i++) begin : g_frame
    logic   frame_clk;
    frame_t value;

    clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (frame_insert[i] || reset),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      value <= '{start: frame_in_start,
                 mask:  frame_in_mask,
                 kind:  frame_in_kind,
                 value: frame_in_value};
    end

    assign frame_entry[i] = value;
  end

  // frame output registers
  for (genvar n = 0; n < PARTS; n++) begin : g_frame_out
    logic [CHANNELS_PER_PART-1:0] part_mask;
    logic                         load;
    logic                         frame_out_clk;
    logic [CHANNELS_PER_PART-1:0] mask_q;
    logic                         kind_q;
    logic [31:0]                  value_q;

    assign part_mask = frame_sent.mask[n*CHANNELS_PER_PART +: CHANNELS_PER_PART];
    assign load      = frame_any && (part_mask != '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        frame_valid[n] <= 1'b0;
      end else begin
        frame_valid[n] <= load;
      end
    end

    clock_gate u_frame_out_gate (
      .clk         (clk),
      .enable      (load || reset),
      .test_enable (scan_en),
      .gated_clk   (frame_out_clk)
    );

    always_ff @(posedge frame_out_clk) begin
      mask_q  <= part_mask;
      kind_q  <= frame_sent.kind;
      value_q <= frame_sent.value;
    end

    assign frame_mask[n]  = mask_q;
    assign frame_kind[n]  = kind_q;
    assign frame_value[n] = value_q;
  end

  // ==========================================================================
  // Time bus
  // ==========================================================================

  // Three stages from the timebase register to the port, the last one per
  // partition. The synchronous reset travels with the time.
  logic [7:0] time_stage1;
  logic [7:0] time_stage2;
  logic       reset_stage1;
  logic       reset_stage2;

  always_ff @(posedge clk) begin
    time_stage1  <= time_now[7:0];
    time_stage2  <= time_stage1;
    reset_stage1 <= reset;
    reset_stage2 <= reset_stage1;
    for (int n = 0; n < PARTS; n++) begin
      time_count[n] <= time_stage2;
      time_rst[n]   <= reset_stage2;
    end
  end

endmodule
