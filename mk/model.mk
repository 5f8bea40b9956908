# MURPHI MODELS
# Each run is rumur's C verifier for one model at one size and one variant.
# Variant 0 must report no error. Every other variant breaks one rule and must
# stop with its own error, so a check that cannot fail shows up here.

MODEL_SRC := model/murphi
MODEL_OUT := $(BUILD)/model
MODEL_TIME := 300
MODEL_THREADS := 2
RUMUR_FLAGS = --deadlock-detection off --threads $(MODEL_THREADS) --output-format human-readable --colour off
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

PROTOCOL_RESETS := s/^  REQS: 4; /  REQS: 3; /; s/^  ADDS: 2; /  ADDS: 3; /; s/^  EVENTS: 0; /  EVENTS: 1; /

# name, source, sed edits, variant, expected text (empty: must pass)
define model_run
	@mkdir -p $(MODEL_OUT)
	@sed -e 's/^  VARIANT: 0;/  VARIANT: $(4);/' -e '$(3)' $(MODEL_SRC)/$(2).m > $(MODEL_OUT)/$(1).m
	@grep -q '^  VARIANT: $(4);' $(MODEL_OUT)/$(1).m
	rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@status=0; \
	/usr/bin/time -f 'wall %e s, peak %M KB' -o $(MODEL_OUT)/$(1).time \
	  timeout $(MODEL_TIME) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep -E 'states, [0-9]+ rules fired' $(MODEL_OUT)/$(1).log | tail -n 1); \
	echo "$(1): exit $$status,$$summary, $$(cat $(MODEL_OUT)/$(1).time | tail -n 1)"; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, past $(MODEL_TIME) s"; exit 1; fi; \
	if [ -z '$(5)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	    grep -E -A2 'error trace for|violated|failed' $(MODEL_OUT)/$(1).log | head -n 5; \
	    echo "$(1): FAIL"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$(5)' $(MODEL_OUT)/$(1).log; then \
	    echo "$(1): FAIL, expected: $(5)"; exit 1; \
	  fi; \
	fi; \
	echo "$(1): PASS"
endef

.PHONY: model model-protocol model-protocol-resets model-pipeline model-variants

# One thread keeps the breadth-first order, so each variant gives the same
# shortest trace on every run.
model-variants: MODEL_THREADS = 1

model: model-protocol model-protocol-resets model-pipeline model-variants

model-protocol:
	$(call model_run,protocol,protocol,,0,)

model-protocol-resets:
	$(call model_run,protocol_resets,protocol,$(PROTOCOL_RESETS),0,)

model-pipeline:
	$(call model_run,pipeline,pipeline,,0,)

model-variants:
	$(call model_run,protocol_v1,protocol,,1,read sees a later add of its own subpartition)
	$(call model_run,protocol_v2,protocol,,2,adds of two kinds from one subpartition applied out of request order)
	$(call model_run,protocol_v3,protocol,,3,fence completed before an earlier accepted add was acknowledged)
	$(call model_run,protocol_v4,protocol,$(PROTOCOL_RESETS),4,"every held request is released and the drain engine goes idle" violated)
	$(call model_run,protocol_v5,protocol,$(PROTOCOL_RESETS),5,line installed before the last acknowledge of its drain)
	$(call model_run,protocol_v6,protocol,$(PROTOCOL_RESETS),6,line installed before the last acknowledge of its drain)
	$(call model_run,pipeline_v1,pipeline,,1,forwarding picks a stale value)
	$(call model_run,pipeline_v2,pipeline,,2,FP32 update issued while an FP32 sum of its word is unfinished)
	$(call model_run,pipeline_v3,pipeline,,3,drain read misses an accepted add)
	$(call model_run,pipeline_v4,pipeline,,4,drain read misses an accepted add)
	$(call model_run,pipeline_v5,pipeline,,5,queue overflow)
	$(call model_run,pipeline_v6,pipeline,,6,"a slot wait has a drain under way or asked for" failed)
