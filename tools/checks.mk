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
SIM_ARGS_FILE = -f
