# ==========================================================================
# signoff.mk -- every level to GDS, the sign-off command and own checks
# ==========================================================================

SIGNOFF       ?= signoff
SIGNOFF_FLAGS ?=
ECO_CONFIG    ?= signoff/bseq_top_eco.toml

.PHONY: signoff signoff-eco signoff-spare signoff-cut signoff-rehearsal

# The levels are signed off one at a time, the partition first, because the
# top's levels check reads the partition's report. The releases after 1.0
# follow in order, since each top's levels check reads its partition's.
# Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
signoff: part top
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_part.toml || status=1; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_top.toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-spare || status=1; \
	$(MAKE) --no-print-directory signoff-cut || status=1; \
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

# Release 1.3 changes the top of 1.2 and keeps its partition, whose
# sign-off report the top's levels check reads, so it comes after 1.2.
signoff-cut:
	@$(MAKE) --no-print-directory cut-eco cut-eco-views \
	    || { echo "signoff-cut: release 1.3 did not build, its sign-off and checks did not run"; exit 1; }
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_top_cut.toml || status=1; \
	$(MAKE) --no-print-directory checks-cut || status=1; \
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

# --------------------------------------------------------------------------
# Repeatable GDS
# --------------------------------------------------------------------------

# The top's levels check takes the partition GDS by its hash, so two merges
# of the partition's final DEF must be equal byte for byte. The DEF is named
# as a file, so that the check never starts a stage of the flow.
GDS_REPEAT       ?= $(BUILD)/gds-repeat
GDS_REPEAT_DEF   ?= $(SPARE_DIR)/bseq_part/final/bseq_part.def
GDS_REPEAT_FLAGS ?=

.PHONY: gds-repeat gds-repeat-case

gds-repeat:
	@test -f $(GDS_REPEAT_DEF) || { echo "gds-repeat: FAIL, $(GDS_REPEAT_DEF) is missing"; exit 1; }
	@mkdir -p $(GDS_REPEAT)
	@for run in 1 2; do \
	    PYTHONHASHSEED=$$run $(TIME) $(PYTHON_EXE) scripts/gds_merge.py $(GDS_REPEAT_DEF) $(GDS_REPEAT)/merge$$run.gds \
	        --lyt $(KIT_LYT) --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) \
	        --cells $(CELL_GDS) --empty $(SRAMS) $(GDS_REPEAT_FLAGS) > $(GDS_REPEAT)/merge$$run.log 2>&1 \
	        || { tail -20 $(GDS_REPEAT)/merge$$run.log; echo "gds-repeat: FAIL, merge $$run stopped"; exit 1; }; \
	    tail -1 $(GDS_REPEAT)/merge$$run.log; \
	done
	@cd $(GDS_REPEAT) && sha256sum merge1.gds merge2.gds
	@cmp -s $(GDS_REPEAT)/merge1.gds $(GDS_REPEAT)/merge2.gds \
	    || { echo "gds-repeat: FAIL, two merges of one DEF differ"; exit 1; }
	@echo "gds-repeat: PASS"

# Merges that write the time into their header must fail the check.
gds-repeat-case:
	@mkdir -p $(BUILD)/gds-repeat-case
	@if $(MAKE) --no-print-directory gds-repeat GDS_REPEAT=$(BUILD)/gds-repeat-case GDS_REPEAT_FLAGS=--timestamps \
	        > $(BUILD)/gds-repeat-case/check.log 2>&1; then \
	    echo "gds-repeat-case: PASSED on merges with the time in their header"; exit 1; \
	elif grep -q "two merges of one DEF differ" $(BUILD)/gds-repeat-case/check.log; then \
	    echo "gds-repeat-case: fails as it must: $$(grep 'gds-repeat: FAIL' $(BUILD)/gds-repeat-case/check.log)"; \
	else \
	    echo "gds-repeat-case: failed without 'two merges of one DEF differ', see $(BUILD)/gds-repeat-case/check.log"; \
	    exit 1; \
	fi
