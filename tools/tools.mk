# ==========================================================================
# tools.mk -- tool commands and options of the flow
# ==========================================================================

# Synthesis
SYNTH_CMD     = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH_CMD) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH_CMD) --version 2>/dev/null | head -1)

# Place and route
PNR_CMD       = laypnr
PNR_RUN       = $(PNR_CMD) -exit
PNR_SETTINGS  = tools/pnr_settings.tcl
PNR_VERSION   = $(shell $(PNR_CMD) -version 2>/dev/null | head -1)

# Simulation and equivalence
SIM_CMD       = poppy
SIM_VERILATE  = $(SIM_CMD) verilate
EQUIV_CMD     = eqcheck
