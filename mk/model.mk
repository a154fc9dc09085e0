# ============================================================================
# model.mk : model checking of the ordering and flow-control protocol
# ============================================================================

MODEL_SOURCE   := model/protocol
MODEL_BUILD    := $(BUILD)/model
MODEL_NAMES    := vmem_messages vmem_launch
MODEL_THREADS  := 2
MODEL_SECONDS  := 300
MODEL_SET_SIZE := 1073741824

.PHONY: model
model: ## model-check the ordering and flow-control protocol
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  rumur --threads $(MODEL_THREADS) --pack-state off --set-capacity $(MODEL_SET_SIZE) \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_SOURCE)/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: no result within $(MODEL_SECONDS) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    grep -E 'error trace for|failed|error:|fired\.$$' $(MODEL_BUILD)/$$name.log | grep -v '^Startstate' | head -n 40; \
	    echo "$$name: failed, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
