// ============================================================================
// bseq_part.sv -- partition of CHANNELS_PER_PART ion channels
// ============================================================================

module bseq_part
  import bseq_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         lane_clk,
  input  logic                         lane_rst_n,
  input  logic [31:0]                  lane_data,

  output logic [DAC_BITS-1:0]          dac_sample,

  output logic [EB_PTR_BITS-1:0]       eb_count,
  output logic [EB_WIDTH-1:0]          eb_data,
  input  logic                         eb_pop,

  input  logic                         cmd_valid,
  input  logic [2:0]                   cmd_channel,
  input  logic [TAG_BITS-1:0]          cmd_tag,
  input  logic [7:0]                   cmd_start,
  input  logic                         cmd_now,
  input  logic [5:0]                   cmd_length,
  input  logic [2:0]                   cmd_step,
  input  logic [2:0]                   cmd_flags,
  input  logic [27:0]                  cmd_phase,
  input  logic [27:0]                  cmd_detune,

  input  logic                         env_valid,
  input  logic [2:0]                   env_channel,
  input  logic [TAG_BITS-1:0]          env_tag,
  input  logic                         env_first,
  input  logic [127:0]                 env_data,
  output logic [CHANNELS_PER_PART-1:0] env_credit,

  input  logic                         frame_valid,
  input  logic [CHANNELS_PER_PART-1:0] frame_mask,
  input  logic                         frame_kind,
  input  logic [31:0]                  frame_value,

  input  logic [7:0]                   time_count,
  input  logic                         time_rst,

  output logic                         stat_lock,
  output logic                         stat_overflow,
  output logic                         stat_drop,
  output logic                         stat_underrun,

  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                   scan_out
);

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

  // ==========================================================================
  // Lane domain
  // ==========================================================================

  // lane reset
  logic lane_rst_n_sync;
  logic lane_rst_n_aligned;
  logic lane_rst;

  reset_sync u_lane_reset (
    .clk        (lane_clk),
    .rst_n      (lane_rst_n),
    .rst_n_sync (lane_rst_n_sync)
  );

  sync_cell u_lane_reset_align (
    .clk (lane_clk),
    .d   (lane_rst_n_sync),
    .q   (lane_rst_n_aligned)
  );

  assign lane_rst = !lane_rst_n_aligned;

  // deframer
  logic                lane_write;
  logic [EB_WIDTH-1:0] lane_entry;
  logic                lane_locked;

  lane_deframer u_deframer (
    .lane_clk  (lane_clk),
    .rst       (lane_rst),
    .lane_data (lane_data),
    .write     (lane_write),
    .entry     (lane_entry),
    .locked    (lane_locked)
  );

  logic lock_sync;

  sync_cell u_lock_sync (
    .clk (core_clk),
    .d   (lane_locked),
    .q   (lock_sync)
  );

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [7:0]                   part_time;
  logic [CHANNELS_PER_PART-1:0] channel_rst;
  logic                         core_rst;

  logic                         part_cmd_valid;
  logic [2:0]                   part_cmd_channel;
  logic [3:0]                   part_cmd_tag;
  logic [7:0]                   part_cmd_start;
  logic                         part_cmd_now;
  logic [5:0]                   part_cmd_length;
  logic [2:0]                   part_cmd_step;
  logic [2:0]                   part_cmd_flags;
  logic [27:0]                  part_cmd_phase;
  logic [27:0]                  part_cmd_detune;

  logic                         part_env_valid;
  logic [2:0]                   part_env_channel;
  logic [3:0]                   part_env_tag;
  logic                         part_env_first;
  logic [127:0]                 part_env_data;

  logic                         part_frame_valid;
  logic [CHANNELS_PER_PART-1:0] part_frame_mask;
  logic                         part_frame_kind;
  logic [31:0]                  part_frame_value;

  part_input u_input (
    .clk              (core_clk),
    .time_count       (time_count),
    .time_rst         (time_rst),
    .cmd_valid        (cmd_valid),
    .cmd_channel      (cmd_channel),
    .cmd_tag          (cmd_tag),
    .cmd_start        (cmd_start),
    .cmd_now          (cmd_now),
    .cmd_length       (cmd_length),
    .cmd_step         (cmd_step),
    .cmd_flags        (cmd_flags),
    .cmd_phase        (cmd_phase),
    .cmd_detune       (cmd_detune),
    .env_valid        (env_valid),
    .env_channel      (env_channel),
    .env_tag          (env_tag),
    .env_first        (env_first),
    .env_data         (env_data),
    .frame_valid      (frame_valid),
    .frame_mask       (frame_mask),
    .frame_kind       (frame_kind),
    .frame_value      (frame_value),
    .part_time        (part_time),
    .channel_rst      (channel_rst),
    .core_rst         (core_rst),
    .part_cmd_valid   (part_cmd_valid),
    .part_cmd_channel (part_cmd_channel),
    .part_cmd_tag     (part_cmd_tag),
    .part_cmd_start   (part_cmd_start),
    .part_cmd_now     (part_cmd_now),
    .part_cmd_length  (part_cmd_length),
    .part_cmd_step    (part_cmd_step),
    .part_cmd_flags   (part_cmd_flags),
    .part_cmd_phase   (part_cmd_phase),
    .part_cmd_detune  (part_cmd_detune),
    .part_env_valid   (part_env_valid),
    .part_env_channel (part_env_channel),
    .part_env_tag     (part_env_tag),
    .part_env_first   (part_env_first),
    .part_env_data    (part_env_data),
    .part_frame_valid (part_frame_valid),
    .part_frame_mask  (part_frame_mask),
    .part_frame_kind  (part_frame_kind),
    .part_frame_value (part_frame_value)
  );

  // ==========================================================================
  // Elastic buffer
  // ==========================================================================

  logic buffer_hold;

  elastic_buffer u_buffer (
    .lane_clk  (lane_clk),
    .lane_rst  (lane_rst),
    .write     (lane_write),
    .entry     (lane_entry),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .eb_pop    (eb_pop),
    .eb_count  (eb_count),
    .eb_data   (eb_data),
    .overflow  (stat_overflow),
    .core_hold (buffer_hold)
  );

  // A pop that meets the buffer's reset hold returns no entry. The lock flag
  // is dropped during the hold, so it falls a cycle before such a stale word
  // reaches the port.
  always_ff @(posedge core_clk) begin
    stat_lock <= lock_sync && !buffer_hold;
  end

  // ==========================================================================
  // Channels
  // ==========================================================================

  logic [DAC_BITS-1:0]          samples;
  logic [CHANNELS_PER_PART-1:0] drops;
  logic [CHANNELS_PER_PART-1:0] underruns;

  for (genvar c = 0; c < CHANNELS_PER_PART; c++) begin : g_channel
    channel #(
      .INDEX (c)
    ) u_channel (
      .clk          (core_clk),
      .rst          (channel_rst[c]),
      .scan_en      (scan_en),
      .time_count   (part_time),
      .cmd_valid    (part_cmd_valid),
      .cmd_channel  (part_cmd_channel),
      .cmd_tag      (part_cmd_tag),
      .cmd_start    (part_cmd_start),
      .cmd_now      (part_cmd_now),
      .cmd_length   (part_cmd_length),
      .cmd_step     (part_cmd_step),
      .cmd_flags    (part_cmd_flags),
      .cmd_phase    (part_cmd_phase),
      .cmd_detune   (part_cmd_detune),
      .env_valid    (part_env_valid),
      .env_channel  (part_env_channel),
      .env_tag      (part_env_tag),
      .env_first    (part_env_first),
      .env_data     (part_env_data),
      .frame_valid  (part_frame_valid),
      .frame_select (part_frame_mask[c]),
      .frame_kind   (part_frame_kind),
      .frame_value  (part_frame_value),
      .sample       (samples[SAMPLE_BITS*c +: SAMPLE_BITS]),
      .env_credit   (env_credit[c]),
      .drop         (drops[c]),
      .underrun     (underruns[c])
    );
  end

  // error pulses
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stat_drop     <= 1'b0;
      stat_underrun <= 1'b0;
    end else begin
      stat_drop     <= |drops;
      stat_underrun <= |underruns;
    end
  end

  // ==========================================================================
  // Sample pipeline
  // ==========================================================================

  sample_out u_sample_out (
    .clk        (core_clk),
    .sample     (samples),
    .dac_sample (dac_sample)
  );

endmodule
