// ============================================================================
// part_input.sv -- partition input registers and reset distribution
// ============================================================================

module part_input
  import bseq_pkg::*;
(
  input  logic                         clk,

  input  logic [7:0]                   time_count,
  input  logic                         time_rst,

  input  logic                         cmd_valid,
  input  logic [2:0]                   cmd_channel,
  input  logic [3:0]                   cmd_tag,
  input  logic [7:0]                   cmd_start,
  input  logic                         cmd_now,
  input  logic [5:0]                   cmd_length,
  input  logic [2:0]                   cmd_step,
  input  logic [2:0]                   cmd_flags,
  input  logic [27:0]                  cmd_phase,
  input  logic [27:0]                  cmd_detune,

  input  logic                         env_valid,
  input  logic [2:0]                   env_channel,
  input  logic [3:0]                   env_tag,
  input  logic                         env_first,
  input  logic [127:0]                 env_data,

  input  logic                         frame_valid,
  input  logic [CHANNELS_PER_PART-1:0] frame_mask,
  input  logic                         frame_kind,
  input  logic [31:0]                  frame_value,

  output logic [7:0]                   part_time,
  output logic [CHANNELS_PER_PART-1:0] channel_rst,
  output logic                         core_rst,

  output logic                         part_cmd_valid,
  output logic [2:0]                   part_cmd_channel,
  output logic [3:0]                   part_cmd_tag,
  output logic [7:0]                   part_cmd_start,
  output logic                         part_cmd_now,
  output logic [5:0]                   part_cmd_length,
  output logic [2:0]                   part_cmd_step,
  output logic [2:0]                   part_cmd_flags,
  output logic [27:0]                  part_cmd_phase,
  output logic [27:0]                  part_cmd_detune,

  output logic                         part_env_valid,
  output logic [2:0]                   part_env_channel,
  output logic [3:0]                   part_env_tag,
  output logic                         part_env_first,
  output logic [127:0]                 part_env_data,

  output logic                         part_frame_valid,
  output logic [CHANNELS_PER_PART-1:0] part_frame_mask,
  output logic                         part_frame_kind,
  output logic [31:0]                  part_frame_value
);

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  // Every channel and the core side of the lane path get the reset through
  // the same two stages, so all of them leave reset in one cycle.
  logic rst_stage;

  always_ff @(posedge clk) begin
    rst_stage   <= time_rst;
    channel_rst <= {CHANNELS_PER_PART{rst_stage}};
    core_rst    <= rst_stage;
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // valid bits
  always_ff @(posedge clk) begin
    if (time_rst) begin
      part_cmd_valid   <= 1'b0;
      part_env_valid   <= 1'b0;
      part_frame_valid <= 1'b0;
    end else begin
      part_cmd_valid   <= cmd_valid;
      part_env_valid   <= env_valid;
      part_frame_valid <= frame_valid;
    end
  end

  // time and fields
  always_ff @(posedge clk) begin
    part_time        <= time_count;

    part_cmd_channel <= cmd_channel;
    part_cmd_tag     <= cmd_tag;
    part_cmd_start   <= cmd_start;
    part_cmd_now     <= cmd_now;
    part_cmd_length  <= cmd_length;
    part_cmd_step    <= cmd_step;
    part_cmd_flags   <= cmd_flags;
    part_cmd_phase   <= cmd_phase;
    part_cmd_detune  <= cmd_detune;

    part_env_channel <= env_channel;
    part_env_tag     <= env_tag;
    part_env_first   <= env_first;
    part_env_data    <= env_data;

    part_frame_mask  <= frame_mask;
    part_frame_kind  <= frame_kind;
    part_frame_value <= frame_value;
  end

endmodule
