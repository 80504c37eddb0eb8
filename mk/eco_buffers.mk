# ==========================================================================
# eco_buffers.mk -- ECO repair buffers by the paths they serve
# ==========================================================================

ECO_BUFFER_REPORT   = $(ECO_TOP)/final/buffers.rpt
ECO_RELEASE_SLACK   = $(ECO_TOP)/final/release_slack.txt
ECO_BUFFER_CHANGES ?= $(ECO_TOP)/final/changes.txt
ECO_BUFFER_EDITS   ?= $(ECO_TOP)/edit/cones.tcl
ECO_BUFFER_THREADS ?= 4

.PHONY: eco-top-buffers

# The final databases are read as they lie, and make does not bring the
# ECO stages up to date first, so that the figures stay those of the
# database that was signed off.
eco-top-buffers:
	@mkdir -p $(ECO_TOP)/final
	@rm -f $(ECO_BUFFER_REPORT) $(ECO_RELEASE_SLACK)
	@echo "release end slacks on global routes"
	@$(ECO_RUN) RELEASE_SLACK=$(ECO_RELEASE_SLACK) THREADS=$(ECO_BUFFER_THREADS) \
	    $(TIME) $(PNR_RUN) scripts/eco_release_slack.tcl > $(ECO_TOP)/final/release_slack.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/final/release_slack.log; exit 1; }
	@tail -2 $(ECO_TOP)/final/release_slack.log
	@echo "repair buffers of the ECO bseq_top"
	@$(ECO_RUN) ECO_CHANGES=$(ECO_BUFFER_CHANGES) ECO_EDITS=$(ECO_BUFFER_EDITS) \
	    RELEASE_SLACK=$(ECO_RELEASE_SLACK) BUFFER_REPORT=$(ECO_BUFFER_REPORT) THREADS=$(ECO_BUFFER_THREADS) \
	    $(TIME) $(PNR_RUN) scripts/eco_buffer_paths.tcl > $(ECO_TOP)/final/buffers.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/final/buffers.log; exit 1; }
	@tail -2 $(ECO_TOP)/final/buffers.log
