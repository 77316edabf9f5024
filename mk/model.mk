# murphi models, run outside ci

MODEL_NAMES := credit_protocol rmw_sequencer
MODEL_BUILD := build/murphi
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model
model: $(MODEL_VERIFIERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A 3 -E "^Status:|error trace for" $(MODEL_BUILD)/$$name.log | grep -v "^--"; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "model $$name ran past five minutes"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name failed, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --output $@.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread
