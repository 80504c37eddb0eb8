# ==========================================================================
# fetch_area.mk -- cell area of the envelope fetch alone, by form
# ==========================================================================

FETCH_AREA_DIR           := $(BUILD)/fetch_area
FETCH_AREA_FORMS         := base release slack held
FETCH_AREA_PATCH_base    :=
FETCH_AREA_PATCH_release := eco/step0_cut.patch
FETCH_AREA_PATCH_slack   := rehearsal/cut_need_slack.patch
FETCH_AREA_PATCH_held    := rehearsal/cut_eco_held.patch
FETCH_AREA_SETUP         := flow/envelope_fetch/setup.tcl
FETCH_AREA_SDC           := constraints/envelope_fetch.sdc
FETCH_AREA_SOURCES       := bseq_pkg.sv clock_gate.sv sram_256x128.sv envelope_fetch.sv

.PHONY: fetch-area

# Each form is the RTL of release 1.1 with its own patch, synthesized as the
# top's synthesis does but with the fetch as the top.
define fetch_area_form
$(FETCH_AREA_DIR)/$(1)/synth/cells.json: $(wildcard rtl/*.sv) $(ECO_RTL_PATCHES) $(FETCH_AREA_PATCH_$(1)) \
        $(FETCH_AREA_SETUP) $(FETCH_AREA_SDC) $(SYNTH_SCRIPT) flow/lib/platform.tcl
	@rm -rf $(FETCH_AREA_DIR)/$(1)
	@mkdir -p $(FETCH_AREA_DIR)/$(1)/synth
	@cp -r rtl $(FETCH_AREA_DIR)/$(1)/
	@for patch in $(ECO_RTL_PATCHES) $(FETCH_AREA_PATCH_$(1)); do \
	    patch -s -p1 --fuzz=0 -d $(FETCH_AREA_DIR)/$(1) < $$$$patch || exit 1; \
	done
	@RTL_FILES="$(addprefix $(FETCH_AREA_DIR)/$(1)/rtl/,$(FETCH_AREA_SOURCES))" SDC_FILE=$(FETCH_AREA_SDC) \
	    $(SYNTH_RUN) $(FETCH_AREA_SETUP) $(FETCH_AREA_DIR)/$(1)/synth > $(FETCH_AREA_DIR)/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(FETCH_AREA_DIR)/$(1)/synth/synth.log; exit 1; }
	@$(PYTHON) scripts/cell_count.py $(FETCH_AREA_DIR)/$(1)/synth/envelope_fetch.v --lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --macros $(SRAMS) --json $$@ > $(FETCH_AREA_DIR)/$(1)/synth/cells.rpt
endef

$(foreach form,$(FETCH_AREA_FORMS),$(eval $(call fetch_area_form,$(form))))

fetch-area: $(foreach form,$(FETCH_AREA_FORMS),$(FETCH_AREA_DIR)/$(form)/synth/cells.json)
	@$(PYTHON) scripts/fetch_area.py --base $(FETCH_AREA_DIR)/base/synth/cells.json \
	    $(foreach form,$(filter-out base,$(FETCH_AREA_FORMS)),$(form)=$(FETCH_AREA_DIR)/$(form)/synth/cells.json) \
	    | tee $(FETCH_AREA_DIR)/fetch_area.rpt; exit $${PIPESTATUS[0]}
