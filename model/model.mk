MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# Each model must pass in full and in under five minutes.
model_checks := nat_messages nat_pipeline

# The plan before the review fixes, with the message that each must still produce. These run on
# one thread, since a parallel search may report another violation of the same fault first.
model_counterexamples := \
  nat_messages:SCRUB_CANCEL:list_dropped_after_its_first_fragment_passed \
  nat_messages:RELEASE_WAITS_FOR_WRITE:release_read_a_park_entry_before_its_write_landed \
  nat_pipeline:HISTORY_UNTIL_RESOLVED:fragment_parked_although_its_first_fragment_passed \
  nat_pipeline:PARK_WRITE_QUEUE:park_write_lost

.PHONY: model model-clean

model:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(model_checks); do \
	  echo "model $$name"; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep "states, " $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -eq 124 ]; then echo "model $$name: over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A3 "error trace for" $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model $$name: pass in $$seconds s"; \
	done
	@for case in $(model_counterexamples); do \
	  name=$${case%%:*}; \
	  rest=$${case#*:}; \
	  switch=$${rest%%:*}; \
	  message=$$(echo $${rest#*:} | tr '_' ' '); \
	  variant=$${name}_without_$$(echo $$switch | tr 'A-Z' 'a-z'); \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $(MODEL_DIR)/$$name.m > $(MODEL_BUILD)/$$variant.m; \
	  grep -q "^  $$switch: false;" $(MODEL_BUILD)/$$variant.m || { echo "model $$variant: switch not found"; exit 1; }; \
	  $(RUMUR) --quiet --threads 1 --deadlock-detection off \
	    --output $(MODEL_BUILD)/$$variant.c $(MODEL_BUILD)/$$variant.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$variant $(MODEL_BUILD)/$$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$variant > $(MODEL_BUILD)/$$variant.log 2>&1; \
	  if grep -A3 "error trace for" $(MODEL_BUILD)/$$variant.log | grep -q "$$message"; then \
	    echo "model $$variant: counterexample found as expected"; \
	  else \
	    echo "model $$variant: expected counterexample \"$$message\" not found"; exit 1; \
	  fi; \
	done

model-clean:
	rm -rf $(MODEL_BUILD)
