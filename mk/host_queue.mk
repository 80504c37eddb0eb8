# ==========================================================================
# host_queue.mk -- searches of the host queue model for lost writes
# ==========================================================================

# Each search climbs from a seeded mix of readbacks and writes over a few
# words towards lost writes (model/host_queue.py). The present rules must
# lose none in any search. The same searches with the decoder's register
# taken away must find a loss in at least one, which shows that the rule
# reads the results it is given.
HOST_QUEUE_DIR   := $(BUILD)/host_queue
HOST_QUEUE_SEEDS := $(shell seq 1 48)
HOST_QUEUE_STEPS := 400
HOST_QUEUE_JOBS  ?= 6

.PHONY: host-queue-search host-queue-search-case

define host_queue_battery
	@rm -rf $(HOST_QUEUE_DIR)/$(1); mkdir -p $(HOST_QUEUE_DIR)/$(1)
	@for seed in $(HOST_QUEUE_SEEDS); do echo $$seed $$((4 + seed % 5)); done \
	    | xargs -P $(HOST_QUEUE_JOBS) -n 2 sh -c '$(PYTHON) -m model.host_queue $(2) --seed $$0 --words $$1 \
	        --steps $(HOST_QUEUE_STEPS) --out $(HOST_QUEUE_DIR)/$(1)/s$$0.txt > $(HOST_QUEUE_DIR)/$(1)/s$$0.log 2>&1 \
	        || echo "search $$0 failed" >> $(HOST_QUEUE_DIR)/$(1)/failed'
	@test ! -f $(HOST_QUEUE_DIR)/$(1)/failed || { cat $(HOST_QUEUE_DIR)/$(1)/failed; exit 1; }
	@cat $(HOST_QUEUE_DIR)/$(1)/s*.log > $(HOST_QUEUE_DIR)/$(1)/searches.log
endef

host-queue-search:
	$(call host_queue_battery,present,)
	@$(PYTHON) scripts/host_queue_summary.py $(HOST_QUEUE_DIR)/present/searches.log --searches 48 --expect none

host-queue-search-case:
	$(call host_queue_battery,without_spare,--without spare)
	@$(PYTHON) scripts/host_queue_summary.py $(HOST_QUEUE_DIR)/without_spare/searches.log --searches 48 --expect lost
