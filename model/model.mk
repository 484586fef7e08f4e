model_default_goal := $(.DEFAULT_GOAL)

MODEL_BUILD ?= build/model
PYTHON ?= python3
RUMUR ?= rumur
MODEL_CC ?= cc
MURPHI_THREADS ?= 2
MURPHI_SECONDS ?= 300

MURPHI_PASS := requests pipeline pipeline_one_way
MURPHI_FAIL := requests_shared_keys pipeline_no_one_ahead

.PHONY: model vectors

vectors:
	$(PYTHON) model/gen_vectors.py
	$(PYTHON) model/check_vectors.py
	$(PYTHON) model/check_vectors.py --self-test

# each verifier must finish in time with no error, and each variant with a known fault must fail
model: $(foreach name,$(MURPHI_PASS) $(MURPHI_FAIL),$(MODEL_BUILD)/$(name).bin)
	$(PYTHON) model/queue_model.py
	@for name in $(MURPHI_PASS); do \
	  timeout $(MURPHI_SECONDS) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -h "states, .* rules fired" $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/$$name: /"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done
	@for name in $(MURPHI_FAIL); do \
	  timeout $(MURPHI_SECONDS) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "1 error(s) found" $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: the fault was not found (exit $$status)"; exit 1; \
	  fi; \
	  echo "$$name: fault found as expected: $$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

$(MODEL_BUILD)/requests.m $(MODEL_BUILD)/pipeline.m: $(MODEL_BUILD)/%.m: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pipeline_one_way.m: model/murphi/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  WAYS: 2;/  WAYS: 1;/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/requests_shared_keys.m: model/murphi/requests.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  SHARED_KEYS: false;/  SHARED_KEYS: true;/' $< > $@
	! cmp -s $< $@

# the select without the decision of the header one ahead
$(MODEL_BUILD)/pipeline_no_one_ahead.m: model/murphi/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/if stage4.header.valid & stage4.write & stage4.way = w then/if false then/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MURPHI_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# an including makefile keeps its own default goal
.DEFAULT_GOAL := $(model_default_goal)
