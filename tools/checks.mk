# ==========================================================================
# checks.mk -- simulator options of the project's checks
# ==========================================================================

# Four-state runs with the testbench's timescale for files that set none
SIM_RUN       = $(SIM_CMD) sim --timescale 1ns/1ps --threads $(CHECK_THREADS)

# Kit cell models run without their specify blocks, so zero-delay
# netlists keep clean edges.
SIM_GATES     = -nospecify
SIM_LIBRARY   = -v
SIM_TOP       = --top
SIM_DEFINE    = -D
SIM_ARGS_FILE = -f

# C++ testbenches through the Verilator front end. Their checks read the
# design's own registers, so every signal stays visible to them.
SIM_VERILATE_BUILD = --cc --exe --build -O2 --public-flat-rw -Wno-fatal
SIM_VERILATE_JOBS  = -j
SIM_VERILATE_DIR   = -Mdir
SIM_VERILATE_EXE   = -o
SIM_VERILATE_CXX   = -CFLAGS
