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

.PHONY: host-queue-search host-queue-search-case host-queue-reach host-queue-reach-case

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

# --------------------------------------------------------------------------
# Reachability
# --------------------------------------------------------------------------

# The breadth-first search runs the model over every host stream from the
# empty queue until no new state appears (model/host_queue_reach.py), with
# the reply room of the reductions in its docstring. A queue with a single
# write place must lose a write that run() confirms, then the present rules
# must reach the fixed point without a loss. The present search takes about
# 2.5 minutes on 4 processes and 1.1 GB, and a search cut at
# HOST_QUEUE_REACH_SECONDS fails. With --room-at-arrival alone, which keeps
# the model's reply timing, the search also reaches its fixed point, in
# about 10 minutes and 5.2 GB.
HOST_QUEUE_REACH_DIR     := $(HOST_QUEUE_DIR)/reach
HOST_QUEUE_REACH         := $(PYTHON) -m model.host_queue_reach --room-at-arrival --prompt-replies
HOST_QUEUE_REACH_RULES   ?= present
HOST_QUEUE_REACH_JOBS    ?= 4
HOST_QUEUE_REACH_SECONDS ?= 900

host-queue-reach-case:
	@mkdir -p $(HOST_QUEUE_REACH_DIR)
	$(HOST_QUEUE_REACH) --rules one_place --expect-loss --out $(HOST_QUEUE_REACH_DIR)

host-queue-reach: host-queue-reach-case
	$(HOST_QUEUE_REACH) --rules $(HOST_QUEUE_REACH_RULES) --jobs $(HOST_QUEUE_REACH_JOBS) \
	    --max-seconds $(HOST_QUEUE_REACH_SECONDS) --out $(HOST_QUEUE_REACH_DIR)
