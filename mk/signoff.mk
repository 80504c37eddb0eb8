# ==========================================================================
# signoff.mk -- every level to GDS, the sign-off command and own checks
# ==========================================================================

SIGNOFF       ?= signoff
SIGNOFF_FLAGS ?=
ECO_CONFIG    ?= signoff/bseq_top_eco.toml

.PHONY: signoff signoff-eco signoff-spare signoff-rehearsal

# The levels are signed off one at a time, the partition first, because the
# top's levels check reads the partition's report. The ECO of the top comes
# last, since its levels check reads the same report. Every step runs, and
# the target fails if any of them failed. SIGNOFF_FLAGS=--record writes the
# run's figures to runs/signoff.csv.
signoff: part top
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_part.toml || status=1; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_top.toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-spare || status=1; \
	exit $$status

# An ECO that does not build is not judged, so that no sign-off or check
# reads the outputs of an earlier build.
signoff-eco:
	@$(MAKE) --no-print-directory eco-src eco-top-synth eco-top eco-top-views \
	    || { echo "signoff-eco: the ECO did not build, its sign-off and checks did not run"; exit 1; }
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) $(ECO_CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	exit $$status

# Release 1.2 puts spares into the partition of 1.0 and the top of 1.1.
# Its partition is signed off first, since the top's levels check reads
# that report.
signoff-spare:
	@$(MAKE) --no-print-directory eco-src eco-top-synth eco-top spare-part spare-top spare-report-part spare-report-top \
	    || { echo "signoff-spare: the spare insertion did not build, its sign-off and checks did not run"; exit 1; }
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_part_spare.toml || status=1; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_top_spare.toml || status=1; \
	$(MAKE) --no-print-directory checks-spare || status=1; \
	exit $$status

# The metal-only rehearsals are signed off in a run of their own and are
# not released.
signoff-rehearsal:
	@$(MAKE) --no-print-directory metal-part metal-top \
	    || { echo "signoff-rehearsal: a rehearsal did not build, its sign-off did not run"; exit 1; }
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_part_metal.toml || status=1; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_top_metal.toml || status=1; \
	exit $$status
