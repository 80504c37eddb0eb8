# ==========================================================================
# equiv.mk -- eqcheck of each level's last netlist against its RTL
# ==========================================================================

# The last stage that the flow saves, final once the routed flow is in
EQUIV_STAGE ?= $(if $(wildcard flow/lib/final.tcl),final,place)
EQUIV_WALL  ?= 600
EQUIV_DIR   := $(BUILD)/equiv
EQUIV_LIBS   = $(shell echo 'source flow/lib/platform.tcl; puts [concat $$liberty_ss $$sram_liberty]' | tclsh)

.PHONY: equiv equiv-part equiv-top equiv-top-eco equiv-bad equiv-top-eco-bad

equiv: equiv-part equiv-top

# --------------------------------------------------------------------------
# Proof of one level
# --------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in in/.
# Scan outputs are taken off both sides, because the stitched chains drive
# them from flops while the RTL ties them to 0. Only exit 0 passes.
#
# Arguments: level, rule, options of the golden, the database, the variable
# that lists the RTL, the job and its folder under build/equiv.
define equiv_level
$(7)_WORK = $$(realpath $(BUILD))/equiv/$(7)

equiv-$(2): $(4) $$($(5)) tools/equiv/$(6).yaml scripts/write_netlist.tcl scripts/drop_ports.py
	@echo "equivalence of $(1) at $(EQUIV_STAGE)$(if $(filter-out $(1),$(7)), ($(7)))"
	@test -n "$$($(5))" || { echo "equiv-$(2): no RTL listed for $(7)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/$(7)
	@mkdir -p $(EQUIV_DIR)/$(7)/in

	@DESIGN=$(1) DATABASE=$(4) NETLIST=$$($(7)_WORK)/in/$(1).full.v \
	    $(PNR_RUN) scripts/write_netlist.tcl > $$($(7)_WORK)/netlist.log 2>&1 \
	    || { tail -20 $$($(7)_WORK)/netlist.log; exit 1; }
	@$(PYTHON) scripts/drop_ports.py $$($(7)_WORK)/in/$(1).full.v --top $(1) --port scan_out \
	    -o $$($(7)_WORK)/in/$(1).v

	@$(SYNTH_CMD) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS)) $(3) --remove-port scan_out \
	    --findings $$($(7)_WORK)/in/ref.findings -o $$($(7)_WORK)/in/ref.v $$($(5)) \
	    > $$($(7)_WORK)/ref.log 2>&1 || { tail -20 $$($(7)_WORK)/ref.log; exit 1; }

	@libs="$$(foreach lib,$$(EQUIV_LIBS),'$$(lib)',)"; \
	sed -e "s|@LIBERTY@|$$$${libs%,}|" -e "s|@WALL@|$(EQUIV_WALL)|" \
	    -e "s|@HINTS@|$$(realpath $(dir $(4))../synth/stages)|" \
	    -e "s|@RELEASE_HINTS@|$$(realpath $(BUILD)/$(1)/synth/stages)|" \
	    tools/equiv/$(6).yaml > $$($(7)_WORK)/job.yaml

	@cd $$($(7)_WORK) && $(TIME) timeout $$$$(($(EQUIV_WALL) + 120)) $(EQUIV_CMD) --config job.yaml \
	    > run.log 2>&1; status=$$$$?; \
	grep -o "Verdict: .*" run.log || tail -5 run.log; tail -1 run.log; \
	$(if $(8),echo " $(8) " | grep -q " $$$$status ",test $$$$status -eq 0)
endef

level_database = $(BUILD)/$(1)/$(EQUIV_STAGE)/$(1).odb

$(eval $(call equiv_level,bseq_part,part,,$(call level_database,bseq_part),bseq_part_RTL,bseq_part,bseq_part))
$(eval $(call equiv_level,bseq_top,top,--blackbox bseq_part,$(call level_database,bseq_top),bseq_top_RTL,bseq_top,bseq_top))

# The ECO's final database against the patched RTL. Most of its netlist
# comes from the synthesis of release 1.0, so the job takes the hints of
# both syntheses.
ECO_DATABASE ?= $(BUILD)/eco/bseq_top/$(EQUIV_STAGE)/bseq_top.odb

$(eval $(call equiv_level,bseq_top,top-eco,--blackbox bseq_part,$(ECO_DATABASE),ECO_TOP_RTL,bseq_top_eco,bseq_top_eco))

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------

# One AND before a channel register becomes an OR. The proof must end in
# exit 1 (a difference) or 2 (no answer), never 0.
BAD_WORK = $(realpath $(BUILD))/equiv/bseq_part_bad

equiv-bad: equiv-part tests/cases/break_gate.py
	@echo "equivalence of bseq_part with one gate changed"
	@rm -rf $(EQUIV_DIR)/bseq_part_bad
	@mkdir -p $(EQUIV_DIR)/bseq_part_bad/in
	@cp $(bseq_part_WORK)/in/ref.v $(bseq_part_WORK)/in/ref.v.boxes $(BAD_WORK)/in/
	@cp $(bseq_part_WORK)/job.yaml $(BAD_WORK)/
	@$(PYTHON) tests/cases/break_gate.py $(bseq_part_WORK)/in/bseq_part.v -o $(BAD_WORK)/in/bseq_part.v

	@cd $(BAD_WORK) && $(TIME) timeout $$(($(EQUIV_WALL) + 120)) $(EQUIV_CMD) --config job.yaml \
	    > run.log 2>&1; status=$$?; \
	grep -o "Verdict: .*" run.log || tail -5 run.log; tail -1 run.log; \
	test $$status -eq 1 -o $$status -eq 2

# The release top, which lacks the change, against the patched RTL. The
# proof must end in exit 1 or 2.
$(eval $(call equiv_level,bseq_top,top-eco-bad,--blackbox bseq_part,$(call level_database,bseq_top),ECO_TOP_RTL,bseq_top_eco,bseq_top_eco_bad,1 2))
