# ==========================================================================
# equiv.mk -- eqcheck of each level's last netlist against its RTL
# ==========================================================================

# The last stage that the flow saves, final once the routed flow is in
EQUIV_STAGE ?= $(if $(wildcard flow/lib/final.tcl),final,place)
EQUIV_WALL  ?= 600
EQUIV_DIR   := $(BUILD)/equiv
EQUIV_LIBS   = $(shell echo 'source flow/lib/platform.tcl; puts [concat $$liberty_ss $$sram_liberty]' | tclsh)

.PHONY: equiv equiv-part equiv-top equiv-bad equiv-part-spare equiv-top-spare

equiv: equiv-part equiv-top

# --------------------------------------------------------------------------
# Proof of one level
# --------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in in/.
# Scan outputs are taken off both sides, because the stitched chains drive
# them from flops while the RTL ties them to 0. Only exit 0 passes.
define equiv_level
$(1)_WORK = $$(realpath $(BUILD))/equiv/$(1)

equiv-$(2): $(BUILD)/$(1)/$(EQUIV_STAGE)/$(1).odb $$($(1)_RTL) tools/equiv/$(1).yaml \
            scripts/write_netlist.tcl scripts/drop_ports.py
	@echo "equivalence of $(1) at $(EQUIV_STAGE)"
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in

	@DESIGN=$(1) STAGE=$(EQUIV_STAGE) NETLIST=$$($(1)_WORK)/in/$(1).full.v \
	    $(PNR_RUN) scripts/write_netlist.tcl > $$($(1)_WORK)/netlist.log 2>&1 \
	    || { tail -20 $$($(1)_WORK)/netlist.log; exit 1; }
	@$(PYTHON) scripts/drop_ports.py $$($(1)_WORK)/in/$(1).full.v --top $(1) --port scan_out \
	    -o $$($(1)_WORK)/in/$(1).v

	@$(SYNTH_CMD) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS)) $(3) --remove-port scan_out \
	    --findings $$($(1)_WORK)/in/ref.findings -o $$($(1)_WORK)/in/ref.v $$($(1)_RTL) \
	    > $$($(1)_WORK)/ref.log 2>&1 || { tail -20 $$($(1)_WORK)/ref.log; exit 1; }

	@libs="$$(foreach lib,$$(EQUIV_LIBS),'$$(lib)',)"; \
	sed -e "s|@LIBERTY@|$$$${libs%,}|" -e "s|@WALL@|$(EQUIV_WALL)|" \
	    -e "s|@HINTS@|$$(realpath $(BUILD)/$(1)/synth/stages)|" \
	    tools/equiv/$(1).yaml > $$($(1)_WORK)/job.yaml

	@cd $$($(1)_WORK) && $(TIME) timeout $$$$(($(EQUIV_WALL) + 120)) $(EQUIV_CMD) --config job.yaml \
	    > run.log 2>&1; status=$$$$?; \
	grep -o "Verdict: .*" run.log || tail -5 run.log; tail -1 run.log; \
	test $$$$status -eq 0
endef

$(eval $(call equiv_level,bseq_part,part,))
$(eval $(call equiv_level,bseq_top,top,--blackbox bseq_part))

# --------------------------------------------------------------------------
# Proof of the partition with spares
# --------------------------------------------------------------------------

# The partition's final database with spares against the RTL of release
# 1.0, with the hints of its own synthesis
SPARE_PART_DATABASE ?= $(BUILD)/spare/bseq_part/final/bseq_part.odb
bseq_part_spare_WORK = $(realpath $(BUILD))/equiv/bseq_part_spare

equiv-part-spare: $(SPARE_PART_DATABASE) $(bseq_part_RTL) tools/equiv/bseq_part.yaml \
                  scripts/write_netlist.tcl scripts/drop_ports.py
	@echo "equivalence of bseq_part with spares"
	@rm -rf $(EQUIV_DIR)/bseq_part_spare
	@mkdir -p $(EQUIV_DIR)/bseq_part_spare/in

	@DESIGN=bseq_part DATABASE=$(SPARE_PART_DATABASE) NETLIST=$(bseq_part_spare_WORK)/in/bseq_part.full.v \
	    $(PNR_RUN) scripts/write_netlist.tcl > $(bseq_part_spare_WORK)/netlist.log 2>&1 \
	    || { tail -20 $(bseq_part_spare_WORK)/netlist.log; exit 1; }
	@$(PYTHON) scripts/drop_ports.py $(bseq_part_spare_WORK)/in/bseq_part.full.v --top bseq_part --port scan_out \
	    -o $(bseq_part_spare_WORK)/in/bseq_part.v

	@$(SYNTH_CMD) ref --top bseq_part $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(bseq_part_spare_WORK)/in/ref.findings -o $(bseq_part_spare_WORK)/in/ref.v $(bseq_part_RTL) \
	    > $(bseq_part_spare_WORK)/ref.log 2>&1 || { tail -20 $(bseq_part_spare_WORK)/ref.log; exit 1; }

	@libs="$(foreach lib,$(EQUIV_LIBS),'$(lib)',)"; \
	sed -e "s|@LIBERTY@|$${libs%,}|" -e "s|@WALL@|$(EQUIV_WALL)|" \
	    -e "s|@HINTS@|$(realpath $(BUILD)/bseq_part/synth/stages)|" \
	    tools/equiv/bseq_part.yaml > $(bseq_part_spare_WORK)/job.yaml

	@cd $(bseq_part_spare_WORK) && $(TIME) timeout $$(($(EQUIV_WALL) + 120)) $(EQUIV_CMD) --config job.yaml \
	    > run.log 2>&1; status=$$?; \
	grep -o "Verdict: .*" run.log || tail -5 run.log; tail -1 run.log; \
	test $$status -eq 0

# --------------------------------------------------------------------------
# Proof through a synthesized netlist
# --------------------------------------------------------------------------

# A proof of a final netlist with spares straight against the RTL finds no
# relation between the registers within its budget. The proof therefore
# goes through the synthesized netlist: the RTL against that netlist, then
# that netlist against the final database, each with its own job. Both claim mode replace, so the
# final netlist replaces the RTL. The second proof passes with the exit
# statuses given as the last argument.
# 1 target, 2 database, 3 work folder, 4 exit statuses of the layout proof,
# 5 synthesized netlist, 6 RTL, 7 design file, 8 job prefix, 9 hints of the
# earlier ECO's synthesis, for a layout that holds its gates too, 10 the
# proofs to run, both by default.
define equiv_eco
$(3)_WORK = $$(realpath $(BUILD))/equiv/$(3)

equiv-$(1): $(2) $(5) $(6) tools/equiv/$(8).yaml tools/equiv/$(8)_layout.yaml \
            scripts/write_netlist.tcl scripts/drop_ports.py
	@echo "equivalence of bseq_top at $(EQUIV_STAGE) ($(3)), through its synthesized netlist"
	@test -n "$(6)" || { echo "equiv-$(1): $(7) lists no RTL"; exit 1; }
	@rm -rf $(EQUIV_DIR)/$(3)
	@mkdir -p $(EQUIV_DIR)/$(3)/in

	@DESIGN=bseq_top DATABASE=$(2) NETLIST=$$($(3)_WORK)/in/bseq_top.full.v \
	    $(PNR_RUN) scripts/write_netlist.tcl > $$($(3)_WORK)/netlist.log 2>&1 \
	    || { tail -20 $$($(3)_WORK)/netlist.log; exit 1; }
	@$(PYTHON) scripts/drop_ports.py $$($(3)_WORK)/in/bseq_top.full.v --top bseq_top --port scan_out \
	    -o $$($(3)_WORK)/in/bseq_top.v
	@$(PYTHON) scripts/drop_ports.py $(5) --top bseq_top --port scan_out -o $$($(3)_WORK)/in/synth.v

	@$(SYNTH_CMD) ref --top bseq_top $$(addprefix --lib ,$$(EQUIV_LIBS)) --blackbox bseq_part --remove-port scan_out \
	    --findings $$($(3)_WORK)/in/ref.findings -o $$($(3)_WORK)/in/ref.v $(6) \
	    > $$($(3)_WORK)/ref.log 2>&1 || { tail -20 $$($(3)_WORK)/ref.log; exit 1; }

	@libs="$$(foreach lib,$$(EQUIV_LIBS),'$$(lib)',)"; \
	for step in $(if $(10),$(10),synth layout); do \
	    job=tools/equiv/$(8)$$$$(test $$$$step = synth || echo _$$$$step).yaml; \
	    sed -e "s|@LIBERTY@|$$$${libs%,}|" -e "s|@WALL@|$(EQUIV_WALL)|" \
	        -e "s|@HINTS@|$$(realpath $(dir $(5))stages)|" \
	        -e "s|@RELEASE_HINTS@|$$(realpath $(BUILD)/bseq_top/synth/stages)|" \
	        $(if $(9),-e "s|@ECO_HINTS@|$$(realpath $(9))|") \
	        $$$$job > $$($(3)_WORK)/job_$$$$step.yaml || exit 1; \
	done

	@cd $$($(3)_WORK) && status=0; \
	for step in $(if $(10),$(10),synth layout); do \
	    $(TIME) timeout $$$$(($(EQUIV_WALL) + 120)) $(EQUIV_CMD) --config job_$$$$step.yaml \
	        > run_$$$$step.log 2>&1; result=$$$$?; \
	    echo "$$$$step: $$$$(grep -o "Verdict: .*" run_$$$$step.log || tail -5 run_$$$$step.log)"; \
	    tail -1 run_$$$$step.log; \
	    if test $$$$step = synth; then \
	        test $$$$result -eq 0 || { status=1; break; }; \
	    else \
	        echo " $(4) " | grep -q " $$$$result " || status=1; \
	    fi; \
	done; \
	exit $$$$status
endef

# The top with spares goes through the release's synthesized netlist.
$(eval $(call equiv_eco,top-spare,$(BUILD)/spare/bseq_top/final/bseq_top.odb,bseq_top_spare,0,$(BUILD)/bseq_top/synth/bseq_top.v,$(bseq_top_RTL),designs/bseq_top.json,bseq_top_eco,))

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
