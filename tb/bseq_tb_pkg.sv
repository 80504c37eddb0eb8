// ============================================================================
// bseq_tb_pkg.sv -- bench constants, packet builders and channel arithmetic
// ============================================================================

package bseq_tb_pkg;

  typedef class bench_util;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int CPP           = bseq_pkg::CHANNELS_PER_PART;
  localparam int PARTS         = 4;
  localparam int CHANNELS      = PARTS * CPP;
  localparam int DAC_BITS      = 16 * CPP;
  localparam int PAGE_RECORDS  = 1024;
  localparam int RECORDS       = 2048;
  localparam int PRESETS       = 64;
  localparam int ENV_WORDS     = 256;
  localparam int REPLY_DEPTH   = 32;
  localparam int LOOKAHEAD     = 40;
  localparam int MIN_SPACING   = 20;
  localparam int START_LATENCY = 16;
  localparam int METAFRAME     = 64;
  localparam int MAX_SKEW      = 8;
  localparam int CORE_RESET_MIN = 64;
  localparam int LANE_RESET_MIN = 16;
  localparam int LANE_PERIOD_PS = 1600;

  // Inputs change this long after their clock edge and outputs are read
  // mid-cycle, so no input is seen in the cycle of its own edge whatever the
  // order in which the simulator wakes gated clocks.
  localparam real DRIVE_NS      = 0.1;
  localparam int  LANE_DRIVE_PS = 300;

  localparam logic [31:0] MARKER_WORD = 32'h7E5A_C3A5;
  localparam logic [31:0] IDLE_WORD   = 32'h0707_0707;
  localparam logic [31:0] ID_VALUE    = 32'h4253_5131;

  localparam logic [3:0] OP_REG_WRITE    = 4'h1;
  localparam logic [3:0] OP_REG_READ     = 4'h2;
  localparam logic [3:0] OP_TABLE_WRITE  = 4'h3;
  localparam logic [3:0] OP_ENV_WRITE    = 4'h4;
  localparam logic [3:0] OP_PRESET_WRITE = 4'h5;
  localparam logic [3:0] OP_TABLE_READ   = 4'h6;
  localparam logic [3:0] OP_ENV_READ     = 4'h7;
  localparam logic [3:0] OP_PRESET_READ  = 4'h8;
  localparam logic [3:0] OP_FRAME        = 4'h9;

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0001;
  localparam logic [15:0] REG_ARM         = 16'h0002;
  localparam logic [15:0] REG_STATUS      = 16'h0003;
  localparam logic [15:0] REG_ERROR       = 16'h0004;
  localparam logic [15:0] REG_TIME        = 16'h0005;
  localparam logic [15:0] REG_PAGE_LEN0   = 16'h0006;
  localparam logic [15:0] REG_PAGE_LEN1   = 16'h0007;
  localparam logic [15:0] REG_READ_INDEX  = 16'h0008;
  localparam logic [15:0] REG_SCRATCH     = 16'h0009;
  localparam logic [15:0] REG_SYSREF_CTRL = 16'h000A;
  localparam logic [15:0] REG_TIME_LOAD   = 16'h000B;

  localparam int ERR_PAGE_WRITE  = 0;
  localparam int ERR_REPLY_DROP  = 1;
  localparam int ERR_LATE        = 2;
  localparam int ERR_SPACING     = 3;
  localparam int ERR_LOCK_LOST   = 4;
  localparam int ERR_SKEW        = 5;
  localparam int ERR_OVERFLOW    = 6;
  localparam int ERR_SYSREF      = 7;
  localparam int ERR_PRESET_BUSY = 8;
  localparam int ERR_QUEUE_DROP  = 9;
  localparam int ERR_UNDERRUN    = 10;
  localparam int ERR_OPCODE      = 11;
  localparam int ERR_CHANNEL     = 12;
  localparam int ERR_ENV_QUEUE   = 13;
  localparam int ERR_TABLE_BUSY  = 14;
  localparam int ERR_FRAME_DROP  = 15;

  localparam int STATUS_DESKEW  = 4;
  localparam int STATUS_RUNNING = 5;
  localparam int STATUS_PAGE    = 6;
  localparam int STATUS_ARMED   = 7;
  localparam int STATUS_WAITING = 8;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  typedef logic [127:0] beat_t;

  // ==========================================================================
  // Failure count
  // ==========================================================================

  int    failures  = 0;
  string test_name = "setup";

  // largest stale count of the envelope fetch, where its checks are bound
  int    stale_peak      = -1;
  string stale_peak_test = "";

  // late gates and overloaded cycles of the fetch, where its checks are bound
  int    late_marks      = 0;
  int    overload_cycles = 0;

  // smallest lead of a timed first word at its read, in cycles before the
  // fetch's start
  int    first_lead_min  = -1;

  function automatic void fail(string message);
    failures++;
    $display("%0t ERROR [%s] %s", $time, test_name, message);
  endfunction

  function automatic string error_names(logic [31:0] flags);
    return bench_util::error_names(flags);
  endfunction

  // ==========================================================================
  // Gate records
  // ==========================================================================

  typedef struct packed {
    logic [23:0] start;
    logic [4:0]  channel;
    logic [7:0]  shape;
    logic [5:0]  length;
    logic [2:0]  step;
    logic [5:0]  phase_index;
    logic [5:0]  detune_index;
    logic        phase_apply;
    logic        detune_load;
    logic        phase_reset;
    logic [2:0]  zero;
  } record_t;

  function automatic record_t make_record(
      logic [23:0] start, int channel, int shape, int words, int step,
      int phase_index, int detune_index, bit phase_apply, bit detune_load,
      bit phase_reset);
    return bench_util::make_record(start, channel, shape, words, step, phase_index, detune_index, phase_apply, detune_load, phase_reset);
  endfunction

  function automatic int record_cycles(record_t record);
    return bench_util::record_cycles(record);
  endfunction

  // ==========================================================================
  // Packet builders
  // ==========================================================================

  // Unlisted bits carry random filler so that the decoder is seen to ignore
  // them. Filler is kept away from the marker and idle values.
  function automatic logic [31:0] filler();
    return bench_util::filler();
  endfunction

  function automatic beat_t header(logic [3:0] opcode, logic [27:0] fields,
                                   logic [27:0] used);
    return bench_util::header(opcode, fields, used);
  endfunction

  function automatic void reg_write_packet(ref beat_t beats[$],
                                           input logic [15:0] address,
                                           logic [31:0] data);
    bench_util::reg_write_packet(beats, address, data);
  endfunction

  function automatic void reg_read_packet(ref beat_t beats[$],
                                          input logic [15:0] address, int count);
    bench_util::reg_read_packet(beats, address, count);
  endfunction

  function automatic void table_write_packet(ref beat_t beats[$], input int index,
                                             logic [63:0] records[$]);
    bench_util::table_write_packet(beats, index, records);
  endfunction

  function automatic void env_write_packet(ref beat_t beats[$], input int address,
                                           logic [3:0] mask, beat_t word);
    bench_util::env_write_packet(beats, address, mask, word);
  endfunction

  function automatic void preset_write_packet(ref beat_t beats[$], input int index,
                                              bit detune, logic [27:0] value);
    bench_util::preset_write_packet(beats, index, detune, value);
  endfunction

  function automatic void table_read_packet(ref beat_t beats[$], input int index);
    bench_util::table_read_packet(beats, index);
  endfunction

  function automatic void env_read_packet(ref beat_t beats[$], input int address,
                                          int part);
    bench_util::env_read_packet(beats, address, part);
  endfunction

  function automatic void preset_read_packet(ref beat_t beats[$], input int index,
                                             bit detune);
    bench_util::preset_read_packet(beats, index, detune);
  endfunction

  function automatic void frame_packet(ref beat_t beats[$], input logic [23:0] start,
                                       logic [CHANNELS-1:0] mask, bit detune,
                                       logic [31:0] value);
    bench_util::frame_packet(beats, start, mask, detune, value);
  endfunction

  // ==========================================================================
  // Channel arithmetic
  // ==========================================================================

  int sine_table[257];

  function automatic void build_sine_table();
    bench_util::build_sine_table();
  endfunction

  function automatic int amplitude(logic [31:0] phase);
    return bench_util::amplitude(phase);
  endfunction

  function automatic int point_of(beat_t word, int point);
    return bench_util::point_of(word, point);
  endfunction

  function automatic logic [15:0] product(int amplitude_value, int envelope);
    return bench_util::product(amplitude_value, envelope);
  endfunction

  // The bodies live in a class, whose methods the simulator builds once,
  // while package functions would be copied into every caller.
  class bench_util;
    static function string error_names(logic [31:0] flags);
      string names[16] = '{"PAGE_WRITE", "REPLY_DROP", "LATE", "SPACING",
                           "LOCK_LOST", "SKEW", "OVERFLOW", "SYSREF",
                           "PRESET_BUSY", "QUEUE_DROP", "UNDERRUN", "OPCODE",
                           "CHANNEL", "ENV_QUEUE", "TABLE_BUSY", "FRAME_DROP"};
      string text = "";
      for (int b = 0; b < 16; b++)
        if (flags[b] === 1'b1) text = {text, (text == "") ? "" : " ", names[b]};
      if (flags[31:16] !== 16'h0) text = {text, " upper bits set"};
      return (text == "") ? "none" : text;
    endfunction

    static function record_t make_record(
        logic [23:0] start, int channel, int shape, int words, int step,
        int phase_index, int detune_index, bit phase_apply, bit detune_load,
        bit phase_reset);
      record_t record;
      record.start        = start;
      record.channel      = 5'(channel);
      record.shape        = 8'(shape);
      record.length       = 6'(words - 1);
      record.step         = 3'(step);
      record.phase_index  = 6'(phase_index);
      record.detune_index = 6'(detune_index);
      record.phase_apply  = phase_apply;
      record.detune_load  = detune_load;
      record.phase_reset  = phase_reset;
      record.zero         = 3'b000;
      return record;
    endfunction

    static function int record_cycles(record_t record);
      return (8 * (int'(record.length) + 1)) << record.step;
    endfunction

    static function logic [31:0] filler();
      logic [31:0] word = $urandom;
      if (word == MARKER_WORD || word == IDLE_WORD) word = ~word;
      return word;
    endfunction

    static function beat_t header(logic [3:0] opcode, logic [27:0] fields,
                                     logic [27:0] used);
      beat_t beat;
      logic [31:0] noise = filler();
      beat[31:0]   = {opcode, (fields & used) | (noise[27:0] & ~used)};
      if (beat[31:0] == MARKER_WORD) beat[27] = ~beat[27];
      beat[63:32]  = filler();
      beat[95:64]  = filler();
      beat[127:96] = filler();
      return beat;
    endfunction

    static function void reg_write_packet(ref beat_t beats[$],
                                             input logic [15:0] address,
                                             logic [31:0] data);
      beat_t beat = header(OP_REG_WRITE, {12'h0, address}, 28'h000_FFFF);
      beat[63:32] = data;
      beats.push_back(beat);
    endfunction

    static function void reg_read_packet(ref beat_t beats[$],
                                            input logic [15:0] address, int count);
      beats.push_back(header(OP_REG_READ, {9'h0, 3'(count - 1), address},
                             28'h007_FFFF));
    endfunction

    static function void table_write_packet(ref beat_t beats[$], input int index,
                                               logic [63:0] records[$]);
      int count = records.size();
      beats.push_back(header(OP_TABLE_WRITE,
                             {3'h0, 9'(count - 1), 5'h0, 11'(index)},
                             28'h1FF_07FF));
      for (int i = 0; i < count; i += 2) begin
        beat_t beat;
        beat[63:0]   = records[i];
        beat[127:64] = (i + 1 < count) ? records[i + 1] : {filler(), filler()};
        beats.push_back(beat);
      end
    endfunction

    static function void env_write_packet(ref beat_t beats[$], input int address,
                                             logic [3:0] mask, beat_t word);
      beats.push_back(header(OP_ENV_WRITE, {16'h0, mask, 8'(address)},
                             28'h000_0FFF));
      beats.push_back(word);
    endfunction

    static function void preset_write_packet(ref beat_t beats[$], input int index,
                                                bit detune, logic [27:0] value);
      beat_t beat = header(OP_PRESET_WRITE, {19'h0, detune, 2'b00, 6'(index)},
                           28'h000_013F);
      logic [31:0] noise = filler();
      beat[63:32] = {noise[31:28], value};
      beats.push_back(beat);
    endfunction

    static function void table_read_packet(ref beat_t beats[$], input int index);
      beats.push_back(header(OP_TABLE_READ, {17'h0, 11'(index)}, 28'h000_07FF));
    endfunction

    static function void env_read_packet(ref beat_t beats[$], input int address,
                                            int part);
      beats.push_back(header(OP_ENV_READ, {18'h0, 2'(part), 8'(address)},
                             28'h000_03FF));
    endfunction

    static function void preset_read_packet(ref beat_t beats[$], input int index,
                                               bit detune);
      beats.push_back(header(OP_PRESET_READ, {19'h0, detune, 2'b00, 6'(index)},
                             28'h000_013F));
    endfunction

    static function void frame_packet(ref beat_t beats[$], input logic [23:0] start,
                                         logic [CHANNELS-1:0] mask, bit detune,
                                         logic [31:0] value);
      beat_t beat = header(OP_FRAME, {4'h0, start}, 28'hFF_FFFF);
      logic [31:0] noise = filler();
      logic [31:0] used  = 32'h8000_0000 | ((32'h1 << CHANNELS) - 1);
      beat[63:32] = ({detune, 31'h0} | 32'(mask)) & used | noise & ~used;
      beat[95:64] = value;
      beats.push_back(beat);
    endfunction

    static function void build_sine_table();
      for (int k = 0; k <= 256; k++)
        sine_table[k] = int'($floor(32767.0 * $sin(3.14159265358979323846 *
                                                   real'(k) / 512.0) + 0.5));
    endfunction

    static function int amplitude(logic [31:0] phase);
      int index    = int'(phase[29:22]);
      int fraction = int'(phase[21:14]);
      int value;
      if (phase[30]) begin
        index    = 255 - index;
        fraction = 255 - fraction;
      end
      value = sine_table[index] +
              (((sine_table[index + 1] - sine_table[index]) * fraction) >>> 8);
      return phase[31] ? -value : value;
    endfunction

    static function int point_of(beat_t word, int point);
      logic signed [15:0] value = word[16*point +: 16];
      return int'(value);
    endfunction

    static function logic [15:0] product(int amplitude_value, int envelope);
      logic signed [31:0] full = 32'(amplitude_value * envelope);
      return full[30:15];
    endfunction
  endclass

endpackage
