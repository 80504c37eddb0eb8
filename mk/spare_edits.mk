# ==========================================================================
# spare_edits.mk -- spare mapping of cone edits and its cases
# ==========================================================================

PYTHON ?= python3
BUILD  ?= build

SPARE_EDITS_CASES := tests/cases/spare_edits
SPARE_EDITS_OUT   := $(BUILD)/spare_edits_cases
SPARE_EDITS_REACH := 20

.PHONY: spare-edits-cases

# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

# A case passes when the script ends as its expect file says (first line
# pass or fail) and its output and report match every further line. A
# passing case must give its expected.tcl, and a failing one no list.
spare-edits-cases:
	@rm -rf $(SPARE_EDITS_OUT)
	@mkdir -p $(SPARE_EDITS_OUT)
	@passed=0; failed=0; \
	for dir in $(SPARE_EDITS_CASES)/*/; do \
	    name=$$(basename $$dir); out=$(SPARE_EDITS_OUT)/$$name; mkdir -p $$out; \
	    new=$(SPARE_EDITS_CASES)/new.v; [ -f $$dir/new.v ] && new=$$dir/new.v; \
	    def=$(SPARE_EDITS_CASES)/level.def; [ -f $$dir/level.def ] && def=$$dir/level.def; \
	    $(PYTHON) scripts/spare_edits.py $$dir/cones.tcl --def $$def \
	        --lef $(SPARE_EDITS_CASES)/cells.lef --new $$new --reach $(SPARE_EDITS_REACH) \
	        --tcl $$out/edits.tcl --report $$out/edits.rpt > $$out/run.log 2>&1; \
	    status=$$?; cat $$out/edits.rpt >> $$out/run.log 2>/dev/null; \
	    verdict=ok; expect=$$(head -1 $$dir/expect 2>/dev/null); \
	    case "$$expect:$$status" in \
	        pass:0) grep -v '^#' $$dir/expected.tcl | grep . > $$out/expected.tcl \
	                && grep -v '^#' $$out/edits.tcl | grep . | diff $$out/expected.tcl - > $$out/diff.txt \
	                || verdict="edit list differs ($$out/diff.txt)";; \
	        fail:1) [ ! -e $$out/edits.tcl ] || verdict="an edit list was written";; \
	        pass:*|fail:*) verdict="exit $$status where $$expect was expected";; \
	        *) verdict="no expect file";; \
	    esac; \
	    unmatched=$$(tail -n +2 $$dir/expect 2>/dev/null | while IFS= read -r pattern; do \
	        grep -Eq -- "$$pattern" $$out/run.log || echo "$$pattern"; done); \
	    [ -z "$$unmatched" ] || verdict="no line matches '$$unmatched'"; \
	    if [ "$$verdict" = ok ]; then \
	        passed=$$((passed + 1)); echo "spare-edits case $$name: ok"; \
	    else \
	        failed=$$((failed + 1)); echo "spare-edits case $$name: FAILED, $$verdict"; \
	        sed 's/^/    /' $$out/run.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
