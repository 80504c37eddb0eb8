# ==========================================================================
# signoff.mk -- every level to GDS, the sign-off command and own checks
# ==========================================================================

SIGNOFF       ?= signoff
SIGNOFF_FLAGS ?=

.PHONY: signoff

# The levels are signed off one at a time, the partition first, because the
# top's levels check reads the partition's report. Every step runs, and the
# target fails if any of them failed. SIGNOFF_FLAGS=--record writes the
# run's figures to runs/signoff.csv.
signoff: part top
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_part.toml || status=1; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_top.toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
