# ==========================================================================
# signoff.mk -- every level to GDS, the sign-off command and own checks
# ==========================================================================

SIGNOFF       ?= signoff
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-spare signoff-rehearsal

# The levels are signed off one at a time, the partition first, because the
# top's levels check reads the partition's report. The levels with spares
# follow, since each top's levels check reads its partition's. Every step
# runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
signoff: part top
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_part.toml || status=1; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bseq_top.toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory signoff-spare || status=1; \
	exit $$status

# A level with spares that does not build is not judged, so that no
# sign-off or check reads the outputs of an earlier build.
signoff-spare:
	@$(MAKE) --no-print-directory part top spare-part spare-top spare-report-part spare-report-top \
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
