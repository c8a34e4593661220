# ==========================================================================
# model.mk  Build and run the protocol models
# ==========================================================================

FORMAL_DIR    := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_OUT     := build/formal
MODELS        := miss_queue_messages walk_pipeline
MODEL_THREADS := 4
MODEL_LIMIT   := 300

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null 2>&1 || \
	  { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || \
	  { echo "model: no C compiler (cc) found" >&2; exit 1; }

# Each verifier must print "No error found" and exit 0 within the limit
$(MODEL_OUT)/%.log: $(FORMAL_DIR)%.m | model-tools
	@mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v "^	 thread" $(MODEL_OUT)/$*.run | tail -n 12; \
	echo "$*: exit $$status after $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$*.run; then \
	  echo "model: $* FAILED" >&2; exit 1; \
	fi; \
	mv $(MODEL_OUT)/$*.run $@

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .log,$(MODELS)))
	@echo "model: all models passed"
