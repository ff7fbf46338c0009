# Protocol model checks

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection off

.PHONY: model model-faults

model: $(MODEL_DIR)/tag_protocol.pass $(MODEL_DIR)/tag_protocol_keystream.pass \
       $(MODEL_DIR)/tag_pipeline.pass $(MODEL_DIR)/tag_pipeline_shared.pass
	@echo "model: all protocol models passed"

# Variants: keystream beats lost on rst_ks_n (safety only), both tags in one bank parity
$(MODEL_DIR)/tag_protocol_keystream.m: model/tag_protocol.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  KS_LOSS : false;/  KS_LOSS : true;/' -e '/^liveness/,$$d' $< > $@

$(MODEL_DIR)/tag_pipeline_shared.m: model/tag_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  PARITY_COUNT : 2;/  PARITY_COUNT : 1;/' $< > $@

$(MODEL_DIR)/tag_protocol.m $(MODEL_DIR)/tag_pipeline.m: $(MODEL_DIR)/%.m: model/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# Build and run one verifier; a time-out or a missing tool fails
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not installed (apt-get install rumur)"; exit 1; }
	@echo "model: checking $*"
	$(MODEL_RUMUR) --output $(MODEL_DIR)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	echo "model: $* exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -E "states, .* rules fired|No error found|error trace for|Assertion failed|invariant .* failed|liveness" $(MODEL_DIR)/$*.log | grep -v "further liveness" | head -5; \
	[ $$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$*.log && touch $@

# Planted faults: each run must end in a counterexample
MODEL_FAULTS := tag_protocol_fault1 tag_pipeline_fault1 tag_pipeline_fault2 tag_pipeline_unregistered_fill

$(MODEL_DIR)/tag_protocol_fault1.m: model/tag_protocol.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  FAULT : 0;/  FAULT : 1;/' $< > $@

$(MODEL_DIR)/tag_pipeline_fault%.m: model/tag_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@

$(MODEL_DIR)/tag_pipeline_unregistered_fill.m: model/tag_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  FILL_REGISTERED : true;/  FILL_REGISTERED : false;/' -e 's/^  PARITY_COUNT : 2;/  PARITY_COUNT : 1;/' $< > $@

model-faults: $(addprefix $(MODEL_DIR)/,$(addsuffix .m,$(MODEL_FAULTS)))
	@command -v rumur > /dev/null || { echo "model: rumur not installed (apt-get install rumur)"; exit 1; }
	@for fault in $(MODEL_FAULTS); do \
	  echo "model: planted fault $$fault"; \
	  $(MODEL_RUMUR) --quiet --output $(MODEL_DIR)/$$fault.c $(MODEL_DIR)/$$fault.m || exit 1; \
	  gcc -O2 -mcx16 -o $(MODEL_DIR)/$$fault $(MODEL_DIR)/$$fault.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$fault > $(MODEL_DIR)/$$fault.log 2>&1; status=$$?; \
	  grep -A2 "error trace for" $(MODEL_DIR)/$$fault.log | tail -1; \
	  if [ $$status -ne 1 ]; then echo "model: $$fault was not caught (exit $$status)"; exit 1; fi; \
	done
	@echo "model: every planted fault was caught"
