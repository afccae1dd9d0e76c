# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := host_protocol port_pipeline

# Override model constants, for example MODEL_SET="HELD_SNOOP_BLOCKS_WRITE=false"
MODEL_SET ?=

.PHONY: model $(addprefix model-,$(MODEL_NAMES))
model: $(addprefix model-,$(MODEL_NAMES))

# Check each model
# The verifier exits non-zero on a violated property, and a run cut by the
# time limit exits 124, so both fail the target.
$(addprefix model-,$(MODEL_NAMES)): model-%: model/%.m
	@command -v rumur >/dev/null || { echo "rumur missing: apt-get install -y rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@cp $< $(MODEL_DIR)/$*.m
	@for setting in $(MODEL_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : " $(MODEL_DIR)/$*.m || { echo "no constant $$name in $*"; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $(MODEL_DIR)/$*.m; \
	  echo "$*: $$name set to $$value"; \
	done
	@echo "$*: generating verifier"
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	@echo "$*: compiling"
	@cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "$*: checking, log in $(MODEL_DIR)/$*.log"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_DIR)/$*.log | sed "s/^[[:space:]]*/$*: /"; \
	echo "$*: $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -m 3 -E 'failed|violated|deadlock' $(MODEL_DIR)/$*.log; \
	  echo "$*: FAIL"; exit 1; fi; \
	echo "$*: PASS"
