# Protocol models, checked with rumur. Each run takes one model with some
# of its constants changed.

MODEL_DIR := build/model
MODEL_THREADS := 4

model_runs :=

# name, model, deadlock check, constants changed from the model's own
define model_run
model-$(1):
	@mkdir -p $(MODEL_DIR)
	@echo "model: $(1), log in $(MODEL_DIR)/$(1).log"
	@sed -e '' $(foreach c,$(4),-e 's/^  $(firstword $(subst =, ,$(c))): .*;$$$$/  $(subst =,: ,$(c));/') model/$(2).m > $(MODEL_DIR)/$(1).m
	@$(foreach c,$(4),grep -qx '  $(subst =,: ,$(c));' $(MODEL_DIR)/$(1).m || { echo "model: $(1): no constant for $(c)"; exit 1; };) true
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(3) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@$(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || { grep -v Undefined $(MODEL_DIR)/$(1).log | tail -n 60; echo "model: $(1) failed"; false; }
	@grep -q 'No error found' $(MODEL_DIR)/$(1).log || { echo "model: $(1) gave no verdict"; false; }
	@grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_DIR)/$(1).log
.PHONY: model-$(1)
model_runs += model-$(1)
endef

$(eval $(call model_run,walker_reset,walker_channel,stuck,))
$(eval $(call model_run,walker_invalidations,walker_channel,stuck,EXTRA=1 RESETS=0 CONFIGS=0))
$(eval $(call model_run,walker_entries,walker_channel,stuck,ENTRIES=3 RESETS=0 CONFIGS=0))
$(eval $(call model_run,lookup_ports,lookup_pipeline,stuttering,))
$(eval $(call model_run,lookup_full,lookup_pipeline,stuttering,PORTS=1 TAGS=4 ENTRIES=1))
$(eval $(call model_run,lookup_entries,lookup_pipeline,stuttering,PORTS=1 TAGS=3 ENTRIES=3))
$(eval $(call model_run,lookup_lanes,lookup_pipeline,stuttering,LANES=2 PORTS=1 TAGS=2))
$(eval $(call model_run,lookup_lane_ports,lookup_pipeline,stuttering,LANES=2))

# each verifier takes 4 threads, so the runs go one after another
model: $(model_runs)
.NOTPARALLEL: model
.PHONY: model
