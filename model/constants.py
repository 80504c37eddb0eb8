# ============================================================================
# constants.py -- sizes, codes and register map
# ============================================================================

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

CHANNELS_PER_PART = 7
PARTS             = 4
CHANNELS          = PARTS * CHANNELS_PER_PART
LANES             = 4

# ----------------------------------------------------------------------------
# Lane layer
# ----------------------------------------------------------------------------

MARKER_WORD = 0x7E5A_C3A5
IDLE_WORD   = 0x0707_0707
METAFRAME   = 64
EB_DEPTH    = 16
MAX_SKEW    = 8
MARKER_FLAG = 1 << 32
IDLE_FLAG   = 1 << 33

# ----------------------------------------------------------------------------
# Opcodes
# ----------------------------------------------------------------------------

OP_REG_WRITE    = 0x1
OP_REG_READ     = 0x2
OP_TABLE_WRITE  = 0x3
OP_ENV_WRITE    = 0x4
OP_PRESET_WRITE = 0x5
OP_TABLE_READ   = 0x6
OP_ENV_READ     = 0x7
OP_PRESET_READ  = 0x8
OP_FRAME        = 0x9

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REG_ID          = 0x00
REG_CTRL        = 0x01
REG_ARM         = 0x02
REG_STATUS      = 0x03
REG_ERROR       = 0x04
REG_TIME        = 0x05
REG_PAGE_LEN0   = 0x06
REG_PAGE_LEN1   = 0x07
REG_READ_INDEX  = 0x08
REG_SCRATCH     = 0x09
REG_SYSREF_CTRL = 0x0A
REG_TIME_LOAD   = 0x0B
ID_VALUE        = 0x4253_5131

# ----------------------------------------------------------------------------
# Sticky error bits
# ----------------------------------------------------------------------------

ERR_PAGE_WRITE  = 0
ERR_REPLY_DROP  = 1
ERR_LATE        = 2
ERR_SPACING     = 3
ERR_LOCK_LOST   = 4
ERR_SKEW        = 5
ERR_OVERFLOW    = 6
ERR_SYSREF      = 7
ERR_PRESET_BUSY = 8
ERR_QUEUE_DROP  = 9
ERR_UNDERRUN    = 10
ERR_OPCODE      = 11
ERR_CHANNEL     = 12
ERR_ENV_QUEUE   = 13
ERR_TABLE_BUSY  = 14
ERR_FRAME_DROP  = 15

# ----------------------------------------------------------------------------
# Playback
# ----------------------------------------------------------------------------

RECORDS        = 2048
PAGE_RECORDS   = 1024
ENV_WORDS      = 256
PRESETS        = 64
LOOKAHEAD      = 40
MIN_SPACING    = 20
LATE_MARGIN    = 12
START_BITS     = 24
PENDING_DEPTH  = 2
ENV_QUEUE      = 2
REPLY_DEPTH    = 32
FRAME_QUEUE    = 4
START_LATENCY  = 16

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
