// ============================================================================
// bseq_pkg.sv -- shared sizes, codes and register map
// ============================================================================

package bseq_pkg;

  // sizing
  localparam int CHANNELS_PER_PART = 7;
  localparam int PARTS             = 4;
  localparam int CHANNELS          = PARTS * CHANNELS_PER_PART;
  localparam int SAMPLE_BITS       = 16;
  localparam int DAC_BITS          = SAMPLE_BITS * CHANNELS_PER_PART;

  // lane layer
  localparam logic [31:0] MARKER_WORD = 32'h7E5A_C3A5;
  localparam logic [31:0] IDLE_WORD   = 32'h0707_0707;
  localparam int          METAFRAME   = 64;
  localparam int          EB_DEPTH    = 16;
  localparam int          EB_PTR_BITS = 5;
  localparam int          EB_WIDTH    = 34;
  localparam int          MAX_SKEW    = 8;

  // opcodes
  localparam logic [3:0] OP_REG_WRITE    = 4'h1;
  localparam logic [3:0] OP_REG_READ     = 4'h2;
  localparam logic [3:0] OP_TABLE_WRITE  = 4'h3;
  localparam logic [3:0] OP_ENV_WRITE    = 4'h4;
  localparam logic [3:0] OP_PRESET_WRITE = 4'h5;
  localparam logic [3:0] OP_TABLE_READ   = 4'h6;
  localparam logic [3:0] OP_ENV_READ     = 4'h7;
  localparam logic [3:0] OP_PRESET_READ  = 4'h8;
  localparam logic [3:0] OP_FRAME        = 4'h9;

  // register addresses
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
  localparam logic [31:0] ID_VALUE        = 32'h4253_5131;

  // sticky error bits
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
  localparam int ERROR_BITS      = 16;

  // playback
  localparam int RECORDS          = 2048;
  localparam int PAGE_RECORDS     = 1024;
  localparam int LOOKAHEAD        = 40;
  localparam int MIN_SPACING      = 20;
  localparam int TIME_BITS        = 32;
  localparam int START_BITS       = 24;
  localparam int TAG_BITS         = 4;
  localparam int PENDING_DEPTH    = 2;
  localparam int ENV_FIFO_DEPTH   = 2;
  localparam int REPLY_DEPTH      = 32;
  localparam int FRAME_QUEUE      = 4;

  // pipeline depths seen at the ports
  localparam int TIME_STAGES      = 4;
  localparam int START_LATENCY    = 16;

  // gate record fields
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

endpackage
