# Protocol models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur

.PHONY: model model-rumur model-line-slot model-release-pipeline model-throughput

model: model-line-slot model-release-pipeline model-throughput

# Check the model checker
model-rumur:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found" >&2; exit 1; }

# Generate and compile a verifier
$(MODEL_BUILD)/%.c: model/murphi/%.m | model-rumur
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier and keep its log
define run_model
	@echo "model: running $(1) on $(MODEL_THREADS) threads, limit $(MODEL_TIME_LIMIT) s"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	awk '/error trace for/ { getline; getline; sub(/^[ \t]+/, ""); print "model: error: " $$0 } \
	  /No error found/ || /cover "/ || / states, / { sub(/^[ \t]+/, ""); print "model: " $$0 }' $(MODEL_BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1) failed, see $(MODEL_BUILD)/$(1).log" >&2; exit 1; fi
endef

model-line-slot: $(MODEL_BUILD)/line_slot
	$(call run_model,line_slot)

model-release-pipeline: $(MODEL_BUILD)/release_pipeline
	$(call run_model,release_pipeline)

model-throughput:
	@echo "model: throughput against queue depth"
	python3 model/packer_model.py throughput
