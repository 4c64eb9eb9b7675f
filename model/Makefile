MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_OUT ?= $(MODEL_DIR)/../build/model
RUMUR ?= rumur
CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 2

MODELS := bmu_messages bmu_bank_pipeline bmu_response_store

.PHONY: model model-mutants
.SECONDARY:

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .pass,$(MODELS)))

$(MODEL_OUT)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/mutant_%.c: $(MODEL_OUT)/mutant_%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run passes only on the checker's own success line, so a crash or a timeout fails
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1 || { tail -40 $(MODEL_OUT)/$*.log; exit 1; }
	@grep -q "No error found" $(MODEL_OUT)/$*.log || { tail -40 $(MODEL_OUT)/$*.log; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_OUT)/$*.log
	@touch $@

# each mutant breaks one rule and must be caught
$(MODEL_OUT)/mutant_close_overwrites.m: $(MODEL_DIR)/bmu_messages.m
	@mkdir -p $(MODEL_OUT)
	sed 's/word\[m.page\].count := word\[m.page\].count + m.copies;/word[m.page].count := m.copies;/' $< > $@
	@! cmp -s $< $@

$(MODEL_OUT)/mutant_bypass_on_return.m: $(MODEL_DIR)/bmu_bank_pipeline.m
	@mkdir -p $(MODEL_OUT)
	sed 's/before.page = head.page & !returning then/before.page = head.page then/' $< > $@
	@! cmp -s $< $@

$(MODEL_OUT)/mutant_tag_at_departure.m: $(MODEL_DIR)/bmu_response_store.m
	@mkdir -p $(MODEL_OUT)
	sed 's/sent := x.binding;/sent := store[winner[p].slice].entry[0].binding;/' $< > $@
	@! cmp -s $< $@

$(MODEL_OUT)/mutant_slack_short.m: $(MODEL_DIR)/bmu_response_store.m
	@mkdir -p $(MODEL_OUT)
	sed 's/store\[s\].used >= SLACK;/store[s].used >= SLACK - 1;/' $< > $@
	@! cmp -s $< $@

$(MODEL_OUT)/mutant_youngest_offered.m: $(MODEL_DIR)/bmu_response_store.m
	@mkdir -p $(MODEL_OUT)
	sed '/^function offer/,/^end;/s/for e: index_t do/for e := STORE_DEPTH - 1 to 0 by -1 do/' $< > $@
	@! cmp -s $< $@

MUTANTS := mutant_close_overwrites mutant_bypass_on_return mutant_tag_at_departure mutant_slack_short \
  mutant_youngest_offered

model-mutants: $(addprefix $(MODEL_OUT)/,$(addsuffix .bin,$(MUTANTS)))
	@for m in $(MUTANTS); do \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$m.bin > $(MODEL_OUT)/$$m.log 2>&1; then \
	    echo "$$m: not caught"; exit 1; \
	  fi; \
	  grep -q "error(s) found" $(MODEL_OUT)/$$m.log || { echo "$$m: no error report"; exit 1; }; \
	  echo "$$m: caught, $$(grep -E 'failed|Assertion' $(MODEL_OUT)/$$m.log | head -1 | sed 's/^[[:space:]]*//')"; \
	done
