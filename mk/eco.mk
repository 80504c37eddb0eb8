# ==========================================================================
# eco.mk -- functional change of the top on the released layout
# ==========================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_TOP     := $(ECO_DIR)/bseq_top
ECO_DESIGN  := designs/bseq_top_eco.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINS := $(shell find rtl tb sim -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
ECO_RTL     := $(shell $(PYTHON) scripts/design_files.py $(ECO_DESIGN))

.PHONY: eco-src eco-design eco-design-check eco-top-synth

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# The copy holds rtl/, tb/ and sim/ with every patch applied in name
# order. Any hunk that needs fuzz or is rejected stops the copy.
eco-src: $(ECO_SRC)/patches.txt

$(ECO_DIR)/keys/src.key: FORCE
	@$(KEY) $@ --files $(ECO_ORIGINS) $(ECO_PATCHES)

$(ECO_SRC)/patches.txt: $(ECO_DIR)/keys/src.key
	@echo "patched sources"
	@rm -rf $(ECO_SRC) $(ECO_SRC).part
	@mkdir -p $(ECO_SRC).part
	@cp -r rtl tb sim $(ECO_SRC).part
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC).part < $$patch \
	        > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "eco-src: $$patch does not apply"; exit 1; }; \
	    echo "$$patch" >> $(ECO_SRC).part/patches.txt; \
	done
	@touch $(ECO_SRC).part/patches.txt
	@mv $(ECO_SRC).part $(ECO_SRC)

# The design file of the patched top is written from the release's, so
# the two differ only in where their RTL and testbench lie.
eco-design: $(ECO_DESIGN)

$(ECO_DESIGN): designs/bseq_top.json scripts/eco_design.py
	@$(PYTHON) scripts/eco_design.py designs/bseq_top.json $@ --root $(ECO_SRC)

eco-design-check:
	@$(PYTHON) scripts/eco_design.py designs/bseq_top.json $(ECO_DESIGN) --root $(ECO_SRC) --check

# --------------------------------------------------------------------------
# Synthesis of the patched top
# --------------------------------------------------------------------------

eco-top-synth: $(ECO_TOP)/synth/bseq_top.v

$(ECO_TOP)/keys/synth.key: $(ECO_SRC)/patches.txt $(ECO_DESIGN) FORCE
	@$(KEY) $@ --files $(ECO_DESIGN) $(ECO_RTL) $(bseq_top_SDC) $(bseq_top_SETUP) \
	    flow/lib/platform.tcl $(SYNTH_SCRIPT) --settings "synthesis=$(SYNTH_VERSION)"

$(ECO_TOP)/synth/bseq_top.v: $(ECO_TOP)/keys/synth.key
	@mkdir -p $(@D)
	@echo "synthesis of the patched bseq_top"
	@RTL_FILES="$(ECO_RTL)" SDC_FILE=$(bseq_top_SDC) $(TIME) \
	    $(SYNTH_RUN) $(bseq_top_SETUP) $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -1 $(@D)/synth.log
	@$(PYTHON) scripts/cell_count.py $@ --lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --macros $(SRAMS) bseq_part --json $(@D)/cells.json > $(@D)/cells.rpt
