# ==========================================================================
# spare_report.mk -- spare-cell lists and checks of both levels
# ==========================================================================

SPARE_REPORT := scripts/spare_report.py
SPARE_CASES  := tests/cases/spare_report
SPARE_OUT    := $(BUILD)/spare
CASE_OUT     := $(BUILD)/spare/cases

# Layout files are named by absolute path, so that a report never starts a
# stage of the flow. A missing file stops the report.
SPARE_FINAL  := $(CURDIR)/$(BUILD)/spare

# Per-instance fetch budget of the Design Specification, section 11.2:
# twice the step-0 cut candidate's largest instance count of each type
FETCH_BUDGET := INVx1:316 INVx4:2 NAND2x1:134 NOR2x1:154 AO21x1:84 OA21x2:122 \
                AO22x1:194 OA22x2:74 XOR2x1:30 XNOR2x1:74 SDFHx1:28

.PHONY: spare-report-part spare-report-top spare-report-cases

# --------------------------------------------------------------------------
# Reports of the levels
# --------------------------------------------------------------------------

# 1 design, 2 short name, 3 reach in um, 4 block inputs, 5 further arguments
define spare_report
spare-report-$(2): $(SPARE_OUT)/$(1)/final/spares.csv

$(SPARE_OUT)/$(1)/final/spares.csv $(SPARE_OUT)/$(1)/final/spares.rpt &: $(SPARE_FINAL)/$(1)/final/$(1).def \
        $(SPARE_FINAL)/$(1)/plan/clusters.tcl $(SPARE_REPORT) $(CELL_LEFS) $(4)
	@mkdir -p $(SPARE_OUT)/$(1)/final
	@rm -f $(SPARE_OUT)/$(1)/final/spares.csv $(SPARE_OUT)/$(1)/final/spares.rpt
	@echo "spare report of $(1)"
	@$(PYTHON) $(SPARE_REPORT) --def $(SPARE_FINAL)/$(1)/final/$(1).def --lef $(CELL_LEFS) $(filter %.lef,$(4)) \
	    --block-def $(filter %.def,$(4)) --plan $(SPARE_FINAL)/$(1)/plan/clusters.tcl --reach $(3) $(5) \
	    --csv $(SPARE_OUT)/$(1)/final/spares.csv.part --report $(SPARE_OUT)/$(1)/final/spares.rpt.part \
	    || { mv -f $(SPARE_OUT)/$(1)/final/spares.rpt.part $(SPARE_OUT)/$(1)/final/spares_failed.rpt 2>/dev/null; \
	         rm -f $(SPARE_OUT)/$(1)/final/spares.csv.part; exit 1; }
	@mv $(SPARE_OUT)/$(1)/final/spares.csv.part $(SPARE_OUT)/$(1)/final/spares.csv
	@mv $(SPARE_OUT)/$(1)/final/spares.rpt.part $(SPARE_OUT)/$(1)/final/spares.rpt
endef

$(eval $(call spare_report,bseq_part,part,20,,))
$(eval $(call spare_report,bseq_top,top,30,$(SRAM_LEFS) $(SPARE_FINAL)/bseq_part/views/bseq_part.lef \
    $(SPARE_FINAL)/bseq_part/final/bseq_part.def,--fetch-budget $(FETCH_BUDGET) --fetch-registers '$(FETCH_REGISTERS)'))

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# The small level passes as written. Each sed script breaks a copy of it,
# and the report must fail on that copy with the message given here.
SPARE_CASE_RUN = $(PYTHON) $(SPARE_REPORT) --lef $(CELL_LEFS) --reach 20 --fetch-budget INVx1:3 \
                 --csv $(CASE_OUT)/$$name.csv --report $(CASE_OUT)/$$name.rpt

spare-report-cases: $(SPARE_REPORT) $(wildcard $(SPARE_CASES)/*)
	@mkdir -p $(CASE_OUT); status=0; \
	expect() { \
	    name=$$1; message=$$2; shift 2; \
	    if "$$@" > $(CASE_OUT)/$$name.log 2>&1; then \
	        echo "$$name: PASSED on its bad input"; status=1; \
	    elif grep -q -- "$$message" $(CASE_OUT)/$$name.log; then \
	        echo "$$name: fails as it must: $$(grep -- "$$message" $(CASE_OUT)/$$name.log | head -1)"; \
	    else \
	        echo "$$name: failed without '$$message', see $(CASE_OUT)/$$name.log"; status=1; \
	    fi; \
	}; \
	broken() { \
	    name=$$1; message=$$2; shift 2; \
	    sed -f $(SPARE_CASES)/$$name.sed $(SPARE_CASES)/level.def > $(CASE_OUT)/$$name.def; \
	    if cmp -s $(SPARE_CASES)/level.def $(CASE_OUT)/$$name.def; then \
	        echo "$$name: the case changed nothing"; status=1; return; \
	    fi; \
	    expect $$name "$$message" $(SPARE_CASE_RUN) --def $(CASE_OUT)/$$name.def "$$@"; \
	}; \
	name=level; \
	if $(SPARE_CASE_RUN) --def $(SPARE_CASES)/level.def > $(CASE_OUT)/level.log 2>&1; then \
	    echo "level: passes as written"; \
	else \
	    echo "level: fails as written, see $(CASE_OUT)/level.log"; status=1; \
	fi; \
	broken supply_input "spare_c000_NAND2x1_0 B is on supply net VSS"; \
	broken logic_input "spare_c000_NAND2x1_0 B is not on a spare tie net (n_d0)"; \
	broken other_tie "tied by spare_f000_TIELOx1_0 of another cluster"; \
	broken tie_loads "tie net spare_c000_low0 has 19 loads, over 16"; \
	broken tie_logic "tie net spare_c000_low1 drives _100_ B, not a spare"; \
	broken output_load "spare_c000_INVx1_0 Y drives 1 loads (_101_ A), not open"; \
	broken qn_load "spare_c000_SDFHx1_0 QN drives _100_ B besides the chain"; \
	broken no_clock "spare flop spare_c000_SDFHx1_0 has no clock leaf: unconnected"; \
	broken gated_clock "has no clock leaf: gated by clkbuf_0_core_clk"; \
	broken no_scan_enable "spare flop spare_c000_SDFHx1_0 has no scan enable"; \
	broken no_chain "spare flop spare_c000_SDFHx1_0 is on no scan chain"; \
	broken open_chain "chain 0 ends after 3 flops at net n_q1"; \
	broken far_cell "reach after placement 25.2 um at _101_, over 20 um"; \
	broken far_spares "u_fetch\[0\] has 1 INVx1 of its own in reach, budget 3"; \
	broken unplaced "spare_c000_XOR2x1_0 is not placed"; \
	broken wrong_cell "spare_c000_INVx1_0 (INVx2_ASAP7_75t_L) does not follow the spare naming"; \
	broken no_macro "no LEF macro for INVx1_ASAP7_75t_Q"; \
	broken stray_line "cannot parse line in NETS: this line is not DEF"; \
	broken cut_short "NETS ends before its END"; \
	name=short_budget; \
	expect short_budget "u_fetch\[0\] has 3 INVx1 of its own in reach, budget 4" \
	    $(SPARE_CASE_RUN) --def $(SPARE_CASES)/level.def --fetch-budget INVx1:4; \
	name=no_file; \
	expect no_file "cannot read DEF $(CASE_OUT)/missing.def" $(SPARE_CASE_RUN) --def $(CASE_OUT)/missing.def; \
	name=no_lef; \
	expect no_lef "cannot read LEF $(CASE_OUT)/missing.lef" \
	    $(SPARE_CASE_RUN) --def $(SPARE_CASES)/level.def --lef $(CASE_OUT)/missing.lef; \
	exit $$status
