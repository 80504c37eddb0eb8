// ============================================================================
// bseq_top.sv -- beam sequencer die with four partitions
// ============================================================================

module bseq_top
  import bseq_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                lane_clk0,
  input  logic                lane_clk1,
  input  logic                lane_clk2,
  input  logic                lane_clk3,
  input  logic                lane_rst_n0,
  input  logic                lane_rst_n1,
  input  logic                lane_rst_n2,
  input  logic                lane_rst_n3,
  input  logic [31:0]         lane_data0,
  input  logic [31:0]         lane_data1,
  input  logic [31:0]         lane_data2,
  input  logic [31:0]         lane_data3,

  output logic [DAC_BITS-1:0] dac_sample0,
  output logic [DAC_BITS-1:0] dac_sample1,
  output logic [DAC_BITS-1:0] dac_sample2,
  output logic [DAC_BITS-1:0] dac_sample3,

  input  logic                sysref,

  output logic [31:0]         reply_data,
  output logic                reply_valid,
  input  logic                reply_ready,

  input  logic                scan_en,
  input  logic [35:0]         scan_in,
  output logic [35:0]         scan_out
);

  localparam int CPP = CHANNELS_PER_PART;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_n_sync;
  logic core_rst_n_staged;
  logic reset;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  sync_cell u_core_reset_stages (
    .clk (core_clk),
    .d   (core_rst_n_sync),
    .q   (core_rst_n_staged)
  );

  assign reset = !core_rst_n_staged;

  // ==========================================================================
  // Partition buses
  // ==========================================================================

  logic [PARTS-1:0][EB_PTR_BITS-1:0] eb_count;
  logic [PARTS-1:0][EB_WIDTH-1:0]    eb_data;
  logic [PARTS-1:0]                  eb_pop;

  logic [PARTS-1:0]                  cmd_valid;
  logic [PARTS-1:0][2:0]             cmd_channel;
  logic [PARTS-1:0][3:0]             cmd_tag;
  logic [PARTS-1:0][7:0]             cmd_start;
  logic [PARTS-1:0]                  cmd_now;
  logic [PARTS-1:0][5:0]             cmd_length;
  logic [PARTS-1:0][2:0]             cmd_step;
  logic [PARTS-1:0][2:0]             cmd_flags;
  logic [PARTS-1:0][27:0]            cmd_phase;
  logic [PARTS-1:0][27:0]            cmd_detune;

  logic [PARTS-1:0]                  env_valid;
  logic [PARTS-1:0][2:0]             env_channel;
  logic [PARTS-1:0][3:0]             env_tag;
  logic [PARTS-1:0]                  env_first;
  logic [PARTS-1:0][127:0]           env_data;
  logic [PARTS-1:0][CPP-1:0]         env_credit;

  logic [PARTS-1:0]                  frame_valid;
  logic [PARTS-1:0][CPP-1:0]         frame_mask;
  logic [PARTS-1:0]                  frame_kind;
  logic [PARTS-1:0][31:0]            frame_value;

  logic [PARTS-1:0][7:0]             time_count;
  logic [PARTS-1:0]                  time_rst;

  logic [PARTS-1:0]                  stat_lock;
  logic [PARTS-1:0]                  stat_overflow;
  logic [PARTS-1:0]                  stat_drop;
  logic [PARTS-1:0]                  stat_underrun;

  logic [PARTS-1:0][7:0]             part_scan_out;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  bseq_part u_part0 (
    .core_clk      (core_clk),
    .lane_clk      (lane_clk0),
    .lane_rst_n    (lane_rst_n0),
    .lane_data     (lane_data0),
    .dac_sample    (dac_sample0),
    .eb_count      (eb_count[0]),
    .eb_data       (eb_data[0]),
    .eb_pop        (eb_pop[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_channel   (cmd_channel[0]),
    .cmd_tag       (cmd_tag[0]),
    .cmd_start     (cmd_start[0]),
    .cmd_now       (cmd_now[0]),
    .cmd_length    (cmd_length[0]),
    .cmd_step      (cmd_step[0]),
    .cmd_flags     (cmd_flags[0]),
    .cmd_phase     (cmd_phase[0]),
    .cmd_detune    (cmd_detune[0]),
    .env_valid     (env_valid[0]),
    .env_channel   (env_channel[0]),
    .env_tag       (env_tag[0]),
    .env_first     (env_first[0]),
    .env_data      (env_data[0]),
    .env_credit    (env_credit[0]),
    .frame_valid   (frame_valid[0]),
    .frame_mask    (frame_mask[0]),
    .frame_kind    (frame_kind[0]),
    .frame_value   (frame_value[0]),
    .time_count    (time_count[0]),
    .time_rst      (time_rst[0]),
    .stat_lock     (stat_lock[0]),
    .stat_overflow (stat_overflow[0]),
    .stat_drop     (stat_drop[0]),
    .stat_underrun (stat_underrun[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (part_scan_out[0])
  );

  bseq_part u_part1 (
    .core_clk      (core_clk),
    .lane_clk      (lane_clk1),
    .lane_rst_n    (lane_rst_n1),
    .lane_data     (lane_data1),
    .dac_sample    (dac_sample1),
    .eb_count      (eb_count[1]),
    .eb_data       (eb_data[1]),
    .eb_pop        (eb_pop[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_channel   (cmd_channel[1]),
    .cmd_tag       (cmd_tag[1]),
    .cmd_start     (cmd_start[1]),
    .cmd_now       (cmd_now[1]),
    .cmd_length    (cmd_length[1]),
    .cmd_step      (cmd_step[1]),
    .cmd_flags     (cmd_flags[1]),
    .cmd_phase     (cmd_phase[1]),
    .cmd_detune    (cmd_detune[1]),
    .env_valid     (env_valid[1]),
    .env_channel   (env_channel[1]),
    .env_tag       (env_tag[1]),
    .env_first     (env_first[1]),
    .env_data      (env_data[1]),
    .env_credit    (env_credit[1]),
    .frame_valid   (frame_valid[1]),
    .frame_mask    (frame_mask[1]),
    .frame_kind    (frame_kind[1]),
    .frame_value   (frame_value[1]),
    .time_count    (time_count[1]),
    .time_rst      (time_rst[1]),
    .stat_lock     (stat_lock[1]),
    .stat_overflow (stat_overflow[1]),
    .stat_drop     (stat_drop[1]),
    .stat_underrun (stat_underrun[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (part_scan_out[1])
  );

  bseq_part u_part2 (
    .core_clk      (core_clk),
    .lane_clk      (lane_clk2),
    .lane_rst_n    (lane_rst_n2),
    .lane_data     (lane_data2),
    .dac_sample    (dac_sample2),
    .eb_count      (eb_count[2]),
    .eb_data       (eb_data[2]),
    .eb_pop        (eb_pop[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_channel   (cmd_channel[2]),
    .cmd_tag       (cmd_tag[2]),
    .cmd_start     (cmd_start[2]),
    .cmd_now       (cmd_now[2]),
    .cmd_length    (cmd_length[2]),
    .cmd_step      (cmd_step[2]),
    .cmd_flags     (cmd_flags[2]),
    .cmd_phase     (cmd_phase[2]),
    .cmd_detune    (cmd_detune[2]),
    .env_valid     (env_valid[2]),
    .env_channel   (env_channel[2]),
    .env_tag       (env_tag[2]),
    .env_first     (env_first[2]),
    .env_data      (env_data[2]),
    .env_credit    (env_credit[2]),
    .frame_valid   (frame_valid[2]),
    .frame_mask    (frame_mask[2]),
    .frame_kind    (frame_kind[2]),
    .frame_value   (frame_value[2]),
    .time_count    (time_count[2]),
    .time_rst      (time_rst[2]),
    .stat_lock     (stat_lock[2]),
    .stat_overflow (stat_overflow[2]),
    .stat_drop     (stat_drop[2]),
    .stat_underrun (stat_underrun[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (part_scan_out[2])
  );

  bseq_part u_part3 (
    .core_clk      (core_clk),
    .lane_clk      (lane_clk3),
    .lane_rst_n    (lane_rst_n3),
    .lane_data     (lane_data3),
    .dac_sample    (dac_sample3),
    .eb_count      (eb_count[3]),
    .eb_data       (eb_data[3]),
    .eb_pop        (eb_pop[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_channel   (cmd_channel[3]),
    .cmd_tag       (cmd_tag[3]),
    .cmd_start     (cmd_start[3]),
    .cmd_now       (cmd_now[3]),
    .cmd_length    (cmd_length[3]),
    .cmd_step      (cmd_step[3]),
    .cmd_flags     (cmd_flags[3]),
    .cmd_phase     (cmd_phase[3]),
    .cmd_detune    (cmd_detune[3]),
    .env_valid     (env_valid[3]),
    .env_channel   (env_channel[3]),
    .env_tag       (env_tag[3]),
    .env_first     (env_first[3]),
    .env_data      (env_data[3]),
    .env_credit    (env_credit[3]),
    .frame_valid   (frame_valid[3]),
    .frame_mask    (frame_mask[3]),
    .frame_kind    (frame_kind[3]),
    .frame_value   (frame_value[3]),
    .time_count    (time_count[3]),
    .time_rst      (time_rst[3]),
    .stat_lock     (stat_lock[3]),
    .stat_overflow (stat_overflow[3]),
    .stat_drop     (stat_drop[3]),
    .stat_underrun (stat_underrun[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (part_scan_out[3])
  );

  // The top's own chains, scan_in[35:32], are stitched by the flow.
  assign scan_out = {4'd0, part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0]};

  // ==========================================================================
  // Lane resets seen from the core
  // ==========================================================================

  // The lane reset reaches the core through two flops, at least two core
  // cycles before the partition's lock flag can fall from the same reset.
  logic [PARTS-1:0] lane_rst_n_core;
  logic [PARTS-1:0] lane_reset;

  sync_cell #(
    .WIDTH (PARTS)
  ) u_lane_reset_sync (
    .clk (core_clk),
    .d   ({lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0}),
    .q   (lane_rst_n_core)
  );

  assign lane_reset = ~lane_rst_n_core;

  // ==========================================================================
  // Lane deskew
  // ==========================================================================

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_idle;
  logic         deskew_locked;
  logic [3:0]   lane_locked;
  logic         lock_lost;
  logic         skew_error;

  lane_deskew u_deskew (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .eb_count    (eb_count),
    .eb_data     (eb_data),
    .stat_lock   (stat_lock),
    .lane_reset  (lane_reset),
    .eb_pop      (eb_pop),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_idle   (beat_idle),
    .locked      (deskew_locked),
    .lane_locked (lane_locked),
    .lock_lost   (lock_lost),
    .skew_error  (skew_error)
  );

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  logic [1:0]          page_protect;
  logic                preset_busy;
  logic [5:0]          reply_free;
  logic [4:0]          reply_base;
  logic                reserve_valid;
  logic [3:0]          reserve_count;
  logic [4:0]          read_slot;
  logic                reg_write;
  logic                reg_read;
  logic [15:0]         reg_address;
  logic [31:0]         reg_data;
  logic [2:0]          reg_count;
  logic                table_write;
  logic                table_write_pair;
  logic                table_read;
  logic [10:0]         table_index;
  logic [127:0]        host_data;
  logic                host_data_changed;
  logic [PARTS-1:0]    env_write;
  logic [PARTS-1:0]    env_read;
  logic [7:0]          env_address;
  logic                preset_write;
  logic                preset_read;
  logic                preset_select;
  logic [5:0]          preset_index;
  logic [27:0]         preset_value;
  logic                host_frame_valid;
  logic [23:0]         host_frame_start;
  logic [CHANNELS-1:0] host_frame_mask;
  logic                host_frame_kind;
  logic [31:0]         host_frame_value;
  logic                opcode_error;
  logic                reply_drop_error;
  logic                table_busy_error;
  logic                preset_busy_error;

  packet_decode u_decode (
    .clk               (core_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_idle         (beat_idle),
    .locked            (deskew_locked),
    .page_protect      (page_protect),
    .preset_busy       (preset_busy),
    .reply_free        (reply_free),
    .reply_base        (reply_base),
    .reserve_valid     (reserve_valid),
    .reserve_count     (reserve_count),
    .read_slot         (read_slot),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_data          (reg_data),
    .reg_count         (reg_count),
    .table_write       (table_write),
    .table_write_pair  (table_write_pair),
    .table_read        (table_read),
    .table_index       (table_index),
    .data              (host_data),
    .data_changed      (host_data_changed),
    .env_write         (env_write),
    .env_read          (env_read),
    .env_address       (env_address),
    .preset_write      (preset_write),
    .preset_read       (preset_read),
    .preset_select     (preset_select),
    .preset_index      (preset_index),
    .preset_value      (preset_value),
    .frame_valid       (host_frame_valid),
    .frame_start       (host_frame_start),
    .frame_mask        (host_frame_mask),
    .frame_kind        (host_frame_kind),
    .frame_value       (host_frame_value),
    .opcode_error      (opcode_error),
    .reply_drop_error  (reply_drop_error),
    .table_busy_error  (table_busy_error),
    .preset_busy_error (preset_busy_error)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                  ctrl_run;
  logic                  ctrl_first_page;
  logic                  arm_request;
  logic [10:0]           page_length0;
  logic [10:0]           page_length1;
  logic                  sysref_enable;
  logic [31:0]           time_load;
  logic                  running;
  logic                  current_page;
  logic                  armed;
  logic                  waiting;
  logic [10:0]           read_index;
  logic [31:0]           timebase;
  logic [5:0]            reply_used;
  logic [ERROR_BITS-1:0] error_event;
  logic                  csr_reply_valid;
  logic [4:0]            csr_reply_slot;
  logic [2:0]            csr_reply_count;
  logic [7:0][31:0]      csr_reply_words;

  logic                  page_write_error;
  logic                  sysref_error;
  logic                  late_error;
  logic                  spacing_error;
  logic                  channel_error;
  logic                  frame_drop_error;
  logic [PARTS-1:0]      env_queue_error;

  always_comb begin
    error_event                  = '0;
    error_event[ERR_PAGE_WRITE]  = page_write_error;
    error_event[ERR_REPLY_DROP]  = reply_drop_error;
    error_event[ERR_LATE]        = late_error;
    error_event[ERR_SPACING]     = spacing_error;
    error_event[ERR_LOCK_LOST]   = lock_lost;
    error_event[ERR_SKEW]        = skew_error;
    error_event[ERR_SYSREF]      = sysref_error;
    error_event[ERR_PRESET_BUSY] = preset_busy_error;
    error_event[ERR_OPCODE]      = opcode_error;
    error_event[ERR_CHANNEL]     = channel_error;
    error_event[ERR_ENV_QUEUE]   = |env_queue_error;
    error_event[ERR_TABLE_BUSY]  = table_busy_error;
    error_event[ERR_FRAME_DROP]  = frame_drop_error;
  end

  csr u_csr (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_data        (reg_data),
    .reg_count       (reg_count),
    .read_slot       (read_slot),
    .lane_locked     (lane_locked),
    .deskew_locked   (deskew_locked),
    .running         (running),
    .current_page    (current_page),
    .armed           (armed),
    .waiting         (waiting),
    .reply_used      (reply_used),
    .timebase        (timebase),
    .read_index      (read_index),
    .error_event     (error_event),
    .part_overflow   (stat_overflow),
    .part_drop       (stat_drop),
    .part_underrun   (stat_underrun),
    .ctrl_run        (ctrl_run),
    .ctrl_first_page (ctrl_first_page),
    .arm_request     (arm_request),
    .page_length0    (page_length0),
    .page_length1    (page_length1),
    .sysref_enable   (sysref_enable),
    .time_load       (time_load),
    .reply_valid     (csr_reply_valid),
    .reply_slot      (csr_reply_slot),
    .reply_count     (csr_reply_count),
    .reply_words     (csr_reply_words)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        record_valid;
  logic        record_take;
  logic        record_flush;
  logic [23:0] record_start;
  logic [4:0]  record_channel;
  logic [7:0]  record_shape;
  logic [5:0]  record_length;
  logic [2:0]  record_step;
  logic [2:0]  record_flags;
  logic [27:0] record_phase;
  logic [27:0] record_detune;
  logic        table_reply_valid;
  logic [4:0]  table_reply_slot;
  logic        table_reply_pair;
  logic [63:0] table_reply_data;

  sequencer u_sequencer (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .sysref           (sysref),
    .ctrl_run         (ctrl_run),
    .ctrl_first_page  (ctrl_first_page),
    .arm_request      (arm_request),
    .page_length0     (page_length0),
    .page_length1     (page_length1),
    .sysref_enable    (sysref_enable),
    .time_load        (time_load),
    .table_write      (table_write),
    .table_write_pair (table_write_pair),
    .table_read       (table_read),
    .table_index      (table_index),
    .table_data       (host_data),
    .preset_write     (preset_write),
    .preset_read      (preset_read),
    .preset_select    (preset_select),
    .preset_index     (preset_index),
    .preset_value     (preset_value),
    .read_slot        (read_slot),
    .timebase         (timebase),
    .page_protect     (page_protect),
    .preset_busy      (preset_busy),
    .running          (running),
    .current_page     (current_page),
    .armed            (armed),
    .waiting          (waiting),
    .read_index       (read_index),
    .record_valid     (record_valid),
    .record_take      (record_take),
    .record_flush     (record_flush),
    .record_start     (record_start),
    .record_channel   (record_channel),
    .record_shape     (record_shape),
    .record_length    (record_length),
    .record_step      (record_step),
    .record_flags     (record_flags),
    .record_phase     (record_phase),
    .record_detune    (record_detune),
    .reply_valid      (table_reply_valid),
    .reply_slot       (table_reply_slot),
    .reply_pair       (table_reply_pair),
    .reply_data       (table_reply_data),
    .page_write_error (page_write_error),
    .sysref_error     (sysref_error)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic [PARTS-1:0] first_served;
  logic [PARTS-1:0] first_valid;
  logic [2:0]       first_channel;
  logic [3:0]       first_tag;
  logic [7:0]       first_shape;
  logic [5:0]       first_length;
  logic [7:0]       first_start;
  logic             first_now;
  logic [2:0]       first_step;

  dispatch u_dispatch (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .time_now         (timebase[23:0]),
    .record_valid     (record_valid),
    .record_take      (record_take),
    .record_flush     (record_flush),
    .record_start     (record_start),
    .record_channel   (record_channel),
    .record_shape     (record_shape),
    .record_length    (record_length),
    .record_step      (record_step),
    .record_flags     (record_flags),
    .record_phase     (record_phase),
    .record_detune    (record_detune),
    .frame_in_valid   (host_frame_valid),
    .frame_in_start   (host_frame_start),
    .frame_in_mask    (host_frame_mask),
    .frame_in_kind    (host_frame_kind),
    .frame_in_value   (host_frame_value),
    .first_served     (first_served),
    .first_valid      (first_valid),
    .first_channel    (first_channel),
    .first_tag        (first_tag),
    .first_shape      (first_shape),
    .first_length     (first_length),
    .first_start      (first_start),
    .first_now        (first_now),
    .first_step       (first_step),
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
    .frame_valid      (frame_valid),
    .frame_mask       (frame_mask),
    .frame_kind       (frame_kind),
    .frame_value      (frame_value),
    .time_count       (time_count),
    .time_rst         (time_rst),
    .late_error       (late_error),
    .spacing_error    (spacing_error),
    .channel_error    (channel_error),
    .frame_drop_error (frame_drop_error)
  );

  // ==========================================================================
  // Envelope fetch, one per partition
  // ==========================================================================

  logic [PARTS-1:0]        env_read_valid;
  logic [PARTS-1:0][4:0]   env_read_slot;
  logic [PARTS-1:0]        env_read_hold;
  logic [PARTS-1:0]        env_read_idle;
  logic [PARTS-1:0][127:0] env_read_data;

  envelope_fetch u_fetch [PARTS-1:0] (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .part_index       ({2'd3, 2'd2, 2'd1, 2'd0}),
    .time_low         (timebase[7:0]),
    .first_valid      (first_valid),
    .first_channel    (first_channel),
    .first_tag        (first_tag),
    .first_shape      (first_shape),
    .first_length     (first_length),
    .first_start      (first_start),
    .first_now        (first_now),
    .first_step       (first_step),
    .first_served     (first_served),
    .host_write       (env_write),
    .host_read        (env_read),
    .host_address     (env_address),
    .host_data        (host_data),
    .data_changed     (host_data_changed),
    .read_slot        (read_slot),
    .queue_error      (env_queue_error),
    .env_credit       (env_credit),
    .env_valid        (env_valid),
    .env_channel      (env_channel),
    .env_tag          (env_tag),
    .env_first        (env_first),
    .env_data         (env_data),
    .read_valid       (env_read_valid),
    .read_return_slot (env_read_slot),
    .read_hold        (env_read_hold),
    .read_idle        (env_read_idle),
    .read_data        (env_read_data)
  );

  // Readbacks of different partitions never finish in one cycle.
  logic         env_reply_valid;
  logic [4:0]   env_reply_slot;
  logic         env_reply_hold;
  logic [1:0]   env_reply_part;
  logic [127:0] env_reply_data;

  always_comb begin
    env_reply_valid = |env_read_valid;
    env_reply_slot  = '0;
    env_reply_hold  = 1'b0;
    env_reply_part  = '0;
    env_reply_data  = '0;
    for (int n = 0; n < PARTS; n++) begin
      if (env_read_valid[n]) begin
        env_reply_slot = env_read_slot[n];
        env_reply_hold = env_read_hold[n];
        env_reply_part = 2'(n);
        env_reply_data = env_read_data[n];
      end
    end
  end

  // ==========================================================================
  // Reply port
  // ==========================================================================

  reply u_reply (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .core_rst_n_sync (core_rst_n_sync),
    .reserve_valid   (reserve_valid),
    .reserve_count   (reserve_count),
    .free_words      (reply_free),
    .reserve_slot    (reply_base),
    .used_words      (reply_used),
    .csr_valid       (csr_reply_valid),
    .csr_slot        (csr_reply_slot),
    .csr_count       (csr_reply_count),
    .csr_words       (csr_reply_words),
    .table_valid     (table_reply_valid),
    .table_slot      (table_reply_slot),
    .table_pair      (table_reply_pair),
    .table_data      (table_reply_data),
    .env_valid       (env_reply_valid),
    .env_slot        (env_reply_slot),
    .env_hold        (env_reply_hold),
    .env_part        (env_reply_part),
    .env_data        (env_reply_data),
    .env_idle        (env_read_idle),
    .reply_data      (reply_data),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready)
  );

endmodule
